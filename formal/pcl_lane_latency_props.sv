// ============================================================================
// pcl_lane_latency_props.sv : lookup latency properties of the lane
// ============================================================================

module pcl_lane_latency_props
  import pcl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  input  logic                        hdr_valid,
  input  logic [31:0]                 hdr_src_addr,
  input  logic [31:0]                 hdr_dst_addr,
  input  logic [15:0]                 hdr_src_port,
  input  logic [15:0]                 hdr_dst_port,
  input  logic [7:0]                  hdr_proto,
  input  logic [7:0]                  hdr_tag,
  input  logic                        ring_in_valid,
  input  logic [1:0]                  ring_in_op,
  input  logic                        ring_in_bcast,
  input  logic [2:0]                  ring_in_hop,
  input  logic [3:0]                  ring_in_table,
  input  logic [9:0]                  ring_in_index,
  input  logic [15:0]                 ring_in_tag,
  input  logic [2:0]                  ring_in_status,
  input  logic [63:0]                 ring_in_data,
  input  logic [7:0]                  ring_in_reserved,
  input  logic                        ring_out_ready
);

  localparam int RESET_CYCLES = 4;
  localparam int LANE_RESET   = 2;
  localparam int SETTLED      = LANE_LATENCY + LANE_RESET;

  // ==========================================================================
  // Lane under proof
  // ==========================================================================

  logic res_valid;

  // Only res_valid is observed, so the rest of the lane drops out of the model
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [11:0]                 res_rule;
  logic [3:0]                  res_action;
  logic                        ring_in_ready;
  logic                        ring_out_valid;
  logic [1:0]                  ring_out_op;
  logic                        ring_out_bcast;
  logic [2:0]                  ring_out_hop;
  logic [3:0]                  ring_out_table;
  logic [9:0]                  ring_out_index;
  logic [15:0]                 ring_out_tag;
  logic [2:0]                  ring_out_status;
  logic [63:0]                 ring_out_data;
  logic [7:0]                  ring_out_reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  pcl_lane u_lane (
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
  // Input history
  // ==========================================================================

  logic [4:0]            cycle;
  logic [LANE_LATENCY:1] valid_history;
  logic [SETTLED:1]      reset_history;

  // Initial value of the model, the only state that starts known
  initial begin
    cycle = '0;
  end

  always_ff @(posedge clk) begin
    if (cycle != 5'(SETTLED)) begin
      cycle <= cycle + 5'd1;
    end
    valid_history <= {valid_history[LANE_LATENCY-1:1], hdr_valid};
    reset_history <= {reset_history[SETTLED-1:1], rst_n};
  end

  // ==========================================================================
  // Reset and latency
  // ==========================================================================

  logic expected_valid;

  // A header sampled at edge t is taken when rst_n was high at t-2, and its
  // result survives when rst_n stays high up to edge t+14
  assign expected_valid = valid_history[LANE_LATENCY] &
                          (&reset_history[SETTLED:LANE_RESET+1]);

  // Reset is forced only at the start. Later on rst_n is free, so resets in
  // the middle of traffic are covered as well.
  always_comb begin
    if (cycle < 5'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
    if (cycle == 5'(SETTLED)) begin
      assert (res_valid == expected_valid);
    end
  end

endmodule
