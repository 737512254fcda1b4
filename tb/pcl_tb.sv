// ============================================================================
// pcl_tb.sv : self-checking top-level testbench of the classifier
// ============================================================================

`timescale 1ns/1ps

module pcl_tb;

  import pcl_model_pkg::*;
  import pcl_bench_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   clk           = 1'b0;
  logic                   rst_n         = 1'b0;
  logic [LANES-1:0]       hdr_valid     = '0;
  logic [LANES*32-1:0]    hdr_src_addr  = '0;
  logic [LANES*32-1:0]    hdr_dst_addr  = '0;
  logic [LANES*16-1:0]    hdr_src_port  = '0;
  logic [LANES*16-1:0]    hdr_dst_port  = '0;
  logic [LANES*8-1:0]     hdr_proto     = '0;
  logic [LANES*8-1:0]     hdr_tag       = '0;
  logic [LANES-1:0]       res_valid;
  logic [LANES*12-1:0]    res_rule;
  logic [LANES*4-1:0]     res_action;
  logic [PBUS_WIDTH-1:0]  pbus_in       = '0;
  logic [PBUS_WIDTH-1:0]  pbus_out;
  logic                   cfg_in_valid  = 1'b0;
  logic                   cfg_in_ready;
  logic [63:0]            cfg_in_data   = '0;
  logic                   cfg_in_last   = 1'b0;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready = 1'b1;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_last;
  logic                   scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in       = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // ==========================================================================
  // Clock
  // ==========================================================================

  real      period_ns = 0.0;
  bit       clock_ok  = 0;
  pcl_bench bench;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end else begin
      clock_ok  = 1;
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bench glue
  // ==========================================================================

  // monitor at the rising edge
  always @(posedge clk) begin
    bench.res_valid     = res_valid;
    bench.res_rule      = res_rule;
    bench.res_action    = res_action;
    bench.pbus_out      = pbus_out;
    bench.cfg_in_ready  = cfg_in_ready;
    bench.cfg_out_valid = cfg_out_valid;
    bench.cfg_out_data  = cfg_out_data;
    bench.cfg_out_last  = cfg_out_last;
    bench.monitor_edge();
  end

  // The test process resumes an eighth of a period after the edge, once the
  // monitor is done, so that neither reads the other's half-updated state.
  always @(posedge clk) begin
    #(period_ns / 8.0);
    ->bench.edge_seen;
  end

  // sources at the falling edge
  always @(negedge clk) begin
    bench.drive();
    rst_n         = bench.rst_n;
    hdr_valid     = bench.hdr_valid;
    hdr_src_addr  = bench.hdr_src_addr;
    hdr_dst_addr  = bench.hdr_dst_addr;
    hdr_src_port  = bench.hdr_src_port;
    hdr_dst_port  = bench.hdr_dst_port;
    hdr_proto     = bench.hdr_proto;
    hdr_tag       = bench.hdr_tag;
    pbus_in       = bench.pbus_in;
    cfg_in_valid  = bench.cfg_in_valid;
    cfg_in_data   = bench.cfg_in_data;
    cfg_in_last   = bench.cfg_in_last;
    cfg_out_ready = bench.cfg_out_ready;
    scan_en       = bench.scan_en;
    scan_in       = bench.scan_in;
  end

  initial begin
    #0.001;
    if (clock_ok) begin
      bench = new(period_ns);
      bench.run();
    end
  end

endmodule
