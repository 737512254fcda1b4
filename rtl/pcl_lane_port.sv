// ============================================================================
// pcl_lane_port.sv : port field search over flop boundaries
// ============================================================================

module pcl_lane_port #(
  parameter int BOUNDARIES = 31
) (
  input  logic        clk,
  input  logic        scan_en,

  // Lookup
  input  logic [15:0] key,
  output logic [3:0]  port_class,

  // Configuration write stage
  input  logic        write_bound,
  input  logic        write_class,
  input  logic [9:0]  write_index,
  input  logic [15:0] write_data,

  // Configuration reads
  input  logic        read_load,
  input  logic [9:0]  read_index,
  output logic [15:0] bound_word,
  output logic [3:0]  class_word
);

  localparam int LEVELS = $clog2(BOUNDARIES + 1);
  localparam int STAGES = 6;

  // ==========================================================================
  // Boundaries and class table
  // ==========================================================================

  logic [15:0] bound [64];
  logic [3:0]  class_entry [64];

  for (genvar i = 0; i < 64; i++) begin : g_bound
    if (i < BOUNDARIES) begin : g_word
      logic        word_clk;
      logic [15:0] boundary;

      pcl_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_bound & (write_index == 10'(i))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        boundary <= write_data;
      end

      assign bound[i] = boundary;
    end else begin : g_absent
      assign bound[i] = '0;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_class
    if (i <= BOUNDARIES) begin : g_word
      logic       word_clk;
      logic [3:0] code;

      pcl_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_class & (write_index == 10'(i))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        code <= write_data[3:0];
      end

      assign class_entry[i] = code;
    end else begin : g_absent
      assign class_entry[i] = '0;
    end
  end

  // ==========================================================================
  // Tree walk, lane edges 2 to 7
  // ==========================================================================

  logic [15:0] key_stage [2:STAGES];

  always_ff @(posedge clk) begin
    key_stage[2] <= key;
    for (int stage = 3; stage <= STAGES; stage++) begin
      key_stage[stage] <= key_stage[stage-1];
    end
  end

  // Levels beyond LEVELS only pass the path on, so that the class read stays
  // at lane edge 8 for every BOUNDARIES.
  logic [STAGES:1] decision;
  logic [5:0]      path [1:STAGES];

  for (genvar level = 1; level <= STAGES; level++) begin : g_level
    if (level <= LEVELS) begin : g_search
      localparam int NODES = 1 << (level - 1);

      logic [15:0]      candidate [NODES];
      logic [NODES-1:0] present;
      logic [15:0]      boundary;
      logic             boundary_present;
      logic [15:0]      level_key;

      // In-order position of each node of this level
      for (genvar node = 0; node < NODES; node++) begin : g_node
        localparam int POSITION = ((2 * node + 1) << (LEVELS - level)) - 1;

        if (POSITION < BOUNDARIES) begin : g_present
          assign candidate[node] = bound[POSITION];
          assign present[node]   = 1'b1;
        end else begin : g_absent
          assign candidate[node] = '0;
          assign present[node]   = 1'b0;
        end
      end

      if (level == 1) begin : g_root
        assign boundary         = candidate[0];
        assign boundary_present = present[0];
        assign level_key        = key;
      end else begin : g_select
        assign boundary         = candidate[path[level-1][level-2:0]];
        assign boundary_present = present[path[level-1][level-2:0]];
        assign level_key        = key_stage[level];
      end

      assign decision[level] = boundary_present & (level_key >= boundary);
    end else begin : g_pad
      assign decision[level] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    path[1] <= {5'b0, decision[1]};
    for (int level = 2; level <= STAGES; level++) begin
      if (level <= LEVELS) begin
        path[level] <= {path[level-1][4:0], decision[level]};
      end else begin
        path[level] <= path[level-1];
      end
    end
  end

  // ==========================================================================
  // Class read at lane edge 8, delayed to 13
  // ==========================================================================

  logic [3:0] class_stage [8:13];

  always_ff @(posedge clk) begin
    class_stage[8] <= class_entry[path[STAGES]];
    for (int stage = 9; stage <= 13; stage++) begin
      class_stage[stage] <= class_stage[stage-1];
    end
  end

  assign port_class = class_stage[13];

  // ==========================================================================
  // Flop table read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (read_load) begin
      bound_word <= (read_index[9:6] == 4'b0) ? bound[read_index[5:0]] : '0;
      class_word <= (read_index[9:6] == 4'b0) ? class_entry[read_index[5:0]] : '0;
    end
  end

endmodule
