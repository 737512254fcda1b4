// ============================================================================
// pcl_cfg_encoder.sv : ring commands to configuration responses
// ============================================================================

module pcl_cfg_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_valid,
  output logic        ring_ready,
  input  logic [1:0]  ring_op,
  input  logic        ring_bcast,
  input  logic [2:0]  ring_hop,
  input  logic [3:0]  ring_table,
  input  logic [9:0]  ring_index,
  input  logic [15:0] ring_tag,
  input  logic [2:0]  ring_status,
  input  logic [63:0] ring_data,
  input  logic [7:0]  ring_reserved,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last
);

  import pcl_pkg::*;

  localparam int COMMAND_WIDTH = 111;

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  logic                     head_valid;
  logic                     head_ready;
  logic [COMMAND_WIDTH-1:0] head;
  logic [7:0]               head_reserved;
  logic [1:0]               head_op;
  logic                     head_bcast;
  logic [2:0]               head_hop;
  logic [3:0]               head_table;
  logic [9:0]               head_index;
  logic [15:0]              head_tag;
  logic [2:0]               head_status;
  logic [63:0]              head_data;

  pcl_pipe_buffer #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (2)
  ) u_response_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .in_valid    (ring_valid),
    .in_ready    (ring_ready),
    .in_data     ({ring_reserved,
                   ring_op,
                   ring_bcast,
                   ring_hop,
                   ring_table,
                   ring_index,
                   ring_tag,
                   ring_status,
                   ring_data}),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head)
  );

  assign {head_reserved,
          head_op,
          head_bcast,
          head_hop,
          head_table,
          head_index,
          head_tag,
          head_status,
          head_data} = head;

  // ==========================================================================
  // Header beat
  // ==========================================================================

  logic [7:0]  opcode;
  logic [63:0] header;

  // A command that failed in the decoder has lost its opcode and reports 0
  always_comb begin
    unique case (head_op)
      RING_WRITE: opcode = OPCODE_WRITE;
      RING_READ:  opcode = OPCODE_READ;
      default:    opcode = 8'h00;
    endcase
  end

  // Every lane decrements the hop, so after eight lanes it is the lane again
  assign header = {opcode,
                   head_reserved,
                   5'd0,
                   head_status,
                   head_bcast,
                   head_hop,
                   head_table,
                   6'd0,
                   head_index,
                   head_tag};

  // ==========================================================================
  // Output beats
  // ==========================================================================

  logic        data_phase;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;

  // Beats pass through their own buffer, so cfg_out_ready only moves that
  // buffer and never reaches the response buffer in the same cycle
  assign beat_valid = data_phase | head_valid;
  assign beat_data  = data_phase ? head_data : header;
  assign head_ready = data_phase & beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      data_phase <= ~data_phase;
    end
  end

  pcl_pipe_buffer #(
    .WIDTH (65),
    .DEPTH (2)
  ) u_beat_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready),
    .in_data     ({data_phase, beat_data}),
    .out_valid   (cfg_out_valid),
    .out_ready   (cfg_out_ready),
    .out_data    ({cfg_out_last, cfg_out_data})
  );

endmodule
