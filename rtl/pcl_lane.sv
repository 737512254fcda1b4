// ============================================================================
// pcl_lane.sv : one lane partition of the classifier
// ============================================================================

module pcl_lane #(
  parameter int PORT_BOUNDARIES = pcl_pkg::PORT_BOUNDARIES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Scan
  input  logic                        scan_en,
  input  logic [pcl_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [pcl_pkg::LANE_SCAN_CHAINS-1:0] scan_out,

  // Header
  input  logic                        hdr_valid,
  input  logic [31:0]                 hdr_src_addr,
  input  logic [31:0]                 hdr_dst_addr,
  input  logic [15:0]                 hdr_src_port,
  input  logic [15:0]                 hdr_dst_port,
  input  logic [7:0]                  hdr_proto,
  input  logic [7:0]                  hdr_tag,

  // Result
  output logic                        res_valid,
  output logic [11:0]                 res_rule,
  output logic [3:0]                  res_action,

  // Ring input
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  input  logic [1:0]                  ring_in_op,
  input  logic                        ring_in_bcast,
  input  logic [2:0]                  ring_in_hop,
  input  logic [3:0]                  ring_in_table,
  input  logic [9:0]                  ring_in_index,
  input  logic [15:0]                 ring_in_tag,
  input  logic [2:0]                  ring_in_status,
  input  logic [63:0]                 ring_in_data,
  input  logic [7:0]                  ring_in_reserved,

  // Ring output
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  output logic [1:0]                  ring_out_op,
  output logic                        ring_out_bcast,
  output logic [2:0]                  ring_out_hop,
  output logic [3:0]                  ring_out_table,
  output logic [9:0]                  ring_out_index,
  output logic [15:0]                 ring_out_tag,
  output logic [2:0]                  ring_out_status,
  output logic [63:0]                 ring_out_data,
  output logic [7:0]                  ring_out_reserved
);

  if (PORT_BOUNDARIES < 15 || PORT_BOUNDARIES > 63) begin : g_check
    $error("PORT_BOUNDARIES must lie in 15 to 63");
  end

  // ==========================================================================
  // Scan, inserted later
  // ==========================================================================

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Lane reset registers
  // ==========================================================================

  logic [1:0] reset_pipe;
  logic       lane_rst_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign lane_rst_n = reset_pipe[1];

  // ==========================================================================
  // Lookup valid pipeline, lane edges 1 to 17
  // ==========================================================================

  logic [17:1] lookup_valid;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[16:1], hdr_valid};
    end
  end

  // ==========================================================================
  // Lane input register
  // ==========================================================================

  logic [31:0] src_addr;
  logic [31:0] dst_addr;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  proto;
  logic [7:0]  tag;

  always_ff @(posedge clk) begin
    src_addr <= hdr_src_addr;
    dst_addr <= hdr_dst_addr;
    src_port <= hdr_src_port;
    dst_port <= hdr_dst_port;
    proto    <= hdr_proto;
    tag      <= hdr_tag;
  end

  // ==========================================================================
  // Ring stage and command execution
  // ==========================================================================

  logic         level6_busy;
  logic         level7_busy;
  logic         level8_busy;
  logic         pair_busy;
  logic         final_busy;
  logic [7:0]   write_select;
  logic [9:0]   write_index;
  logic [63:0]  write_data;
  logic         read_load;
  logic [9:0]   read_index_src_addr;
  logic [9:0]   read_index_dst_addr;
  logic [9:0]   read_index_src_port;
  logic [9:0]   read_index_dst_port;
  logic [9:0]   read_index_proto;
  logic [9:0]   read_index_tag;
  logic [9:0]   read_index_west;
  logic [9:0]   read_index_east;
  logic [31:0]  src_node_word;
  logic [31:0]  dst_node_word;
  logic [15:0]  src_bound_word;
  logic [15:0]  dst_bound_word;
  logic [3:0]   src_class_word;
  logic [3:0]   dst_class_word;
  logic [63:0]  proto_map_word;
  logic [63:0]  tag_map_word;
  logic [2:0]   src_level_request;
  logic [2:0]   dst_level_request;
  logic [45:0]  src_level6_word;
  logic [63:0]  src_level7_word;
  logic [63:0]  src_level8_word;
  logic [45:0]  dst_level6_word;
  logic [63:0]  dst_level7_word;
  logic [63:0]  dst_level8_word;
  logic [3:0]   pending_target;
  logic [7:0]   pending_address;
  logic [127:0] pending_word;
  logic [3:0]   macro_request;
  logic [127:0] ap_read_data;
  logic [63:0]  pp_read_data;
  logic [127:0] final0_read_data;
  logic [127:0] final1_read_data;

  // Each shared port is busy while a lookup sits in the stage that drives
  // its read address
  assign level6_busy = lookup_valid[6];
  assign level7_busy = lookup_valid[8];
  assign level8_busy = lookup_valid[10];
  assign pair_busy   = lookup_valid[13];
  assign final_busy  = lookup_valid[15];

  pcl_lane_ring u_ring (
    .clk                 (clk),
    .lane_rst_n          (lane_rst_n),
    .ready_rst_n         (reset_pipe[0]),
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
  // Field searches, classes at lane edge 13
  // ==========================================================================

  logic [5:0] src_addr_class;
  logic [5:0] dst_addr_class;
  logic [3:0] src_port_class;
  logic [3:0] dst_port_class;
  logic [1:0] proto_class;
  logic [1:0] tag_class;

  pcl_lane_addr u_src_addr (
    .clk           (clk),
    .scan_en       (scan_en),
    .key           (src_addr),
    .level6_busy   (level6_busy),
    .level7_busy   (level7_busy),
    .level8_busy   (level8_busy),
    .address_class (src_addr_class),
    .write_tree    (write_select[pcl_pkg::TABLE_SA_TREE[2:0]]),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_load     (read_load),
    .read_index    (read_index_src_addr),
    .level_request (src_level_request),
    .node_word     (src_node_word),
    .level6_word   (src_level6_word),
    .level7_word   (src_level7_word),
    .level8_word   (src_level8_word)
  );

  pcl_lane_addr u_dst_addr (
    .clk           (clk),
    .scan_en       (scan_en),
    .key           (dst_addr),
    .level6_busy   (level6_busy),
    .level7_busy   (level7_busy),
    .level8_busy   (level8_busy),
    .address_class (dst_addr_class),
    .write_tree    (write_select[pcl_pkg::TABLE_DA_TREE[2:0]]),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_load     (read_load),
    .read_index    (read_index_dst_addr),
    .level_request (dst_level_request),
    .node_word     (dst_node_word),
    .level6_word   (dst_level6_word),
    .level7_word   (dst_level7_word),
    .level8_word   (dst_level8_word)
  );

  pcl_lane_port #(
    .BOUNDARIES (PORT_BOUNDARIES)
  ) u_src_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .key         (src_port),
    .port_class  (src_port_class),
    .write_bound (write_select[pcl_pkg::TABLE_SP_BOUND[2:0]]),
    .write_class (write_select[pcl_pkg::TABLE_SP_CLASS[2:0]]),
    .write_index (write_index),
    .write_data  (write_data[15:0]),
    .read_load   (read_load),
    .read_index  (read_index_src_port),
    .bound_word  (src_bound_word),
    .class_word  (src_class_word)
  );

  pcl_lane_port #(
    .BOUNDARIES (PORT_BOUNDARIES)
  ) u_dst_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .key         (dst_port),
    .port_class  (dst_port_class),
    .write_bound (write_select[pcl_pkg::TABLE_DP_BOUND[2:0]]),
    .write_class (write_select[pcl_pkg::TABLE_DP_CLASS[2:0]]),
    .write_index (write_index),
    .write_data  (write_data[15:0]),
    .read_load   (read_load),
    .read_index  (read_index_dst_port),
    .bound_word  (dst_bound_word),
    .class_word  (dst_class_word)
  );

  pcl_lane_map u_proto_map (
    .clk         (clk),
    .scan_en     (scan_en),
    .key         (proto),
    .map_class   (proto_class),
    .write_map   (write_select[pcl_pkg::TABLE_PROTO_MAP[2:0]]),
    .write_index (write_index),
    .write_data  (write_data),
    .read_load   (read_load),
    .read_index  (read_index_proto),
    .map_word    (proto_map_word)
  );

  pcl_lane_map u_tag_map (
    .clk         (clk),
    .scan_en     (scan_en),
    .key         (tag),
    .map_class   (tag_class),
    .write_map   (write_select[pcl_pkg::TABLE_TAG_MAP[2:0]]),
    .write_index (write_index),
    .write_data  (write_data),
    .read_load   (read_load),
    .read_index  (read_index_tag),
    .map_word    (tag_map_word)
  );

  // ==========================================================================
  // Crossproduct macros, index at lane edge 14
  // ==========================================================================

  logic         ap_enable;
  logic         ap_write;
  logic [7:0]   ap_address;
  logic         pp_enable;
  logic         pp_write;
  logic [7:0]   pp_address;
  logic [3:0]   ap_select;
  logic [3:0]   pp_select;

  // Priority at every macro port: lookup, then posted write, then read
  assign ap_write   = pending_target[0] & ~pair_busy;
  assign ap_enable  = pair_busy | pending_target[0] | macro_request[0];
  assign ap_address = pair_busy         ? {src_addr_class, dst_addr_class[5:4]} :
                      pending_target[0] ? pending_address :
                                          read_index_east[8:1];

  assign pp_write   = pending_target[1] & ~pair_busy;
  assign pp_enable  = pair_busy | pending_target[1] | macro_request[1];
  assign pp_address = pair_busy         ? {src_port_class, dst_port_class} :
                      pending_target[1] ? pending_address :
                                          read_index_east[7:0];

  pcl_ram #(
    .WIDTH (128)
  ) u_ap_ram (
    .clk          (clk),
    .chip_enable  (ap_enable),
    .write_enable (ap_write),
    .address      (ap_address),
    .write_data   (pending_word),
    .read_data    (ap_read_data)
  );

  pcl_ram #(
    .WIDTH (64)
  ) u_pp_ram (
    .clk          (clk),
    .chip_enable  (pp_enable),
    .write_enable (pp_write),
    .address      (pp_address),
    .write_data   (pending_word[63:0]),
    .read_data    (pp_read_data)
  );

  // ==========================================================================
  // Entry selects, lane edges 14 and 15
  // ==========================================================================

  logic [7:0] apc;
  logic [3:0] ppc;

  always_ff @(posedge clk) begin
    ap_select <= dst_addr_class[3:0];
    pp_select <= {proto_class, tag_class};
    apc       <= ap_read_data[8 * ap_select +: 8];
    ppc       <= pp_read_data[4 * pp_select +: 4];
  end

  // ==========================================================================
  // Final banks, index at lane edge 16
  // ==========================================================================

  logic         final0_enable;
  logic         final0_write;
  logic [7:0]   final0_address;
  logic         final1_enable;
  logic         final1_write;
  logic [7:0]   final1_address;
  logic         final_bank;
  logic [2:0]   final_select;

  assign final0_write   = pending_target[2] & ~final_busy;
  assign final0_enable  = (final_busy & ~apc[7]) | pending_target[2] | macro_request[2];
  assign final0_address = final_busy        ? {apc[6:0], ppc[3]} :
                          pending_target[2] ? pending_address :
                                              read_index_west[8:1];

  assign final1_write   = pending_target[3] & ~final_busy;
  assign final1_enable  = (final_busy & apc[7]) | pending_target[3] | macro_request[3];
  assign final1_address = final_busy        ? {apc[6:0], ppc[3]} :
                          pending_target[3] ? pending_address :
                                              read_index_west[8:1];

  pcl_ram #(
    .WIDTH (128)
  ) u_final_bank0 (
    .clk          (clk),
    .chip_enable  (final0_enable),
    .write_enable (final0_write),
    .address      (final0_address),
    .write_data   (pending_word),
    .read_data    (final0_read_data)
  );

  pcl_ram #(
    .WIDTH (128)
  ) u_final_bank1 (
    .clk          (clk),
    .chip_enable  (final1_enable),
    .write_enable (final1_write),
    .address      (final1_address),
    .write_data   (pending_word),
    .read_data    (final1_read_data)
  );

  always_ff @(posedge clk) begin
    final_bank   <= apc[7];
    final_select <= ppc[2:0];
  end

  // ==========================================================================
  // Lane output register, lane edge 17
  // ==========================================================================

  logic [127:0] final_word;
  logic [15:0]  final_entry;

  assign final_word  = final_bank ? final1_read_data : final0_read_data;
  assign final_entry = final_word[16 * final_select +: 16];

  // Holding the result between lookups keeps undefined bank data off the pins
  always_ff @(posedge clk) begin
    if (lookup_valid[16]) begin
      res_rule   <= final_entry[11:0];
      res_action <= final_entry[15:12];
    end
  end

  assign res_valid = lookup_valid[17];

endmodule
