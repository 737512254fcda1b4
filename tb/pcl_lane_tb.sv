// ============================================================================
// pcl_lane_tb.sv : self-checking testbench of the lane at its own pins
// ============================================================================

`timescale 1ns/1ps

module pcl_lane_tb;

  import pcl_lane_bench_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  localparam int CHAINS = pcl_pkg::LANE_SCAN_CHAINS;

  logic              clk               = 1'b0;
  logic              rst_n             = 1'b0;
  logic              scan_en           = 1'b0;
  logic [CHAINS-1:0] scan_in           = '0;
  logic [CHAINS-1:0] scan_out;
  logic              hdr_valid         = 1'b0;
  logic [31:0]       hdr_src_addr      = '0;
  logic [31:0]       hdr_dst_addr      = '0;
  logic [15:0]       hdr_src_port      = '0;
  logic [15:0]       hdr_dst_port      = '0;
  logic [7:0]        hdr_proto         = '0;
  logic [7:0]        hdr_tag           = '0;
  logic              res_valid;
  logic [11:0]       res_rule;
  logic [3:0]        res_action;
  logic              ring_in_valid     = 1'b0;
  logic              ring_in_ready;
  logic [1:0]        ring_in_op        = '0;
  logic              ring_in_bcast     = 1'b0;
  logic [2:0]        ring_in_hop       = '0;
  logic [3:0]        ring_in_table     = '0;
  logic [9:0]        ring_in_index     = '0;
  logic [15:0]       ring_in_tag       = '0;
  logic [2:0]        ring_in_status    = '0;
  logic [63:0]       ring_in_data      = '0;
  logic [7:0]        ring_in_reserved  = '0;
  logic              ring_out_valid;
  logic              ring_out_ready    = 1'b1;
  logic [1:0]        ring_out_op;
  logic              ring_out_bcast;
  logic [2:0]        ring_out_hop;
  logic [3:0]        ring_out_table;
  logic [9:0]        ring_out_index;
  logic [15:0]       ring_out_tag;
  logic [2:0]        ring_out_status;
  logic [63:0]       ring_out_data;
  logic [7:0]        ring_out_reserved;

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

  // ==========================================================================
  // Clock
  // ==========================================================================

  real           period_ns = 0.0;
  bit            clock_ok  = 0;
  pcl_lane_bench bench;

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
    bench.res_valid      = res_valid;
    bench.res_rule       = res_rule;
    bench.res_action     = res_action;
    bench.ring_in_ready  = ring_in_ready;
    bench.ring_out_valid = ring_out_valid;
    bench.ring_out       = '{op:       ring_out_op,
                             bcast:    ring_out_bcast,
                             hop:      ring_out_hop,
                             table_id: ring_out_table,
                             index:    ring_out_index,
                             tag:      ring_out_tag,
                             status:   ring_out_status,
                             data:     ring_out_data,
                             reserved: ring_out_reserved};
    bench.monitor_edge();
  end

  // the test process resumes once the monitor is done
  always @(posedge clk) begin
    #(period_ns / 8.0);
    ->bench.edge_seen;
  end

  // sources at the falling edge
  always @(negedge clk) begin
    bench.drive();
    rst_n            = bench.rst_n;
    scan_en          = 1'b0;
    scan_in          = bench.scan_in;
    hdr_valid        = bench.hdr_valid;
    hdr_src_addr     = bench.hdr_key.src_addr;
    hdr_dst_addr     = bench.hdr_key.dst_addr;
    hdr_src_port     = bench.hdr_key.src_port;
    hdr_dst_port     = bench.hdr_key.dst_port;
    hdr_proto        = bench.hdr_key.proto;
    hdr_tag          = bench.hdr_key.tag;
    ring_in_valid    = bench.ring_in_valid;
    ring_in_op       = bench.ring_in.op;
    ring_in_bcast    = bench.ring_in.bcast;
    ring_in_hop      = bench.ring_in.hop;
    ring_in_table    = bench.ring_in.table_id;
    ring_in_index    = bench.ring_in.index;
    ring_in_tag      = bench.ring_in.tag;
    ring_in_status   = bench.ring_in.status;
    ring_in_data     = bench.ring_in.data;
    ring_in_reserved = bench.ring_in.reserved;
    ring_out_ready   = bench.ring_out_ready;
  end

  initial begin
    #0.001;
    if (clock_ok) begin
      bench = new(period_ns);
      bench.run();
    end
  end

endmodule
