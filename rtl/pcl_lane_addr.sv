// ============================================================================
// pcl_lane_addr.sv : address field search, eight tree levels
// ============================================================================

module pcl_lane_addr (
  input  logic        clk,
  input  logic        scan_en,

  // Lookup
  input  logic [31:0] key,
  input  logic        level6_busy,
  input  logic        level7_busy,
  input  logic        level8_busy,
  output logic [5:0]  address_class,

  // Configuration write stage
  input  logic        write_tree,
  input  logic [9:0]  write_index,
  input  logic [63:0] write_data,

  // Configuration reads
  input  logic        read_load,
  input  logic [9:0]  read_index,
  input  logic [2:0]  level_request,
  output logic [31:0] node_word,
  output logic [45:0] level6_word,
  output logic [63:0] level7_word,
  output logic [63:0] level8_word
);

  // ==========================================================================
  // Nodes 1 to 31 in flops
  // ==========================================================================

  logic [31:0] node [32];

  for (genvar h = 0; h < 32; h++) begin : g_node
    if (h == 0) begin : g_absent
      assign node[h] = '0;
    end else begin : g_word
      logic        word_write;
      logic        word_clk;
      logic [31:0] boundary;

      assign word_write = write_tree & (write_index == 10'(h));

      pcl_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        boundary <= write_data[31:0];
      end

      assign node[h] = boundary;
    end
  end

  // ==========================================================================
  // Key delay line, lane edges 2 to 12
  // ==========================================================================

  logic [31:0] key_stage [2:12];

  always_ff @(posedge clk) begin
    key_stage[2] <= key;
    for (int stage = 3; stage <= 12; stage++) begin
      key_stage[stage] <= key_stage[stage-1];
    end
  end

  // ==========================================================================
  // Levels 1 to 5, lane edges 2 to 6
  // ==========================================================================

  // path[m] holds the branch bits of levels 1 to m, registered at lane edge
  // m+1. path[6] and path[7] only delay path[5] to the level-7 address.
  logic [5:1] decision;
  logic [4:0] path [1:7];

  for (genvar level = 1; level <= 5; level++) begin : g_level
    localparam int FIRST = 1 << (level - 1);

    logic [31:0] candidate [FIRST];
    logic [31:0] boundary;
    logic [31:0] level_key;

    for (genvar offset = 0; offset < FIRST; offset++) begin : g_candidate
      assign candidate[offset] = node[FIRST + offset];
    end

    if (level == 1) begin : g_root
      assign boundary  = candidate[0];
      assign level_key = key;
    end else if (level == 2) begin : g_pair
      assign boundary  = candidate[path[1][0]];
      assign level_key = key_stage[2];
    end else begin : g_children
      // Both children of the node taken one level up are registered a cycle
      // early, so that only a 2:1 select stands before the compare. The
      // full select missed setup at global route (run lane-r15).
      logic [31:0] low_child;
      logic [31:0] high_child;

      always_ff @(posedge clk) begin
        low_child  <= candidate[{path[level-2][level-3:0], 1'b0}];
        high_child <= candidate[{path[level-2][level-3:0], 1'b1}];
      end

      assign boundary  = path[level-1][0] ? high_child : low_child;
      assign level_key = key_stage[level];
    end

    assign decision[level] = level_key >= boundary;
  end

  always_ff @(posedge clk) begin
    path[1] <= {4'b0, decision[1]};
    for (int level = 2; level <= 5; level++) begin
      path[level] <= {path[level-1][3:0], decision[level]};
    end
    path[6] <= path[5];
    path[7] <= path[6];
  end

  // ==========================================================================
  // Register-file write port and bypass
  // ==========================================================================

  logic        level6_write;
  logic        level7_write;
  logic        level8_write;
  logic [63:0] bypass_data;

  assign level6_write = write_tree & (write_index[9:5] == 5'b00001);
  assign level7_write = write_tree & (write_index[9:6] == 4'b0001);
  assign level8_write = write_tree & (write_index[9:7] == 3'b001);

  // The macro returns garbage when its read and write ports meet on one
  // address, so the written word is kept for one cycle and replaces it.
  always_ff @(posedge clk) begin
    if (level6_write | level7_write | level8_write) begin
      bypass_data <= write_data;
    end
  end

  // ==========================================================================
  // Level 6, read at lane edge 7, word at 8
  // ==========================================================================

  logic        level6_enable;
  logic [4:0]  level6_address;
  logic [45:0] level6_data;
  logic        level6_bypass;

  assign level6_enable  = level6_busy | level_request[0];
  assign level6_address = level6_busy ? path[5] : read_index[4:0];

  pcl_regfile #(
    .DEPTH (32),
    .WIDTH (46)
  ) u_level6 (
    .clk           (clk),
    .read_enable   (level6_enable),
    .read_address  (level6_address),
    .read_data     (level6_data),
    .write_enable  (level6_write),
    .write_address (write_index[4:0]),
    .write_data    (write_data[45:0])
  );

  always_ff @(posedge clk) begin
    level6_bypass <= level6_enable & level6_write & (level6_address == write_index[4:0]);
    level6_word   <= level6_bypass ? bypass_data[45:0] : level6_data;
  end

  // ==========================================================================
  // Level 7, read at lane edge 9, word at 10
  // ==========================================================================

  logic [5:0]  level7_path;
  logic [5:0]  level7_address;
  logic        level7_enable;
  logic [63:0] level7_data;
  logic        level7_bypass;
  logic [5:0]  path6 [9:10];

  assign level7_path    = {path[7], key_stage[8] >= level6_word[31:0]};
  assign level7_enable  = level7_busy | level_request[1];
  assign level7_address = level7_busy ? level7_path : read_index[5:0];

  pcl_regfile #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_level7 (
    .clk           (clk),
    .read_enable   (level7_enable),
    .read_address  (level7_address),
    .read_data     (level7_data),
    .write_enable  (level7_write),
    .write_address (write_index[5:0]),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    path6[9]      <= level7_path;
    path6[10]     <= path6[9];
    level7_bypass <= level7_enable & level7_write & (level7_address == write_index[5:0]);
    level7_word   <= level7_bypass ? bypass_data : level7_data;
  end

  // ==========================================================================
  // Level 8, read at lane edge 11, word at 12
  // ==========================================================================

  logic [6:0]  level8_address;
  logic        level8_enable;
  logic [63:0] level8_data;
  logic        level8_bypass;

  assign level8_enable  = level8_busy | level_request[2];
  assign level8_address = level8_busy ? {path6[10], key_stage[10] >= level7_word[31:0]} : read_index[6:0];

  pcl_regfile #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_level8 (
    .clk           (clk),
    .read_enable   (level8_enable),
    .read_address  (level8_address),
    .read_data     (level8_data),
    .write_enable  (level8_write),
    .write_address (write_index[6:0]),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    level8_bypass <= level8_enable & level8_write & (level8_address == write_index[6:0]);
    level8_word   <= level8_bypass ? bypass_data : level8_data;
  end

  // ==========================================================================
  // Class, lane edge 13
  // ==========================================================================

  // Bits [37:32] hold the left class, [43:38] the right class
  always_ff @(posedge clk) begin
    if (key_stage[12] >= level8_word[31:0]) begin
      address_class <= level8_word[43:38];
    end else begin
      address_class <= level8_word[37:32];
    end
  end

  // ==========================================================================
  // Flop node read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (read_load) begin
      node_word <= (read_index[9:5] == 5'b0) ? node[read_index[4:0]] : '0;
    end
  end

endmodule
