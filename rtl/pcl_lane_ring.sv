// ============================================================================
// pcl_lane_ring.sv : ring stage and command execution
// ============================================================================

module pcl_lane_ring
  import pcl_pkg::*;
(
  input  logic         clk,
  input  logic         lane_rst_n,
  input  logic         ready_rst_n,

  // Ring input
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [1:0]   ring_in_op,
  input  logic         ring_in_bcast,
  input  logic [2:0]   ring_in_hop,
  input  logic [3:0]   ring_in_table,
  input  logic [9:0]   ring_in_index,
  input  logic [15:0]  ring_in_tag,
  input  logic [2:0]   ring_in_status,
  input  logic [63:0]  ring_in_data,
  input  logic [7:0]   ring_in_reserved,

  // Ring output
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [1:0]   ring_out_op,
  output logic         ring_out_bcast,
  output logic [2:0]   ring_out_hop,
  output logic [3:0]   ring_out_table,
  output logic [9:0]   ring_out_index,
  output logic [15:0]  ring_out_tag,
  output logic [2:0]   ring_out_status,
  output logic [63:0]  ring_out_data,
  output logic [7:0]   ring_out_reserved,

  // Lookup occupancy of each shared port
  input  logic         level6_busy,
  input  logic         level7_busy,
  input  logic         level8_busy,
  input  logic         pair_busy,
  input  logic         final_busy,

  // Write stage
  output logic [7:0]   write_select,
  output logic [9:0]   write_index,
  output logic [63:0]  write_data,

  // Table reads, one index copy for each table group
  output logic         read_load,
  output logic [9:0]   read_index_src_addr,
  output logic [9:0]   read_index_dst_addr,
  output logic [9:0]   read_index_src_port,
  output logic [9:0]   read_index_dst_port,
  output logic [9:0]   read_index_proto,
  output logic [9:0]   read_index_tag,
  output logic [9:0]   read_index_west,
  output logic [9:0]   read_index_east,
  input  logic [31:0]  src_node_word,
  input  logic [31:0]  dst_node_word,
  input  logic [15:0]  src_bound_word,
  input  logic [15:0]  dst_bound_word,
  input  logic [3:0]   src_class_word,
  input  logic [3:0]   dst_class_word,
  input  logic [63:0]  proto_map_word,
  input  logic [63:0]  tag_map_word,

  // Register file reads
  output logic [2:0]   src_level_request,
  output logic [2:0]   dst_level_request,
  input  logic [45:0]  src_level6_word,
  input  logic [63:0]  src_level7_word,
  input  logic [63:0]  src_level8_word,
  input  logic [45:0]  dst_level6_word,
  input  logic [63:0]  dst_level7_word,
  input  logic [63:0]  dst_level8_word,

  // Macro writes and reads, one bit per macro {final1, final0, pp, ap}
  output logic [3:0]   pending_target,
  output logic [7:0]   pending_address,
  output logic [127:0] pending_word,
  output logic [3:0]   macro_request,
  input  logic [127:0] ap_read_data,
  input  logic [63:0]  pp_read_data,
  input  logic [127:0] final0_read_data,
  input  logic [127:0] final1_read_data
);

  typedef struct packed {
    logic [1:0]  op;
    logic        bcast;
    logic [2:0]  hop;
    logic [3:0]  table_number;
    logic [9:0]  index;
    logic [15:0] tag;
    logic [2:0]  status;
    logic [63:0] data;
    logic [7:0]  reserved;
  } entry_t;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_FLOP_RETURN,
    EXEC_RF_WAIT,
    EXEC_RF_CAPTURE,
    EXEC_RF_RETURN,
    EXEC_MACRO_WAIT,
    EXEC_MACRO_CAPTURE,
    EXEC_MACRO_RETURN
  } exec_state_t;

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================

  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic   incoming_for_lane;
  logic   skid_for_lane;
  logic   head_valid;
  logic   head_release;
  logic   skid_valid;
  logic   skid_valid_next;
  logic   in_fire;
  logic   out_fire;
  logic   head_free;
  logic   exec_done;

  // Hop is stored already decremented for the next lane
  always_comb begin
    incoming.op           = ring_in_op;
    incoming.bcast        = ring_in_bcast;
    incoming.hop          = ring_in_hop - 3'd1;
    incoming.table_number = ring_in_table;
    incoming.index        = ring_in_index;
    incoming.tag          = ring_in_tag;
    incoming.status       = ring_in_status;
    incoming.data         = ring_in_data;
    incoming.reserved     = ring_in_reserved;
    incoming_for_lane     = (ring_in_op == RING_WRITE || ring_in_op == RING_READ) &&
                            (ring_in_bcast || ring_in_hop == 3'd0);
  end

  assign in_fire         = ring_in_valid & ring_in_ready;
  assign out_fire        = ring_out_valid & ring_out_ready;
  assign head_free       = ~head_valid | out_fire;
  assign skid_valid_next = (~head_free & in_fire) | (skid_valid & ~head_free);

  // Ready falls with the first reset register, one edge before the buffer
  // is cleared, so that no command transfers into a buffer held in reset
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      head_valid    <= 1'b0;
      head_release  <= 1'b0;
      skid_valid    <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid   <= skid_valid | in_fire;
        head_release <= skid_valid ? ~skid_for_lane : ~incoming_for_lane;
      end else if (exec_done) begin
        head_release <= 1'b1;
      end
      skid_valid    <= skid_valid_next;
      ring_in_ready <= ready_rst_n & ~skid_valid_next;
    end
  end

  // ==========================================================================
  // Read index copies
  // ==========================================================================

  // Each table group keeps its own copy of the head's index, loaded with the
  // head whenever the command names a table of that group, so it equals the
  // head's index whenever that group is read. One register fanned out to
  // every table's read select across the lane and missed setup at SS
  // (ring_out_index[2]_reg to proto_map_word[50]_reg, -8.2 ps, lane-r17).
  entry_t      head_next;
  logic        head_load;
  logic [3:0]  next_table;

  assign head_next  = skid_valid ? skid : incoming;
  assign head_load  = head_free & (skid_valid | in_fire);
  assign next_table = head_next.table_number;

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (next_table == TABLE_SA_TREE) begin
        read_index_src_addr <= head_next.index;
      end
      if (next_table == TABLE_DA_TREE) begin
        read_index_dst_addr <= head_next.index;
      end
      if (next_table == TABLE_SP_BOUND || next_table == TABLE_SP_CLASS) begin
        read_index_src_port <= head_next.index;
      end
      if (next_table == TABLE_DP_BOUND || next_table == TABLE_DP_CLASS) begin
        read_index_dst_port <= head_next.index;
      end
      if (next_table == TABLE_PROTO_MAP) begin
        read_index_proto <= head_next.index;
      end
      if (next_table == TABLE_TAG_MAP) begin
        read_index_tag <= head_next.index;
      end
      if (next_table == TABLE_FINAL) begin
        read_index_west <= head_next.index;
      end
      if (next_table == TABLE_AP || next_table == TABLE_PP) begin
        read_index_east <= head_next.index;
      end
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic        head_active;
  logic        head_write;
  logic        head_register;
  logic        head_wide;
  logic        head_macro;
  logic        head_upper;
  logic [2:0]  head_level;
  logic        head_rf;
  logic [5:0]  head_rf_target;
  logic [3:0]  head_macro_target;
  logic [7:0]  head_macro_address;
  logic        staging_valid;
  logic        staging_final;
  logic [8:0]  staging_word;
  logic [63:0] staging_data;
  logic        staging_match;
  logic        pending_valid;

  assign head_active   = lane_rst_n & head_valid & ~head_release;
  assign head_write    = head.op == RING_WRITE;
  assign head_register = head.table_number <= TABLE_TAG_MAP;
  assign head_wide     = head.table_number == TABLE_AP || head.table_number == TABLE_FINAL;
  assign head_upper    = head_write & head_wide & head.index[0];

  // Levels 6, 7 and 8 of the address trees live in register files
  assign head_level[0] = head.index[9:5] == 5'b00001;
  assign head_level[1] = head.index[9:6] == 4'b0001;
  assign head_level[2] = head.index[9:7] == 3'b001;
  assign head_rf       = (head.table_number == TABLE_SA_TREE || head.table_number == TABLE_DA_TREE) &&
                         (head_level != 3'b0);

  assign head_rf_target[2:0] = (head.table_number == TABLE_SA_TREE) ? head_level : 3'b0;
  assign head_rf_target[5:3] = (head.table_number == TABLE_DA_TREE) ? head_level : 3'b0;

  // Out-of-range indexes select no macro
  always_comb begin
    head_macro_target = 4'b0;
    case (head.table_number)
      TABLE_AP:    head_macro_target[0] = ~head.index[9];
      TABLE_PP:    head_macro_target[1] = head.index[9:8] == 2'b0;
      TABLE_FINAL: head_macro_target[{1'b1, head.index[9]}] = 1'b1;
      default:     head_macro_target = 4'b0;
    endcase
  end

  assign head_macro         = head_macro_target != 4'b0;
  assign head_macro_address = (head.table_number == TABLE_PP) ? head.index[7:0] : head.index[8:1];

  assign staging_match = staging_valid &&
                         staging_final == (head.table_number == TABLE_FINAL) &&
                         staging_word == head.index[9:1];

  assign pending_valid = pending_target != 4'b0;

  // ==========================================================================
  // Execution control
  // ==========================================================================

  exec_state_t state;
  exec_state_t state_next;
  logic [5:0]  rf_target;
  logic [3:0]  macro_target;
  logic [5:0]  rf_busy;
  logic [3:0]  macro_busy;
  logic        rf_issue;
  logic        macro_issue;
  logic        write_load;
  logic        staging_load;
  logic        staging_clear;
  logic        not_staged;
  logic [3:0]  pending_load;
  logic        rf_start;
  logic        macro_start;
  logic        data_return;
  logic        table_written;
  logic [3:0]  order_count;
  logic        order_hold;

  assign rf_busy    = {level8_busy, level7_busy, level6_busy, level8_busy, level7_busy, level6_busy};
  assign macro_busy = {final_busy, final_busy, pair_busy, pair_busy};

  assign src_level_request = (state == EXEC_RF_WAIT) ? rf_target[2:0] : 3'b0;
  assign dst_level_request = (state == EXEC_RF_WAIT) ? rf_target[5:3] : 3'b0;
  assign macro_request     = (state == EXEC_MACRO_WAIT) ? macro_target : 4'b0;

  assign rf_issue    = ({dst_level_request, src_level_request} & ~rf_busy) != 6'b0;
  assign macro_issue = (macro_request & ~macro_busy) != 4'b0;

  // Write order as lookups see it
  // A lookup reads its first table at lane edge 2 and its last at edge 16,
  // so a write reaches its table at least 14 edges after the lane's previous
  // write reached its own. Otherwise a lookup that read the earlier write's
  // table before that write could read the later write's table after it.
  // The count starts at the edge that writes a table and the next write
  // starts once it is zero, so it reaches its table 14 or more edges later.
  assign table_written = (write_select != 8'b0) || ((pending_target & ~macro_busy) != 4'b0);
  assign order_hold    = order_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      order_count <= 4'd0;
    end else if (table_written) begin
      order_count <= WRITE_ORDER_GAP;
    end else if (order_hold) begin
      order_count <= order_count - 4'd1;
    end
  end

  always_comb begin
    state_next    = state;
    exec_done     = 1'b0;
    write_load    = 1'b0;
    staging_load  = 1'b0;
    staging_clear = 1'b0;
    not_staged    = 1'b0;
    pending_load  = 4'b0;
    read_load     = 1'b0;
    rf_start      = 1'b0;
    macro_start   = 1'b0;
    data_return   = 1'b0;

    case (state)
      EXEC_IDLE: begin
        // Every command for this lane except an upper-half write waits for
        // the pending register, and a write also for the order count.
        if (head_active && (head_upper || (!pending_valid && !(head_write && order_hold)))) begin
          if (head_write) begin
            exec_done = 1'b1;
            if (head_upper) begin
              staging_load = 1'b1;
            end else if (head_register) begin
              write_load = 1'b1;
            end else if (head_macro && !head_wide) begin
              pending_load = head_macro_target;
            end else if (head_macro && staging_match) begin
              pending_load  = head_macro_target;
              staging_clear = 1'b1;
            end else if (head_macro) begin
              not_staged = 1'b1;
            end
          end else if (head_rf) begin
            rf_start   = 1'b1;
            state_next = EXEC_RF_WAIT;
          end else if (head_macro) begin
            macro_start = 1'b1;
            state_next  = EXEC_MACRO_WAIT;
          end else begin
            read_load  = 1'b1;
            state_next = EXEC_FLOP_RETURN;
          end
        end
      end

      EXEC_FLOP_RETURN: begin
        data_return = 1'b1;
        exec_done   = 1'b1;
        state_next  = EXEC_IDLE;
      end

      EXEC_RF_WAIT: begin
        if (rf_issue) begin
          state_next = EXEC_RF_CAPTURE;
        end
      end

      EXEC_RF_CAPTURE: begin
        state_next = EXEC_RF_RETURN;
      end

      EXEC_RF_RETURN: begin
        data_return = 1'b1;
        exec_done   = 1'b1;
        state_next  = EXEC_IDLE;
      end

      EXEC_MACRO_WAIT: begin
        if (macro_issue) begin
          state_next = EXEC_MACRO_CAPTURE;
        end
      end

      EXEC_MACRO_CAPTURE: begin
        state_next = EXEC_MACRO_RETURN;
      end

      EXEC_MACRO_RETURN: begin
        data_return = 1'b1;
        exec_done   = 1'b1;
        state_next  = EXEC_IDLE;
      end

      default: begin
        state_next = EXEC_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      state         <= EXEC_IDLE;
      rf_target     <= 6'b0;
      macro_target  <= 4'b0;
      write_select  <= 8'b0;
      staging_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (rf_start) begin
        rf_target <= head_rf_target;
      end
      if (macro_start) begin
        macro_target <= head_macro_target;
      end
      write_select <= write_load ? 8'(1 << head.table_number[2:0]) : 8'b0;
      if (staging_load) begin
        staging_valid <= 1'b1;
      end else if (staging_clear) begin
        staging_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write stage and staging register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_index <= head.index;
      write_data  <= head.data;
    end
    if (staging_load) begin
      staging_final <= head.table_number == TABLE_FINAL;
      staging_word  <= head.index[9:1];
      staging_data  <= head.data;
    end
  end

  // ==========================================================================
  // Pending macro write
  // ==========================================================================

  // No reset here, and the target bits clear only once the macro has taken
  // the word, so a posted write still reaches its macro during a reset.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (pending_load[macro]) begin
        pending_target[macro] <= 1'b1;
      end else if (!macro_busy[macro]) begin
        pending_target[macro] <= 1'b0;
      end
    end
    if (pending_load != 4'b0) begin
      pending_address <= head_macro_address;
      pending_word    <= head_wide ? {staging_data, head.data} : {64'b0, head.data};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Each side of the lane merges its own sources, so that only two words
  // cross the center, where the register files leave the least room for
  // east-west wiring. The picks are one-hot.
  logic [7:0]  flop_pick;
  logic [5:0]  rf_pick;
  logic        macro_return;
  logic [63:0] ap_half;
  logic [63:0] final0_half;
  logic [63:0] final1_half;
  logic [63:0] west_macro_word;
  logic [63:0] east_macro_word;
  logic [63:0] west_result;
  logic [63:0] east_result;
  logic [63:0] read_result;

  always_comb begin
    flop_pick = 8'b0;
    if (state == EXEC_FLOP_RETURN && head.table_number <= TABLE_TAG_MAP) begin
      flop_pick[head.table_number[2:0]] = 1'b1;
    end
  end

  assign rf_pick      = (state == EXEC_RF_RETURN) ? rf_target : 6'b0;
  assign macro_return = state == EXEC_MACRO_RETURN;

  // A 128-bit macro returns the half that index[0] names
  assign ap_half     = read_index_east[0] ? ap_read_data[127:64] : ap_read_data[63:0];
  assign final0_half = read_index_west[0] ? final0_read_data[127:64] : final0_read_data[63:0];
  assign final1_half = read_index_west[0] ? final1_read_data[127:64] : final1_read_data[63:0];

  // Macro read data is registered at each end of the lane before it
  // crosses to the ring buffer, because the final banks stand about 180 um
  // from the ring output and their read took most of the cycle alone.
  always_ff @(posedge clk) begin
    if (state == EXEC_MACRO_CAPTURE) begin
      west_macro_word <= ({64{macro_target[2]}} & final0_half) |
                         ({64{macro_target[3]}} & final1_half);
      east_macro_word <= ({64{macro_target[0]}} & ap_half) |
                         ({64{macro_target[1]}} & pp_read_data);
    end
  end

  // Source field, protocol map and final banks
  assign west_result = ({64{flop_pick[TABLE_SA_TREE[2:0]]}}   & {32'b0, src_node_word}) |
                       ({64{flop_pick[TABLE_SP_BOUND[2:0]]}}  & {48'b0, src_bound_word}) |
                       ({64{flop_pick[TABLE_SP_CLASS[2:0]]}}  & {60'b0, src_class_word}) |
                       ({64{flop_pick[TABLE_PROTO_MAP[2:0]]}} & proto_map_word) |
                       ({64{rf_pick[0]}}                      & {18'b0, src_level6_word}) |
                       ({64{rf_pick[1]}}                      & src_level7_word) |
                       ({64{rf_pick[2]}}                      & src_level8_word) |
                       ({64{macro_return}}                    & west_macro_word);

  // Destination field, tag map and crossproduct tables
  assign east_result = ({64{flop_pick[TABLE_DA_TREE[2:0]]}}   & {32'b0, dst_node_word}) |
                       ({64{flop_pick[TABLE_DP_BOUND[2:0]]}}  & {48'b0, dst_bound_word}) |
                       ({64{flop_pick[TABLE_DP_CLASS[2:0]]}}  & {60'b0, dst_class_word}) |
                       ({64{flop_pick[TABLE_TAG_MAP[2:0]]}}   & tag_map_word) |
                       ({64{rf_pick[3]}}                      & {18'b0, dst_level6_word}) |
                       ({64{rf_pick[4]}}                      & dst_level7_word) |
                       ({64{rf_pick[5]}}                      & dst_level8_word) |
                       ({64{macro_return}}                    & east_macro_word);

  assign read_result = west_result | east_result;

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end else if (!head_free) begin
      if (data_return) begin
        head.data <= read_result;
      end
      if (not_staged && head.status == STATUS_OK) begin
        head.status <= STATUS_NOT_STAGED;
      end
    end
    if (~head_free & in_fire) begin
      skid          <= incoming;
      skid_for_lane <= incoming_for_lane;
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  assign ring_out_valid    = head_valid & head_release;
  assign ring_out_op       = head.op;
  assign ring_out_bcast    = head.bcast;
  assign ring_out_hop      = head.hop;
  assign ring_out_table    = head.table_number;
  assign ring_out_index    = head.index;
  assign ring_out_tag      = head.tag;
  assign ring_out_status   = head.status;
  assign ring_out_data     = head.data;
  assign ring_out_reserved = head.reserved;

endmodule
