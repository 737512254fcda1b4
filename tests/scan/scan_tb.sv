// ============================================================================
// scan_tb.sv : scan shift bench for the lane or the top
// ============================================================================

`timescale 1ns/1ps
`include "scan_sizes.vh"

module scan_tb;

  localparam int BITS      = `SCAN_BITS;
  localparam int FLOPS     = `SCAN_FLOPS;
  localparam int CYCLES    = `SCAN_CYCLES;
  localparam int SNAPSHOTS = `SCAN_SNAPSHOTS;
  localparam int MACROS    = `SCAN_MACROS;

  // --------------------------------------------------------------------------
  // Clock and scan pins
  // --------------------------------------------------------------------------

  // Shift mode runs at 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic            scan_en;
  logic [BITS-1:0] scan_in;
  wire  [BITS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design under test with random functional inputs
  // --------------------------------------------------------------------------

  logic rst_n;

`ifdef SCAN_TOP
  localparam int OUTPUT_WIDTH = 8 + 96 + 32 + 576 + 1 + 1 + 64 + 1;

  logic [7:0]   hdr_valid;
  logic [255:0] hdr_src_addr;
  logic [255:0] hdr_dst_addr;
  logic [127:0] hdr_src_port;
  logic [127:0] hdr_dst_port;
  logic [63:0]  hdr_proto;
  logic [63:0]  hdr_tag;
  logic [575:0] pbus_in;
  logic         cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_last;
  logic         cfg_out_ready;
  wire  [7:0]   res_valid;
  wire  [95:0]  res_rule;
  wire  [31:0]  res_action;
  wire  [575:0] pbus_out;
  wire          cfg_in_ready;
  wire          cfg_out_valid;
  wire  [63:0]  cfg_out_data;
  wire          cfg_out_last;

  pcl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_src_addr  (hdr_src_addr),
    .hdr_dst_addr  (hdr_dst_addr),
    .hdr_src_port  (hdr_src_port),
    .hdr_dst_port  (hdr_dst_port),
    .hdr_proto     (hdr_proto),
    .hdr_tag       (hdr_tag),
    .res_valid     (res_valid),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .pbus_in       (pbus_in),
    .pbus_out      (pbus_out),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [OUTPUT_WIDTH-1:0] functional_out = {res_valid, res_rule, res_action, pbus_out,
                                            cfg_in_ready, cfg_out_valid, cfg_out_data, cfg_out_last};

  task automatic drive_functional;
    hdr_valid     = $random;
    hdr_src_addr  = {8{$random}};
    hdr_dst_addr  = {8{$random}};
    hdr_src_port  = {4{$random}};
    hdr_dst_port  = {4{$random}};
    hdr_proto     = {2{$random}};
    hdr_tag       = {2{$random}};
    pbus_in       = {18{$random}};
    cfg_in_valid  = $random;
    cfg_in_data   = {2{$random}};
    cfg_in_last   = $random;
    cfg_out_ready = $random;
    rst_n         = $random;
  endtask
`else
  localparam int OUTPUT_WIDTH = 1 + 12 + 4 + 1 + 1 + 2 + 1 + 3 + 4 + 10 + 16 + 3 + 64 + 8;

  logic        hdr_valid;
  logic [31:0] hdr_src_addr;
  logic [31:0] hdr_dst_addr;
  logic [15:0] hdr_src_port;
  logic [15:0] hdr_dst_port;
  logic [7:0]  hdr_proto;
  logic [7:0]  hdr_tag;
  logic        ring_in_valid;
  logic [1:0]  ring_in_op;
  logic        ring_in_bcast;
  logic [2:0]  ring_in_hop;
  logic [3:0]  ring_in_table;
  logic [9:0]  ring_in_index;
  logic [15:0] ring_in_tag;
  logic [2:0]  ring_in_status;
  logic [63:0] ring_in_data;
  logic [7:0]  ring_in_reserved;
  logic        ring_out_ready;
  wire         res_valid;
  wire  [11:0] res_rule;
  wire  [3:0]  res_action;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_op;
  wire         ring_out_bcast;
  wire  [2:0]  ring_out_hop;
  wire  [3:0]  ring_out_table;
  wire  [9:0]  ring_out_index;
  wire  [15:0] ring_out_tag;
  wire  [2:0]  ring_out_status;
  wire  [63:0] ring_out_data;
  wire  [7:0]  ring_out_reserved;

  pcl_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .hdr_valid         (hdr_valid),
    .hdr_src_addr      (hdr_src_addr),
    .hdr_dst_addr      (hdr_dst_addr),
    .hdr_src_port      (hdr_src_port),
    .hdr_dst_port      (hdr_dst_port),
    .hdr_proto         (hdr_proto),
    .hdr_tag           (hdr_tag),
    .res_valid         (res_valid),
    .res_rule          (res_rule),
    .res_action        (res_action),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_op        (ring_in_op),
    .ring_in_bcast     (ring_in_bcast),
    .ring_in_hop       (ring_in_hop),
    .ring_in_table     (ring_in_table),
    .ring_in_index     (ring_in_index),
    .ring_in_tag       (ring_in_tag),
    .ring_in_status    (ring_in_status),
    .ring_in_data      (ring_in_data),
    .ring_in_reserved  (ring_in_reserved),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_op       (ring_out_op),
    .ring_out_bcast    (ring_out_bcast),
    .ring_out_hop      (ring_out_hop),
    .ring_out_table    (ring_out_table),
    .ring_out_index    (ring_out_index),
    .ring_out_tag      (ring_out_tag),
    .ring_out_status   (ring_out_status),
    .ring_out_data     (ring_out_data),
    .ring_out_reserved (ring_out_reserved)
  );

  wire [OUTPUT_WIDTH-1:0] functional_out = {res_valid, res_rule, res_action, ring_in_ready, ring_out_valid,
                                            ring_out_op, ring_out_bcast, ring_out_hop, ring_out_table,
                                            ring_out_index, ring_out_tag, ring_out_status, ring_out_data,
                                            ring_out_reserved};

  task automatic drive_functional;
    hdr_valid        = $random;
    hdr_src_addr     = $random;
    hdr_dst_addr     = $random;
    hdr_src_port     = $random;
    hdr_dst_port     = $random;
    hdr_proto        = $random;
    hdr_tag          = $random;
    ring_in_valid    = $random;
    ring_in_op       = $random;
    ring_in_bcast    = $random;
    ring_in_hop      = $random;
    ring_in_table    = $random;
    ring_in_index    = $random;
    ring_in_tag      = $random;
    ring_in_status   = $random;
    ring_in_data     = {$random, $random};
    ring_in_reserved = $random;
    ring_out_ready   = $random;
    rst_n            = $random;
  endtask
`endif

  // --------------------------------------------------------------------------
  // Flop probes and clock gates
  // --------------------------------------------------------------------------

  wire [FLOPS-1:0] flop_qn;

  scan_probe u_probe (.qn(flop_qn));

  wire [MACROS-1:0] macro_parity;

  scan_macro_probe u_macro_probe (.parity(macro_parity));

  scan_gate_hold u_gate_hold ();

  // --------------------------------------------------------------------------
  // Chain tables and stimulus
  // --------------------------------------------------------------------------

  int chain_length [BITS];
  int flop_bit     [FLOPS];
  int flop_pos     [FLOPS];
  int flop_gated   [FLOPS];

  logic [CYCLES:0] stimulus [BITS];

  int chain_errors [BITS];
  int first_edge   [BITS];
  int flop_errors  [BITS];
  int lowest_flop  [BITS];

  int seed = 1;
  int output_changes = 0;
  int macro_changes = 0;

  task automatic read_tables;
    int file;
    int bit_index;
    int position;
    int gated;
    int length;

    file = $fopen("chain_length.mem", "r");
    if (file == 0) $fatal(1, "SCAN FAIL chain - chain_length.mem is missing");
    for (int b = 0; b < BITS; b++) begin
      if ($fscanf(file, "%h", length) != 1) $fatal(1, "SCAN FAIL chain %0d - no length", b);
      chain_length[b] = length;
    end
    $fclose(file);

    file = $fopen("flop_place.mem", "r");
    if (file == 0) $fatal(1, "SCAN FAIL chain - flop_place.mem is missing");
    for (int f = 0; f < FLOPS; f++) begin
      if ($fscanf(file, "%h %h %h", bit_index, position, gated) != 3) $fatal(1, "SCAN FAIL chain - flop table short");
      flop_bit[f]   = bit_index;
      flop_pos[f]   = position;
      flop_gated[f] = gated;
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // After edge k, scan_out of a chain of length L holds the bit applied before
  // edge k - L + 1, inverted once per stage.
  task automatic check_outputs(input int edge_count);
    int length;
    logic expected;
    for (int b = 0; b < BITS; b++) begin
      length = chain_length[b];
      if (length > 0 && edge_count >= length) begin
        expected = stimulus[b][edge_count - length] ^ length[0];
        if (scan_out[b] !== expected) begin
          if (chain_errors[b] == 0) first_edge[b] = edge_count;
          chain_errors[b]++;
        end
      end
    end
  endtask

  // Flop p of a chain holds the bit applied before edge k - p, inverted p + 1 times
  task automatic check_flops(input int edge_count);
    int position;
    int b;
    logic expected;
    for (int f = 0; f < FLOPS; f++) begin
      position = flop_pos[f];
      b        = flop_bit[f];
      expected = stimulus[b][edge_count - 1 - position] ^ !position[0];
      if (flop_qn[f] !== expected) begin
        if (flop_errors[b] == 0 || position < lowest_flop[b]) lowest_flop[b] = position;
        flop_errors[b]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [OUTPUT_WIDTH-1:0] last_out;
  logic [MACROS-1:0]       last_macro;
  int gated_flops;
  int failed;
  int first_failed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    read_tables();
    for (int b = 0; b < BITS; b++) begin
      for (int n = 0; n <= CYCLES; n++) stimulus[b][n] = $random(seed);
      chain_errors[b] = 0;
      flop_errors[b]  = 0;
    end

    scan_en = 1'b1;
    drive_functional();
    for (int b = 0; b < BITS; b++) scan_in[b] = stimulus[b][0];

    // Inputs change at the falling edge, outputs are read just before it
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(posedge clk);
      #4.9;
      check_outputs(edge_count);
      if (edge_count > CYCLES - SNAPSHOTS) check_flops(edge_count);
      if (functional_out !== last_out) output_changes++;
      last_out = functional_out;
      if (macro_parity !== last_macro) macro_changes++;
      last_macro = macro_parity;
      @(negedge clk);
      drive_functional();
      for (int b = 0; b < BITS; b++) scan_in[b] = stimulus[b][edge_count];
    end

    // Verdict
    gated_flops = 0;
    for (int f = 0; f < FLOPS; f++) gated_flops += flop_gated[f];
    $display("scan shift: %0d cycles at 10 ns, functional outputs changed in %0d and macro read data in %0d, %0d gated flops checked",
             CYCLES, output_changes, macro_changes, gated_flops);
    failed = 0;
    first_failed = -1;
    for (int b = 0; b < BITS; b++) begin
      if (chain_length[b] == 0) continue;
      if (chain_errors[b] != 0 || flop_errors[b] != 0) begin
        if (first_failed < 0) first_failed = b;
        failed++;
        if (failed <= 8) begin
          $display("chain %0d: %0d output mismatches, first after edge %0d, %0d flop mismatches, lowest at position %0d",
                   b, chain_errors[b], chain_errors[b] != 0 ? first_edge[b] : -1, flop_errors[b],
                   flop_errors[b] != 0 ? lowest_flop[b] : -1);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d flops", count_chains(), FLOPS);
    end else begin
      $display("SCAN FAIL chain %0d, %0d of %0d chains wrong", first_failed, failed, count_chains());
    end
    $finish;
  end

  function automatic int count_chains;
    count_chains = 0;
    for (int b = 0; b < BITS; b++) if (chain_length[b] > 0) count_chains++;
  endfunction

endmodule
