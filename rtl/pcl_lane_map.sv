// ============================================================================
// pcl_lane_map.sv : 256-entry 2-bit class map
// ============================================================================

module pcl_lane_map (
  input  logic        clk,
  input  logic        scan_en,

  // Lookup
  input  logic [7:0]  key,
  output logic [1:0]  map_class,

  // Configuration write stage
  input  logic        write_map,
  input  logic [9:0]  write_index,
  input  logic [63:0] write_data,

  // Configuration reads
  input  logic        read_load,
  input  logic [9:0]  read_index,
  output logic [63:0] map_word
);

  // ==========================================================================
  // Map words, 32 entries each
  // ==========================================================================

  logic [63:0] word [8];

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic [63:0] entries;

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_map & (write_index == 10'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      entries <= write_data;
    end

    assign word[i] = entries;
  end

  // ==========================================================================
  // Two-step read, lane edges 2 and 3
  // ==========================================================================

  logic [1:0] group_entry [16];
  logic [1:0] group_class [16];
  logic [3:0] group_select;
  logic [1:0] class_stage [3:13];

  // Group g holds entries 16g to 16g+15
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [1:0] entry [16];

    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign entry[e] = word[g / 2][32 * (g % 2) + 2 * e +: 2];
    end

    assign group_entry[g] = entry[key[3:0]];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_class[g] <= group_entry[g];
    end
    group_select <= key[7:4];
  end

  // ==========================================================================
  // Delay to lane edge 13
  // ==========================================================================

  always_ff @(posedge clk) begin
    class_stage[3] <= group_class[group_select];
    for (int stage = 4; stage <= 13; stage++) begin
      class_stage[stage] <= class_stage[stage-1];
    end
  end

  assign map_class = class_stage[13];

  // ==========================================================================
  // Word read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (read_load) begin
      map_word <= (read_index[9:3] == 7'b0) ? word[read_index[2:0]] : '0;
    end
  end

endmodule
