// ============================================================================
// pcl.sv : top level of the 5-tuple range classifier
// ============================================================================

module pcl
  import pcl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Headers
  input  logic [LANES-1:0]         hdr_valid,
  input  logic [LANES*32-1:0]      hdr_src_addr,
  input  logic [LANES*32-1:0]      hdr_dst_addr,
  input  logic [LANES*16-1:0]      hdr_src_port,
  input  logic [LANES*16-1:0]      hdr_dst_port,
  input  logic [LANES*8-1:0]       hdr_proto,
  input  logic [LANES*8-1:0]       hdr_tag,

  // Results
  output logic [LANES-1:0]         res_valid,
  output logic [LANES*12-1:0]      res_rule,
  output logic [LANES*4-1:0]       res_action,

  // Packet buffer bus
  input  logic [PBUS_WIDTH-1:0]    pbus_in,
  output logic [PBUS_WIDTH-1:0]    pbus_out,

  // Configuration requests
  input  logic                     cfg_in_valid,
  output logic                     cfg_in_ready,
  input  logic [63:0]              cfg_in_data,
  input  logic                     cfg_in_last,

  // Configuration responses
  output logic                     cfg_out_valid,
  input  logic                     cfg_out_ready,
  output logic [63:0]              cfg_out_data,
  output logic                     cfg_out_last,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic lane_rst_n;
  logic ready_rst_n;
  logic early_rst_n;
  logic top_rst_n;

  pcl_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n),
    .ready_rst_n (ready_rst_n),
    .early_rst_n (early_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // ==========================================================================
  // Packet buffer bus
  // ==========================================================================

  logic [PBUS_WIDTH-1:0] pbus_stage0;
  logic [PBUS_WIDTH-1:0] pbus_stage1;

  pcl_pbus_stage u_pbus_stage0 (
    .clk      (clk),
    .in_data  (pbus_in),
    .out_data (pbus_stage0)
  );

  pcl_pbus_stage u_pbus_stage1 (
    .clk      (clk),
    .in_data  (pbus_stage0),
    .out_data (pbus_stage1)
  );

  pcl_pbus_stage u_pbus_stage2 (
    .clk      (clk),
    .in_data  (pbus_stage1),
    .out_data (pbus_out)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Ring segments, k feeds u_lane<k> and the last feeds the encoder
  logic        ring_valid    [LANES+1];
  logic        ring_ready    [LANES+1];
  logic [1:0]  ring_op       [LANES+1];
  logic        ring_bcast    [LANES+1];
  logic [2:0]  ring_hop      [LANES+1];
  logic [3:0]  ring_table    [LANES+1];
  logic [9:0]  ring_index    [LANES+1];
  logic [15:0] ring_tag      [LANES+1];
  logic [2:0]  ring_status   [LANES+1];
  logic [63:0] ring_data     [LANES+1];
  logic [7:0]  ring_reserved [LANES+1];

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;

  // Reset one stage earlier than the decoder, because its registered ready
  // must rise one edge before the first beat that the decoder may take.
  // Ready clears one stage earlier again, so no beat enters during reset.
  pcl_pipe_buffer #(
    .WIDTH (65),
    .DEPTH (2)
  ) u_cfg_in_buffer (
    .clk         (clk),
    .rst_n       (early_rst_n),
    .ready_rst_n (ready_rst_n),
    .in_valid    (cfg_in_valid),
    .in_ready    (cfg_in_ready),
    .in_data     ({cfg_in_last, cfg_in_data}),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    ({beat_last, beat_data})
  );

  pcl_cfg_decoder u_cfg_decoder (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .ring_valid    (ring_valid[0]),
    .ring_ready    (ring_ready[0]),
    .ring_op       (ring_op[0]),
    .ring_bcast    (ring_bcast[0]),
    .ring_hop      (ring_hop[0]),
    .ring_table    (ring_table[0]),
    .ring_index    (ring_index[0]),
    .ring_tag      (ring_tag[0]),
    .ring_status   (ring_status[0]),
    .ring_data     (ring_data[0]),
    .ring_reserved (ring_reserved[0])
  );

  pcl_cfg_encoder u_cfg_encoder (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .ring_valid    (ring_valid[LANES]),
    .ring_ready    (ring_ready[LANES]),
    .ring_op       (ring_op[LANES]),
    .ring_bcast    (ring_bcast[LANES]),
    .ring_hop      (ring_hop[LANES]),
    .ring_table    (ring_table[LANES]),
    .ring_index    (ring_index[LANES]),
    .ring_tag      (ring_tag[LANES]),
    .ring_status   (ring_status[LANES]),
    .ring_data     (ring_data[LANES]),
    .ring_reserved (ring_reserved[LANES]),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last)
  );

  // ==========================================================================
  // Header and result registers
  // ==========================================================================

  logic        lane_hdr_valid    [LANES];
  logic [31:0] lane_hdr_src_addr [LANES];
  logic [31:0] lane_hdr_dst_addr [LANES];
  logic [15:0] lane_hdr_src_port [LANES];
  logic [15:0] lane_hdr_dst_port [LANES];
  logic [7:0]  lane_hdr_proto    [LANES];
  logic [7:0]  lane_hdr_tag      [LANES];
  logic        lane_res_valid    [LANES];
  logic [11:0] lane_res_rule     [LANES];
  logic [3:0]  lane_res_action   [LANES];

  pcl_header_stage u_header_stage0 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[0]),
    .in_src_addr  (hdr_src_addr[0*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[0*32 +: 32]),
    .in_src_port  (hdr_src_port[0*16 +: 16]),
    .in_dst_port  (hdr_dst_port[0*16 +: 16]),
    .in_proto     (hdr_proto[0*8 +: 8]),
    .in_tag       (hdr_tag[0*8 +: 8]),
    .out_valid    (lane_hdr_valid[0]),
    .out_src_addr (lane_hdr_src_addr[0]),
    .out_dst_addr (lane_hdr_dst_addr[0]),
    .out_src_port (lane_hdr_src_port[0]),
    .out_dst_port (lane_hdr_dst_port[0]),
    .out_proto    (lane_hdr_proto[0]),
    .out_tag      (lane_hdr_tag[0])
  );

  pcl_result_stage u_result_stage0 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[0]),
    .in_rule    (lane_res_rule[0]),
    .in_action  (lane_res_action[0]),
    .out_valid  (res_valid[0]),
    .out_rule   (res_rule[0*12 +: 12]),
    .out_action (res_action[0*4 +: 4])
  );

  pcl_header_stage u_header_stage1 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[1]),
    .in_src_addr  (hdr_src_addr[1*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[1*32 +: 32]),
    .in_src_port  (hdr_src_port[1*16 +: 16]),
    .in_dst_port  (hdr_dst_port[1*16 +: 16]),
    .in_proto     (hdr_proto[1*8 +: 8]),
    .in_tag       (hdr_tag[1*8 +: 8]),
    .out_valid    (lane_hdr_valid[1]),
    .out_src_addr (lane_hdr_src_addr[1]),
    .out_dst_addr (lane_hdr_dst_addr[1]),
    .out_src_port (lane_hdr_src_port[1]),
    .out_dst_port (lane_hdr_dst_port[1]),
    .out_proto    (lane_hdr_proto[1]),
    .out_tag      (lane_hdr_tag[1])
  );

  pcl_result_stage u_result_stage1 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[1]),
    .in_rule    (lane_res_rule[1]),
    .in_action  (lane_res_action[1]),
    .out_valid  (res_valid[1]),
    .out_rule   (res_rule[1*12 +: 12]),
    .out_action (res_action[1*4 +: 4])
  );

  pcl_header_stage u_header_stage2 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[2]),
    .in_src_addr  (hdr_src_addr[2*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[2*32 +: 32]),
    .in_src_port  (hdr_src_port[2*16 +: 16]),
    .in_dst_port  (hdr_dst_port[2*16 +: 16]),
    .in_proto     (hdr_proto[2*8 +: 8]),
    .in_tag       (hdr_tag[2*8 +: 8]),
    .out_valid    (lane_hdr_valid[2]),
    .out_src_addr (lane_hdr_src_addr[2]),
    .out_dst_addr (lane_hdr_dst_addr[2]),
    .out_src_port (lane_hdr_src_port[2]),
    .out_dst_port (lane_hdr_dst_port[2]),
    .out_proto    (lane_hdr_proto[2]),
    .out_tag      (lane_hdr_tag[2])
  );

  pcl_result_stage u_result_stage2 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[2]),
    .in_rule    (lane_res_rule[2]),
    .in_action  (lane_res_action[2]),
    .out_valid  (res_valid[2]),
    .out_rule   (res_rule[2*12 +: 12]),
    .out_action (res_action[2*4 +: 4])
  );

  pcl_header_stage u_header_stage3 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[3]),
    .in_src_addr  (hdr_src_addr[3*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[3*32 +: 32]),
    .in_src_port  (hdr_src_port[3*16 +: 16]),
    .in_dst_port  (hdr_dst_port[3*16 +: 16]),
    .in_proto     (hdr_proto[3*8 +: 8]),
    .in_tag       (hdr_tag[3*8 +: 8]),
    .out_valid    (lane_hdr_valid[3]),
    .out_src_addr (lane_hdr_src_addr[3]),
    .out_dst_addr (lane_hdr_dst_addr[3]),
    .out_src_port (lane_hdr_src_port[3]),
    .out_dst_port (lane_hdr_dst_port[3]),
    .out_proto    (lane_hdr_proto[3]),
    .out_tag      (lane_hdr_tag[3])
  );

  pcl_result_stage u_result_stage3 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[3]),
    .in_rule    (lane_res_rule[3]),
    .in_action  (lane_res_action[3]),
    .out_valid  (res_valid[3]),
    .out_rule   (res_rule[3*12 +: 12]),
    .out_action (res_action[3*4 +: 4])
  );

  pcl_header_stage u_header_stage4 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[4]),
    .in_src_addr  (hdr_src_addr[4*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[4*32 +: 32]),
    .in_src_port  (hdr_src_port[4*16 +: 16]),
    .in_dst_port  (hdr_dst_port[4*16 +: 16]),
    .in_proto     (hdr_proto[4*8 +: 8]),
    .in_tag       (hdr_tag[4*8 +: 8]),
    .out_valid    (lane_hdr_valid[4]),
    .out_src_addr (lane_hdr_src_addr[4]),
    .out_dst_addr (lane_hdr_dst_addr[4]),
    .out_src_port (lane_hdr_src_port[4]),
    .out_dst_port (lane_hdr_dst_port[4]),
    .out_proto    (lane_hdr_proto[4]),
    .out_tag      (lane_hdr_tag[4])
  );

  pcl_result_stage u_result_stage4 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[4]),
    .in_rule    (lane_res_rule[4]),
    .in_action  (lane_res_action[4]),
    .out_valid  (res_valid[4]),
    .out_rule   (res_rule[4*12 +: 12]),
    .out_action (res_action[4*4 +: 4])
  );

  pcl_header_stage u_header_stage5 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[5]),
    .in_src_addr  (hdr_src_addr[5*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[5*32 +: 32]),
    .in_src_port  (hdr_src_port[5*16 +: 16]),
    .in_dst_port  (hdr_dst_port[5*16 +: 16]),
    .in_proto     (hdr_proto[5*8 +: 8]),
    .in_tag       (hdr_tag[5*8 +: 8]),
    .out_valid    (lane_hdr_valid[5]),
    .out_src_addr (lane_hdr_src_addr[5]),
    .out_dst_addr (lane_hdr_dst_addr[5]),
    .out_src_port (lane_hdr_src_port[5]),
    .out_dst_port (lane_hdr_dst_port[5]),
    .out_proto    (lane_hdr_proto[5]),
    .out_tag      (lane_hdr_tag[5])
  );

  pcl_result_stage u_result_stage5 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[5]),
    .in_rule    (lane_res_rule[5]),
    .in_action  (lane_res_action[5]),
    .out_valid  (res_valid[5]),
    .out_rule   (res_rule[5*12 +: 12]),
    .out_action (res_action[5*4 +: 4])
  );

  pcl_header_stage u_header_stage6 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[6]),
    .in_src_addr  (hdr_src_addr[6*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[6*32 +: 32]),
    .in_src_port  (hdr_src_port[6*16 +: 16]),
    .in_dst_port  (hdr_dst_port[6*16 +: 16]),
    .in_proto     (hdr_proto[6*8 +: 8]),
    .in_tag       (hdr_tag[6*8 +: 8]),
    .out_valid    (lane_hdr_valid[6]),
    .out_src_addr (lane_hdr_src_addr[6]),
    .out_dst_addr (lane_hdr_dst_addr[6]),
    .out_src_port (lane_hdr_src_port[6]),
    .out_dst_port (lane_hdr_dst_port[6]),
    .out_proto    (lane_hdr_proto[6]),
    .out_tag      (lane_hdr_tag[6])
  );

  pcl_result_stage u_result_stage6 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[6]),
    .in_rule    (lane_res_rule[6]),
    .in_action  (lane_res_action[6]),
    .out_valid  (res_valid[6]),
    .out_rule   (res_rule[6*12 +: 12]),
    .out_action (res_action[6*4 +: 4])
  );

  pcl_header_stage u_header_stage7 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .in_valid     (hdr_valid[7]),
    .in_src_addr  (hdr_src_addr[7*32 +: 32]),
    .in_dst_addr  (hdr_dst_addr[7*32 +: 32]),
    .in_src_port  (hdr_src_port[7*16 +: 16]),
    .in_dst_port  (hdr_dst_port[7*16 +: 16]),
    .in_proto     (hdr_proto[7*8 +: 8]),
    .in_tag       (hdr_tag[7*8 +: 8]),
    .out_valid    (lane_hdr_valid[7]),
    .out_src_addr (lane_hdr_src_addr[7]),
    .out_dst_addr (lane_hdr_dst_addr[7]),
    .out_src_port (lane_hdr_src_port[7]),
    .out_dst_port (lane_hdr_dst_port[7]),
    .out_proto    (lane_hdr_proto[7]),
    .out_tag      (lane_hdr_tag[7])
  );

  pcl_result_stage u_result_stage7 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (lane_res_valid[7]),
    .in_rule    (lane_res_rule[7]),
    .in_action  (lane_res_action[7]),
    .out_valid  (res_valid[7]),
    .out_rule   (res_rule[7*12 +: 12]),
    .out_action (res_action[7*4 +: 4])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  pcl_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[0]),
    .hdr_src_addr      (lane_hdr_src_addr[0]),
    .hdr_dst_addr      (lane_hdr_dst_addr[0]),
    .hdr_src_port      (lane_hdr_src_port[0]),
    .hdr_dst_port      (lane_hdr_dst_port[0]),
    .hdr_proto         (lane_hdr_proto[0]),
    .hdr_tag           (lane_hdr_tag[0]),
    .res_valid         (lane_res_valid[0]),
    .res_rule          (lane_res_rule[0]),
    .res_action        (lane_res_action[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_ready     (ring_ready[0]),
    .ring_in_op        (ring_op[0]),
    .ring_in_bcast     (ring_bcast[0]),
    .ring_in_hop       (ring_hop[0]),
    .ring_in_table     (ring_table[0]),
    .ring_in_index     (ring_index[0]),
    .ring_in_tag       (ring_tag[0]),
    .ring_in_status    (ring_status[0]),
    .ring_in_data      (ring_data[0]),
    .ring_in_reserved  (ring_reserved[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_ready    (ring_ready[1]),
    .ring_out_op       (ring_op[1]),
    .ring_out_bcast    (ring_bcast[1]),
    .ring_out_hop      (ring_hop[1]),
    .ring_out_table    (ring_table[1]),
    .ring_out_index    (ring_index[1]),
    .ring_out_tag      (ring_tag[1]),
    .ring_out_status   (ring_status[1]),
    .ring_out_data     (ring_data[1]),
    .ring_out_reserved (ring_reserved[1])
  );

  pcl_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[1]),
    .hdr_src_addr      (lane_hdr_src_addr[1]),
    .hdr_dst_addr      (lane_hdr_dst_addr[1]),
    .hdr_src_port      (lane_hdr_src_port[1]),
    .hdr_dst_port      (lane_hdr_dst_port[1]),
    .hdr_proto         (lane_hdr_proto[1]),
    .hdr_tag           (lane_hdr_tag[1]),
    .res_valid         (lane_res_valid[1]),
    .res_rule          (lane_res_rule[1]),
    .res_action        (lane_res_action[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_ready     (ring_ready[1]),
    .ring_in_op        (ring_op[1]),
    .ring_in_bcast     (ring_bcast[1]),
    .ring_in_hop       (ring_hop[1]),
    .ring_in_table     (ring_table[1]),
    .ring_in_index     (ring_index[1]),
    .ring_in_tag       (ring_tag[1]),
    .ring_in_status    (ring_status[1]),
    .ring_in_data      (ring_data[1]),
    .ring_in_reserved  (ring_reserved[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_ready    (ring_ready[2]),
    .ring_out_op       (ring_op[2]),
    .ring_out_bcast    (ring_bcast[2]),
    .ring_out_hop      (ring_hop[2]),
    .ring_out_table    (ring_table[2]),
    .ring_out_index    (ring_index[2]),
    .ring_out_tag      (ring_tag[2]),
    .ring_out_status   (ring_status[2]),
    .ring_out_data     (ring_data[2]),
    .ring_out_reserved (ring_reserved[2])
  );

  pcl_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[2]),
    .hdr_src_addr      (lane_hdr_src_addr[2]),
    .hdr_dst_addr      (lane_hdr_dst_addr[2]),
    .hdr_src_port      (lane_hdr_src_port[2]),
    .hdr_dst_port      (lane_hdr_dst_port[2]),
    .hdr_proto         (lane_hdr_proto[2]),
    .hdr_tag           (lane_hdr_tag[2]),
    .res_valid         (lane_res_valid[2]),
    .res_rule          (lane_res_rule[2]),
    .res_action        (lane_res_action[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_ready     (ring_ready[2]),
    .ring_in_op        (ring_op[2]),
    .ring_in_bcast     (ring_bcast[2]),
    .ring_in_hop       (ring_hop[2]),
    .ring_in_table     (ring_table[2]),
    .ring_in_index     (ring_index[2]),
    .ring_in_tag       (ring_tag[2]),
    .ring_in_status    (ring_status[2]),
    .ring_in_data      (ring_data[2]),
    .ring_in_reserved  (ring_reserved[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_ready    (ring_ready[3]),
    .ring_out_op       (ring_op[3]),
    .ring_out_bcast    (ring_bcast[3]),
    .ring_out_hop      (ring_hop[3]),
    .ring_out_table    (ring_table[3]),
    .ring_out_index    (ring_index[3]),
    .ring_out_tag      (ring_tag[3]),
    .ring_out_status   (ring_status[3]),
    .ring_out_data     (ring_data[3]),
    .ring_out_reserved (ring_reserved[3])
  );

  pcl_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[3]),
    .hdr_src_addr      (lane_hdr_src_addr[3]),
    .hdr_dst_addr      (lane_hdr_dst_addr[3]),
    .hdr_src_port      (lane_hdr_src_port[3]),
    .hdr_dst_port      (lane_hdr_dst_port[3]),
    .hdr_proto         (lane_hdr_proto[3]),
    .hdr_tag           (lane_hdr_tag[3]),
    .res_valid         (lane_res_valid[3]),
    .res_rule          (lane_res_rule[3]),
    .res_action        (lane_res_action[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_ready     (ring_ready[3]),
    .ring_in_op        (ring_op[3]),
    .ring_in_bcast     (ring_bcast[3]),
    .ring_in_hop       (ring_hop[3]),
    .ring_in_table     (ring_table[3]),
    .ring_in_index     (ring_index[3]),
    .ring_in_tag       (ring_tag[3]),
    .ring_in_status    (ring_status[3]),
    .ring_in_data      (ring_data[3]),
    .ring_in_reserved  (ring_reserved[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_ready    (ring_ready[4]),
    .ring_out_op       (ring_op[4]),
    .ring_out_bcast    (ring_bcast[4]),
    .ring_out_hop      (ring_hop[4]),
    .ring_out_table    (ring_table[4]),
    .ring_out_index    (ring_index[4]),
    .ring_out_tag      (ring_tag[4]),
    .ring_out_status   (ring_status[4]),
    .ring_out_data     (ring_data[4]),
    .ring_out_reserved (ring_reserved[4])
  );

  pcl_lane u_lane4 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[4]),
    .hdr_src_addr      (lane_hdr_src_addr[4]),
    .hdr_dst_addr      (lane_hdr_dst_addr[4]),
    .hdr_src_port      (lane_hdr_src_port[4]),
    .hdr_dst_port      (lane_hdr_dst_port[4]),
    .hdr_proto         (lane_hdr_proto[4]),
    .hdr_tag           (lane_hdr_tag[4]),
    .res_valid         (lane_res_valid[4]),
    .res_rule          (lane_res_rule[4]),
    .res_action        (lane_res_action[4]),
    .ring_in_valid     (ring_valid[4]),
    .ring_in_ready     (ring_ready[4]),
    .ring_in_op        (ring_op[4]),
    .ring_in_bcast     (ring_bcast[4]),
    .ring_in_hop       (ring_hop[4]),
    .ring_in_table     (ring_table[4]),
    .ring_in_index     (ring_index[4]),
    .ring_in_tag       (ring_tag[4]),
    .ring_in_status    (ring_status[4]),
    .ring_in_data      (ring_data[4]),
    .ring_in_reserved  (ring_reserved[4]),
    .ring_out_valid    (ring_valid[5]),
    .ring_out_ready    (ring_ready[5]),
    .ring_out_op       (ring_op[5]),
    .ring_out_bcast    (ring_bcast[5]),
    .ring_out_hop      (ring_hop[5]),
    .ring_out_table    (ring_table[5]),
    .ring_out_index    (ring_index[5]),
    .ring_out_tag      (ring_tag[5]),
    .ring_out_status   (ring_status[5]),
    .ring_out_data     (ring_data[5]),
    .ring_out_reserved (ring_reserved[5])
  );

  pcl_lane u_lane5 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[5]),
    .hdr_src_addr      (lane_hdr_src_addr[5]),
    .hdr_dst_addr      (lane_hdr_dst_addr[5]),
    .hdr_src_port      (lane_hdr_src_port[5]),
    .hdr_dst_port      (lane_hdr_dst_port[5]),
    .hdr_proto         (lane_hdr_proto[5]),
    .hdr_tag           (lane_hdr_tag[5]),
    .res_valid         (lane_res_valid[5]),
    .res_rule          (lane_res_rule[5]),
    .res_action        (lane_res_action[5]),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_ready     (ring_ready[5]),
    .ring_in_op        (ring_op[5]),
    .ring_in_bcast     (ring_bcast[5]),
    .ring_in_hop       (ring_hop[5]),
    .ring_in_table     (ring_table[5]),
    .ring_in_index     (ring_index[5]),
    .ring_in_tag       (ring_tag[5]),
    .ring_in_status    (ring_status[5]),
    .ring_in_data      (ring_data[5]),
    .ring_in_reserved  (ring_reserved[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_ready    (ring_ready[6]),
    .ring_out_op       (ring_op[6]),
    .ring_out_bcast    (ring_bcast[6]),
    .ring_out_hop      (ring_hop[6]),
    .ring_out_table    (ring_table[6]),
    .ring_out_index    (ring_index[6]),
    .ring_out_tag      (ring_tag[6]),
    .ring_out_status   (ring_status[6]),
    .ring_out_data     (ring_data[6]),
    .ring_out_reserved (ring_reserved[6])
  );

  pcl_lane u_lane6 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[6]),
    .hdr_src_addr      (lane_hdr_src_addr[6]),
    .hdr_dst_addr      (lane_hdr_dst_addr[6]),
    .hdr_src_port      (lane_hdr_src_port[6]),
    .hdr_dst_port      (lane_hdr_dst_port[6]),
    .hdr_proto         (lane_hdr_proto[6]),
    .hdr_tag           (lane_hdr_tag[6]),
    .res_valid         (lane_res_valid[6]),
    .res_rule          (lane_res_rule[6]),
    .res_action        (lane_res_action[6]),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_ready     (ring_ready[6]),
    .ring_in_op        (ring_op[6]),
    .ring_in_bcast     (ring_bcast[6]),
    .ring_in_hop       (ring_hop[6]),
    .ring_in_table     (ring_table[6]),
    .ring_in_index     (ring_index[6]),
    .ring_in_tag       (ring_tag[6]),
    .ring_in_status    (ring_status[6]),
    .ring_in_data      (ring_data[6]),
    .ring_in_reserved  (ring_reserved[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_ready    (ring_ready[7]),
    .ring_out_op       (ring_op[7]),
    .ring_out_bcast    (ring_bcast[7]),
    .ring_out_hop      (ring_hop[7]),
    .ring_out_table    (ring_table[7]),
    .ring_out_index    (ring_index[7]),
    .ring_out_tag      (ring_tag[7]),
    .ring_out_status   (ring_status[7]),
    .ring_out_data     (ring_data[7]),
    .ring_out_reserved (ring_reserved[7])
  );

  pcl_lane u_lane7 (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .hdr_valid         (lane_hdr_valid[7]),
    .hdr_src_addr      (lane_hdr_src_addr[7]),
    .hdr_dst_addr      (lane_hdr_dst_addr[7]),
    .hdr_src_port      (lane_hdr_src_port[7]),
    .hdr_dst_port      (lane_hdr_dst_port[7]),
    .hdr_proto         (lane_hdr_proto[7]),
    .hdr_tag           (lane_hdr_tag[7]),
    .res_valid         (lane_res_valid[7]),
    .res_rule          (lane_res_rule[7]),
    .res_action        (lane_res_action[7]),
    .ring_in_valid     (ring_valid[7]),
    .ring_in_ready     (ring_ready[7]),
    .ring_in_op        (ring_op[7]),
    .ring_in_bcast     (ring_bcast[7]),
    .ring_in_hop       (ring_hop[7]),
    .ring_in_table     (ring_table[7]),
    .ring_in_index     (ring_index[7]),
    .ring_in_tag       (ring_tag[7]),
    .ring_in_status    (ring_status[7]),
    .ring_in_data      (ring_data[7]),
    .ring_in_reserved  (ring_reserved[7]),
    .ring_out_valid    (ring_valid[8]),
    .ring_out_ready    (ring_ready[8]),
    .ring_out_op       (ring_op[8]),
    .ring_out_bcast    (ring_bcast[8]),
    .ring_out_hop      (ring_hop[8]),
    .ring_out_table    (ring_table[8]),
    .ring_out_index    (ring_index[8]),
    .ring_out_tag      (ring_tag[8]),
    .ring_out_status   (ring_status[8]),
    .ring_out_data     (ring_data[8]),
    .ring_out_reserved (ring_reserved[8])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Driven low and left open until scan insertion stitches the top's chains
  assign scan_out[LANES*LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[LANES*LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS];

endmodule
