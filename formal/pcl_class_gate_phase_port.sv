// ============================================================================
// pcl_class_gate_phase_port.sv : port search against its class gate mutant
// ============================================================================

module pcl_class_gate_phase_port (
  input  logic        clk,
  input  logic [15:0] key,
  input  logic        write_bound,
  input  logic        write_class,
  input  logic [9:0]  write_index,
  input  logic [15:0] write_data,
  input  logic        read_load,
  input  logic [9:0]  read_index
);

  localparam int BOUNDARIES = pcl_pkg::PORT_BOUNDARIES;

  // ==========================================================================
  // Lane registers that drive the port search
  // ==========================================================================

  // In the lane every input of the port search is a register on clk or
  // logic of such registers, so here it moves only at a rising edge. Scan
  // stays off, as in function.

  logic [15:0] key_q;
  logic        write_bound_q;
  logic        write_class_q;
  logic [9:0]  write_index_q;
  logic [15:0] write_data_q;
  logic        read_load_q;
  logic [9:0]  read_index_q;

  always_ff @(posedge clk) begin
    key_q         <= key;
    write_bound_q <= write_bound;
    write_class_q <= write_class;
    write_index_q <= write_index;
    write_data_q  <= write_data;
    read_load_q   <= read_load;
    read_index_q  <= read_index;
  end

  // ==========================================================================
  // Reference and mutant
  // ==========================================================================

  logic [3:0]  reference_class;
  logic [15:0] reference_bound_word;
  logic [3:0]  reference_class_word;
  logic [3:0]  mutant_class;
  logic [15:0] mutant_bound_word;
  logic [3:0]  mutant_class_word;

  pcl_lane_port #(
    .BOUNDARIES (BOUNDARIES)
  ) u_reference (
    .clk         (clk),
    .scan_en     (1'b0),
    .key         (key_q),
    .port_class  (reference_class),
    .write_bound (write_bound_q),
    .write_class (write_class_q),
    .write_index (write_index_q),
    .write_data  (write_data_q),
    .read_load   (read_load_q),
    .read_index  (read_index_q),
    .bound_word  (reference_bound_word),
    .class_word  (reference_class_word)
  );

  pcl_lane_port #(
    .BOUNDARIES (BOUNDARIES)
  ) u_mutant (
    .clk         (clk),
    .scan_en     (1'b0),
    .key         (key_q),
    .port_class  (mutant_class),
    .write_bound (write_bound_q),
    .write_class (write_class_q),
    .write_index (write_index_q),
    .write_data  (write_data_q),
    .read_load   (read_load_q),
    .read_index  (read_index_q),
    .bound_word  (mutant_bound_word),
    .class_word  (mutant_class_word)
  );

  // ==========================================================================
  // Register state of both copies
  // ==========================================================================

  logic [BOUNDARIES-1:0] bound_same;
  logic [BOUNDARIES-1:0] bound_enable_same;
  logic [BOUNDARIES:0]   class_same;
  logic [BOUNDARIES:0]   class_enable_same;
  logic [6:2]            key_same;
  logic [6:1]            path_same;
  logic [13:8]           stage_same;
  logic                  state_same;

  for (genvar i = 0; i < BOUNDARIES; i++) begin : g_bound
    assign bound_same[i]        = u_reference.g_bound[i].g_word.boundary ==
                                  u_mutant.g_bound[i].g_word.boundary;
    assign bound_enable_same[i] = u_reference.g_bound[i].g_word.u_gate.enable_latched ==
                                  u_mutant.g_bound[i].g_word.u_gate.enable_latched;
  end

  for (genvar i = 0; i <= BOUNDARIES; i++) begin : g_class
    assign class_same[i]        = u_reference.g_class[i].g_word.code == u_mutant.g_class[i].g_word.code;
    assign class_enable_same[i] = u_reference.g_class[i].g_word.u_gate.enable_latched ==
                                  u_mutant.g_class[i].g_word.u_gate.enable_latched;
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_key
    assign key_same[stage] = u_reference.key_stage[stage] == u_mutant.key_stage[stage];
  end

  for (genvar level = 1; level <= 6; level++) begin : g_path
    assign path_same[level] = u_reference.path[level] == u_mutant.path[level];
  end

  for (genvar stage = 8; stage <= 13; stage++) begin : g_stage
    assign stage_same[stage] = u_reference.class_stage[stage] == u_mutant.class_stage[stage];
  end

  assign state_same = (&bound_same) & (&bound_enable_same) & (&class_same) & (&class_enable_same) &
                      (&key_same) & (&path_same) & (&stage_same) &
                      (reference_bound_word == mutant_bound_word) &
                      (reference_class_word == mutant_class_word);

  // ==========================================================================
  // Proof
  // ==========================================================================

  (* gclk *) logic step_clock;

  logic first_step;
  logic last_clk;

  initial begin
    first_step = 1'b1;
  end

  always_ff @(posedge step_clock) begin
    first_step <= 1'b0;
    last_clk   <= clk;
  end

  // Each solver step is half a clock period, and both copies start alike
  // before a rising edge. After a class write the lane's write stage holds
  // its data for a cycle, which the hold task shows for the ring.
  always_comb begin
    if (first_step) begin
      assume (!clk);
      assume (state_same);
    end else begin
      assume (clk != last_clk);
    end
`ifndef LOOSE
    if (write_class_q) begin
      assume (write_data == write_data_q);
    end
`endif
`ifdef LOOSE
    cover (reference_class_word != mutant_class_word);
`elsif REACH
    cover (clk && !(&class_same));
`else
    if (!clk) begin
      assert (state_same);
    end
    assert (reference_class == mutant_class);
    assert (reference_bound_word == mutant_bound_word);
    assert (reference_class_word == mutant_class_word);
`endif
  end

endmodule
