// ============================================================================
// pcl_class_gate_phase_hold.sv : write stage holds after each write
// ============================================================================

module pcl_class_gate_phase_hold (
  input  logic         clk,
  input  logic         lane_rst_n,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_op,
  input  logic         ring_in_bcast,
  input  logic [2:0]   ring_in_hop,
  input  logic [3:0]   ring_in_table,
  input  logic [9:0]   ring_in_index,
  input  logic [15:0]  ring_in_tag,
  input  logic [2:0]   ring_in_status,
  input  logic [63:0]  ring_in_data,
  input  logic [7:0]   ring_in_reserved,
  input  logic         ring_out_ready,
  input  logic         level6_busy,
  input  logic         level7_busy,
  input  logic         level8_busy,
  input  logic         pair_busy,
  input  logic         final_busy,
  input  logic [31:0]  src_node_word,
  input  logic [31:0]  dst_node_word,
  input  logic [15:0]  src_bound_word,
  input  logic [15:0]  dst_bound_word,
  input  logic [3:0]   src_class_word,
  input  logic [3:0]   dst_class_word,
  input  logic [63:0]  proto_map_word,
  input  logic [63:0]  tag_map_word,
  input  logic [45:0]  src_level6_word,
  input  logic [63:0]  src_level7_word,
  input  logic [63:0]  src_level8_word,
  input  logic [45:0]  dst_level6_word,
  input  logic [63:0]  dst_level7_word,
  input  logic [63:0]  dst_level8_word,
  input  logic [127:0] ap_read_data,
  input  logic [63:0]  pp_read_data,
  input  logic [127:0] final0_read_data,
  input  logic [127:0] final1_read_data
);

  // ==========================================================================
  // Ring under proof
  // ==========================================================================

  logic [7:0]  write_select;
  logic [9:0]  write_index;
  logic [63:0] write_data;

  // Only the write stage is observed
  /* verilator lint_off UNUSEDSIGNAL */
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [1:0]   ring_out_op;
  logic         ring_out_bcast;
  logic [2:0]   ring_out_hop;
  logic [3:0]   ring_out_table;
  logic [9:0]   ring_out_index;
  logic [15:0]  ring_out_tag;
  logic [2:0]   ring_out_status;
  logic [63:0]  ring_out_data;
  logic [7:0]   ring_out_reserved;
  logic         read_load;
  logic [9:0]   read_index_src_addr;
  logic [9:0]   read_index_dst_addr;
  logic [9:0]   read_index_src_port;
  logic [9:0]   read_index_dst_port;
  logic [9:0]   read_index_proto;
  logic [9:0]   read_index_tag;
  logic [9:0]   read_index_west;
  logic [9:0]   read_index_east;
  logic [2:0]   src_level_request;
  logic [2:0]   dst_level_request;
  logic [3:0]   pending_target;
  logic [7:0]   pending_address;
  logic [127:0] pending_word;
  logic [3:0]   macro_request;
  /* verilator lint_on UNUSEDSIGNAL */

  pcl_lane_ring u_ring (
    .clk                 (clk),
    .lane_rst_n          (lane_rst_n),
    .ready_rst_n         (lane_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_op          (ring_in_op),
    .ring_in_bcast       (ring_in_bcast),
    .ring_in_hop         (ring_in_hop),
    .ring_in_table       (ring_in_table),
    .ring_in_index       (ring_in_index),
    .ring_in_tag         (ring_in_tag),
    .ring_in_status      (ring_in_status),
    .ring_in_data        (ring_in_data),
    .ring_in_reserved    (ring_in_reserved),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_op         (ring_out_op),
    .ring_out_bcast      (ring_out_bcast),
    .ring_out_hop        (ring_out_hop),
    .ring_out_table      (ring_out_table),
    .ring_out_index      (ring_out_index),
    .ring_out_tag        (ring_out_tag),
    .ring_out_status     (ring_out_status),
    .ring_out_data       (ring_out_data),
    .ring_out_reserved   (ring_out_reserved),
    .level6_busy         (level6_busy),
    .level7_busy         (level7_busy),
    .level8_busy         (level8_busy),
    .pair_busy           (pair_busy),
    .final_busy          (final_busy),
    .write_select        (write_select),
    .write_index         (write_index),
    .write_data          (write_data),
    .read_load           (read_load),
    .read_index_src_addr (read_index_src_addr),
    .read_index_dst_addr (read_index_dst_addr),
    .read_index_src_port (read_index_src_port),
    .read_index_dst_port (read_index_dst_port),
    .read_index_proto    (read_index_proto),
    .read_index_tag      (read_index_tag),
    .read_index_west     (read_index_west),
    .read_index_east     (read_index_east),
    .src_node_word       (src_node_word),
    .dst_node_word       (dst_node_word),
    .src_bound_word      (src_bound_word),
    .dst_bound_word      (dst_bound_word),
    .src_class_word      (src_class_word),
    .dst_class_word      (dst_class_word),
    .proto_map_word      (proto_map_word),
    .tag_map_word        (tag_map_word),
    .src_level_request   (src_level_request),
    .dst_level_request   (dst_level_request),
    .src_level6_word     (src_level6_word),
    .src_level7_word     (src_level7_word),
    .src_level8_word     (src_level8_word),
    .dst_level6_word     (dst_level6_word),
    .dst_level7_word     (dst_level7_word),
    .dst_level8_word     (dst_level8_word),
    .pending_target      (pending_target),
    .pending_address     (pending_address),
    .pending_word        (pending_word),
    .macro_request       (macro_request),
    .ap_read_data        (ap_read_data),
    .pp_read_data        (pp_read_data),
    .final0_read_data    (final0_read_data),
    .final1_read_data    (final1_read_data)
  );

  // ==========================================================================
  // Write stage after a write
  // ==========================================================================

  logic        started;
  logic [7:0]  last_select;
  logic [9:0]  last_index;
  logic [63:0] last_data;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    last_select <= write_select;
    last_index  <= write_index;
    last_data   <= write_data;
  end

  // A flop table takes its word at the edge after write_select rises, so
  // the index and data must not move at that edge. The lane starts in
  // reset, and the reset input is free after that.
  always_comb begin
    if (!started) begin
      assume (!lane_rst_n);
    end
    if (started && last_select != 8'b0) begin
      assert (write_index == last_index);
      assert (write_data == last_data);
    end
  end

endmodule
