// ============================================================================
// pcl_cfg_decoder.sv : configuration packets to ring commands
// ============================================================================

module pcl_cfg_decoder #(
  parameter int PORT_BOUNDARIES = pcl_pkg::PORT_BOUNDARIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        ring_valid,
  input  logic        ring_ready,
  output logic [1:0]  ring_op,
  output logic        ring_bcast,
  output logic [2:0]  ring_hop,
  output logic [3:0]  ring_table,
  output logic [9:0]  ring_index,
  output logic [15:0] ring_tag,
  output logic [2:0]  ring_status,
  output logic [63:0] ring_data,
  output logic [7:0]  ring_reserved
);

  import pcl_pkg::*;

  localparam int         COMMAND_WIDTH = 111;
  localparam logic [9:0] LAST_BOUNDARY = 10'(PORT_BOUNDARIES - 1);
  localparam logic [9:0] LAST_INTERVAL = 10'(PORT_BOUNDARIES);

  // ==========================================================================
  // Header fields
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic        read;
    logic [7:0]  reserved;
    logic        bcast;
    logic [2:0]  lane;
    logic [3:0]  table_number;
    logic [9:0]  index;
    logic [15:0] tag;
  } header_t;

  typedef struct packed {
    logic opcode_ok;
    logic address_ok;
    logic broadcast_ok;
  } checks_t;

  header_t    beat_header;
  header_t    saved_header;
  header_t    header;
  checks_t    beat_checks;
  checks_t    saved_checks;
  checks_t    checks;
  logic       in_packet;
  logic [1:0] beat_count;

  assign beat_header.write        = beat_data[63:56] == OPCODE_WRITE;
  assign beat_header.read         = beat_data[63:56] == OPCODE_READ;
  assign beat_header.reserved     = beat_data[55:48];
  assign beat_header.bcast        = beat_data[39];
  assign beat_header.lane         = beat_data[38:36];
  assign beat_header.table_number = beat_data[35:32];
  assign beat_header.index        = beat_data[25:16];
  assign beat_header.tag          = beat_data[15:0];

  // ==========================================================================
  // Checks on the first beat
  // ==========================================================================

  logic address_ok;
  assign beat_checks.address_ok = address_ok;
  always_comb begin
    unique case (beat_header.table_number)
      TABLE_SA_TREE,
      TABLE_DA_TREE:   address_ok = beat_header.index[9:8] == 2'd0 &&
                                                beat_header.index[7:0] != 8'd0;
      TABLE_SP_BOUND,
      TABLE_DP_BOUND:  address_ok = beat_header.index <= LAST_BOUNDARY;
      TABLE_SP_CLASS,
      TABLE_DP_CLASS:  address_ok = beat_header.index <= LAST_INTERVAL;
      TABLE_PROTO_MAP,
      TABLE_TAG_MAP:   address_ok = beat_header.index[9:3] == 7'd0;
      TABLE_AP:        address_ok = !beat_header.index[9];
      TABLE_PP:        address_ok = beat_header.index[9:8] == 2'd0;
      TABLE_FINAL:     address_ok = 1'b1;
      default:         address_ok = 1'b0;
    endcase
  end

  assign beat_checks.opcode_ok    = beat_header.write | beat_header.read;
  assign beat_checks.broadcast_ok = !(beat_header.read && beat_header.bcast);

  // Fields of the packet, from the header beat itself or as saved from it
  assign header = in_packet ? saved_header : beat_header;
  assign checks = in_packet ? saved_checks : beat_checks;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic command_ready;
  logic take_beat;

  // Only a last beat makes a command, so other beats never wait
  assign beat_ready = ~beat_last | command_ready;
  assign take_beat  = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      beat_count <= 2'd0;
    end else if (take_beat) begin
      in_packet <= ~beat_last;
      if (!in_packet) begin
        beat_count <= 2'd1;
      end else if (beat_count != 2'd3) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && !in_packet) begin
      saved_header <= beat_header;
      saved_checks <= beat_checks;
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================

  logic                     length_ok;
  logic [2:0]               status;
  logic [1:0]               op;
  logic [63:0]              data;
  logic [COMMAND_WIDTH-1:0] command;
  logic [COMMAND_WIDTH-1:0] ring_command;

  // The finishing beat is the second beat exactly when beat_count is 1
  assign length_ok = (header.write && in_packet && beat_count == 2'd1) ||
                     (header.read && !in_packet);

  always_comb begin
    if (!checks.opcode_ok) begin
      status = STATUS_BAD_OPCODE;
    end else if (!length_ok) begin
      status = STATUS_BAD_LENGTH;
    end else if (!checks.address_ok) begin
      status = STATUS_BAD_ADDRESS;
    end else if (!checks.broadcast_ok) begin
      status = STATUS_BAD_BROADCAST;
    end else begin
      status = STATUS_OK;
    end
  end

  // Malformed packets travel as op none with zero data
  always_comb begin
    op   = RING_NONE;
    data = '0;
    if (status == STATUS_OK && header.write) begin
      op   = RING_WRITE;
      data = beat_data;
    end else if (status == STATUS_OK) begin
      op = RING_READ;
    end
  end

  assign command = {header.reserved,
                    op,
                    header.bcast,
                    header.lane,
                    header.table_number,
                    header.index,
                    header.tag,
                    status,
                    data};

  pcl_pipe_buffer #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (2)
  ) u_command_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .in_valid    (beat_valid & beat_last),
    .in_ready    (command_ready),
    .in_data     (command),
    .out_valid   (ring_valid),
    .out_ready   (ring_ready),
    .out_data    (ring_command)
  );

  assign {ring_reserved,
          ring_op,
          ring_bcast,
          ring_hop,
          ring_table,
          ring_index,
          ring_tag,
          ring_status,
          ring_data} = ring_command;

endmodule
