// ============================================================================
// pcl_lane_bench_pkg.sv : sources, monitor and runs of the lane testbench
// ============================================================================

`timescale 1ns/1ps

package pcl_lane_bench_pkg;

  import pcl_model_pkg::*;
  import pcl_order_pkg::*;

  // ==========================================================================
  // Bench types and constants
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  op;
    logic        bcast;
    logic [2:0]  hop;
    logic [3:0]  table_id;
    logic [9:0]  index;
    logic [15:0] tag;
    logic [2:0]  status;
    logic [63:0] data;
    logic [7:0]  reserved;
  } command_t;

  typedef struct packed {
    command_t command;
    int       id;
    int       pause;
  } offer_t;

  typedef struct packed {
    command_t command;
    int       id;
    logic     write;
  } output_t;

  typedef struct packed {
    longint   taken;
    pcl_key_t key;
    logic     exact;
  } lookup_t;

  localparam int LANE_LATENCY = pcl_pkg::LANE_LATENCY;

  // The lane's own two reset registers hold its ring buffer and lookup valid
  // bits in reset from edge R + 2 to edge E + 1, where R and E are the first
  // edges at which the lane samples rst_n low and high.
  localparam int LANE_RESET_DEPTH = 2;

  // Header edges of the write order lookups, from the edge at which the
  // first write enters the lane. Commands can arrive in consecutive cycles
  // here, so the span starts earlier than at the block's pins.
  localparam int ORDER_FIRST_OFFSET = -12;
  localparam int ORDER_LAST_OFFSET  = 16;

  // Header edges of the posted pair lookups, which see the macro write from
  // about a - 13 and the map write WRITE_SPACING edges later
  localparam int SPACING_FIRST_OFFSET = -16;
  localparam int SPACING_LAST_OFFSET  = 20;

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  localparam int HEADERS_OFF  = 0;
  localparam int HEADERS_LINE = 1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // ==========================================================================
  // Bench
  // ==========================================================================

  class pcl_lane_bench;

    // ------------------------------------------------------------------------
    // Pins, copied by the top module
    // ------------------------------------------------------------------------

    logic                                  rst_n          = 1'b0;
    logic [pcl_pkg::LANE_SCAN_CHAINS-1:0]  scan_in        = '0;
    logic                                  hdr_valid      = 1'b0;
    pcl_key_t                              hdr_key        = '0;
    logic                                  res_valid      = 1'b0;
    logic [11:0]                           res_rule       = '0;
    logic [3:0]                            res_action     = '0;
    logic                                  ring_in_valid  = 1'b0;
    logic                                  ring_in_ready  = 1'b0;
    command_t                              ring_in        = '0;
    logic                                  ring_out_valid = 1'b0;
    logic                                  ring_out_ready = 1'b1;
    command_t                              ring_out       = '0;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    event          edge_seen;
    real           period_ns = 0.833;
    longint        cycle     = 0;
    longint        watchdog  = 80000;
    bit            failed    = 0;
    bit            finished  = 0;
    string         test_name = "";
    int            seed      = 1;
    pcl_random     rng;
    pcl_lane_model model;

    function void fail(string reason);
      if (!failed && !finished) $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      failed = 1;
      $finish;
    endfunction

    task tick(int count = 1);
      repeat (count) @(edge_seen);
    endtask

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    bit        reset_drive  = 1'b0;
    int        header_mode  = HEADERS_OFF;
    int        header_phase = 0;
    bit        force_valid  = 0;
    bit        use_fixed    = 0;
    pcl_key_t  fixed_key    = '0;
    int        source_run   = 0;
    offer_t    offers [$];
    bit        offer_shown  = 0;
    int        next_id      = 0;
    int        ready_mode   = READY_ALWAYS;
    int        ready_rate   = 100;

    // ------------------------------------------------------------------------
    // Monitor state
    // ------------------------------------------------------------------------

    output_t     expected [$];
    lookup_t     lookups  [$];
    longint      taken_edge [int];
    bit          left       [int];
    int          writes_open    = 0;
    longint      last_write_out = 0;
    logic        last_out_valid = 1'b0;
    logic        last_out_ready = 1'b0;
    command_t    last_out       = '0;
    bit          result_shown   = 0;
    logic [15:0] shown_result   = '0;

    bit          powered       = 0;
    longint      reset_start   = 0;
    longint      reset_release = 0;
    int          low_count     = 0;

    // write order lookup
    bit          order_armed    = 0;
    longint      order_taken    = 0;
    int          order_offset   = 0;
    order_case_t order_expected = '0;
    int          order_state    = 0;
    longint      order_seen [2];
    int          order_gap  [longint];

    // pin edges around the last reset, counted from R and from E
    int          entry_ready_low   = -1;
    int          entry_result_last = -1;
    int          entry_output_last = -1;
    int          exit_ready_high   = -1;
    int          exit_result_first = -1;
    int          exit_output_first = -1;

    // statistics
    longint      results_seen  = 0;
    longint      results_exact = 0;
    longint      commands_in   = 0;
    longint      commands_out  = 0;

    // class alphabets of the run
    logic [5:0]  sa_classes [$];
    logic [5:0]  da_classes [$];
    logic [3:0]  sp_classes [$];
    logic [3:0]  dp_classes [$];
    logic [7:0]  ap_codes   [$];

    function new(real period);
      period_ns = period;
      rng       = new(64'd1);
      model     = new();
      foreach (order_seen[state]) order_seen[state] = 0;
    endfunction

    // ========================================================================
    // Sources
    // ========================================================================

    function logic [31:0] biased_address(int field);
      logic [31:0] boundary;
      boundary = model.tree[field * 256 + rng.between(1, 255)][31:0];
      case (rng.below(8))
        0, 1, 2: return boundary;
        3, 4:    return boundary - 32'd1;
        5:       return boundary + 32'd1;
        default: return 32'(rng.next());
      endcase
    endfunction

    function logic [15:0] biased_port(int field);
      logic [15:0] boundary;
      boundary = model.bound[field * 64 + rng.below(PORT_BOUNDARIES)];
      case (rng.below(8))
        0, 1, 2: return boundary;
        3, 4:    return boundary - 16'd1;
        5:       return boundary + 16'd1;
        default: return 16'(rng.next());
      endcase
    endfunction

    function pcl_key_t random_key();
      pcl_key_t key;
      key.src_addr = biased_address(0);
      key.dst_addr = biased_address(1);
      key.src_port = biased_port(0);
      key.dst_port = biased_port(1);
      key.proto    = 8'(rng.next());
      key.tag      = 8'(rng.next());
      return key;
    endfunction

    function void drive_header(longint sample_edge);
      bit valid;
      valid = header_mode == HEADERS_LINE && ((sample_edge + longint'(header_phase)) % IDLE_WINDOW) != 0;
      if (force_valid) valid = 1;
      force_valid = 0;
      if (source_run >= IDLE_WINDOW - 1) valid = 0;
      source_run = valid ? source_run + 1 : 0;
      hdr_valid  = valid;
      if (valid) hdr_key = use_fixed ? fixed_key : random_key();
      else       hdr_key = pcl_key_t'({rng.next(), rng.next()});
    endfunction

    function void drive_ring_in();
      if (offers.size() > 0 && (offer_shown || offers[0].pause == 0)) begin
        ring_in_valid = 1'b1;
        ring_in       = offers[0].command;
        offer_shown   = 1;
      end else begin
        if (offers.size() > 0) offers[0].pause = offers[0].pause - 1;
        ring_in_valid = 1'b0;
        ring_in       = command_t'({rng.next(), rng.next()});
      end
    endfunction

    function void drive();
      rst_n   = reset_drive;
      scan_in = 24'(rng.next());
      drive_header(cycle + 1);
      drive_ring_in();
      ring_out_ready = ready_mode == READY_RANDOM ? rng.chance(ready_rate) : 1'b1;
    endfunction

    // ========================================================================
    // Reset windows
    // ========================================================================

    // ring buffer and lookups held in reset
    function bit lane_held();
      if (low_count > 0) return cycle >= reset_start + LANE_RESET_DEPTH;
      return reset_release > 0 && cycle <= reset_release + LANE_RESET_DEPTH - 1;
    endfunction

    // ring_in_ready low, one edge past the buffer's reset
    function bit ready_held();
      return lane_held() || (low_count == 0 && reset_release > 0 && cycle == reset_release + LANE_RESET_DEPTH);
    endfunction

    // Outputs fall the edge after the buffer clears, and none can leave
    // before a command has entered after the release.
    function bit output_held();
      if (low_count > 0) return cycle > reset_start + LANE_RESET_DEPTH;
      return reset_release > 0 && cycle <= reset_release + LANE_RESET_DEPTH + 1;
    endfunction

    function bit headers_taken();
      return low_count == 0 && (reset_release == 0 || cycle >= reset_release + LANE_RESET_DEPTH);
    endfunction

    function string edge_name();
      if (low_count > 0) return $sformatf("R+%0d", cycle - reset_start);
      return $sformatf("E+%0d", cycle - reset_release);
    endfunction

    function void update_phase();
      if (rst_n === 1'b0) begin
        if (low_count == 0) reset_start = cycle;
        low_count++;
      end else if (low_count > 0) begin
        if (low_count < RESET_MINIMUM) fail("bench: reset shorter than the minimum");
        reset_release = cycle;
        low_count     = 0;
      end
    endfunction

    // Commands and lookups in the lane are lost at the edge that clears it.
    function void flush_for_reset();
      powered = 1;
      expected.delete();
      writes_open  = 0;
      order_armed  = 0;
      result_shown = 0;
      while (lookups.size() > 0 && lookups[lookups.size() - 1].taken + LANE_LATENCY > cycle)
        void'(lookups.pop_back());
    endfunction

    function void watch_reset_pins();
      int step;
      if (rst_n === 1'b0) begin
        if (low_count == 1) begin
          entry_ready_low   = -1;
          entry_result_last = -1;
          entry_output_last = -1;
          exit_ready_high   = -1;
          exit_result_first = -1;
          exit_output_first = -1;
        end
        step = int'(cycle - reset_start);
        if (entry_ready_low < 0 && ring_in_ready === 1'b0) entry_ready_low = step;
        if (res_valid !== 1'b0) entry_result_last = step;
        if (ring_out_valid !== 1'b0) entry_output_last = step;
      end else if (reset_release > 0 && cycle - reset_release < 4 * LANE_LATENCY) begin
        step = int'(cycle - reset_release);
        if (exit_ready_high < 0 && ring_in_ready === 1'b1) exit_ready_high = step;
        if (exit_result_first < 0 && res_valid !== 1'b0) exit_result_first = step;
        if (exit_output_first < 0 && ring_out_valid !== 1'b0) exit_output_first = step;
      end
    endfunction

    // ========================================================================
    // Lookup checking
    // ========================================================================

    function void check_order(logic [15:0] result);
      string offset_name;
      offset_name = $sformatf("a%s%0d", order_offset < 0 ? "-" : "+", order_offset < 0 ? -order_offset : order_offset);
      order_armed = 0;
      if (result == order_expected.result[STATE_SECOND])
        fail($sformatf("lookup at edge %s (%0d) of the pair %s saw the second write without the first (%h)",
                       offset_name, order_taken, pair_name(order_expected.pair), result));
      for (int state = STATE_OLD; state <= STATE_BOTH; state++) begin
        if (result == order_expected.result[state]) begin
          order_seen[state != STATE_OLD]++;
          order_state = state;
          return;
        end
      end
      fail($sformatf("lookup at edge %s (%0d) of the pair %s: %h is no table state (old %h, first %h, both %h)",
                     offset_name, order_taken, pair_name(order_expected.pair), result,
                     order_expected.result[STATE_OLD], order_expected.result[STATE_FIRST],
                     order_expected.result[STATE_BOTH]));
    endfunction

    function void check_results();
      bit          due;
      logic [15:0] result;
      pcl_trace_t  trace;
      due    = lookups.size() > 0 && lookups[0].taken + LANE_LATENCY == cycle;
      result = {res_action, res_rule};
      if (lookups.size() > 0 && lookups[0].taken + LANE_LATENCY < cycle) fail("bench: lookup queue out of step");
      if (!powered) return;

      // result data hold between results
      if (result_shown && res_valid !== 1'b1 && result !== shown_result)
        fail($sformatf("res_rule %03h res_action %0h changed with res_valid %b", res_rule, res_action, res_valid));
      if (!due && res_valid !== 1'b0)
        fail($sformatf("res_valid is %b with no result due (%s)", res_valid, edge_name()));
      if (!due) return;
      if (res_valid !== 1'b1)
        fail($sformatf("result of the header taken at edge %0d missing (res_valid %b, %s)",
                       lookups[0].taken, res_valid, edge_name()));

      if (order_armed && lookups[0].taken == order_taken) begin
        check_order(result);
      end else if (lookups[0].exact) begin
        trace = model.lookup(lookups[0].key);
        if (!trace.complete)
          fail($sformatf("bench: lookup of edge %0d reads an uninitialised entry", lookups[0].taken));
        if (result !== {trace.action, trace.rule})
          fail($sformatf("lookup taken at edge %0d key %h: result %h, model %h",
                         lookups[0].taken, lookups[0].key, result, {trace.action, trace.rule}));
        results_exact++;
      end
      result_shown = 1;
      shown_result = result;
      results_seen++;
      void'(lookups.pop_front());
    endfunction

    function void take_header();
      lookup_t item;
      if (hdr_valid !== 1'b1 || !headers_taken()) return;
      item.taken = cycle;
      item.key   = hdr_key;
      item.exact = writes_open == 0 && cycle >= last_write_out + POSTED_WAIT;
      lookups.push_back(item);
    endfunction

    // ========================================================================
    // Ring checking
    // ========================================================================

    // The lane executes a write or read whose hop is zero, or a broadcast,
    // and passes every command on with the hop decremented.
    function void accept(offer_t offer);
      output_t    item;
      command_t   command;
      pcl_write_t written;
      bit         for_lane;
      command          = offer.command;
      item.command     = command;
      item.command.hop = command.hop - 3'd1;
      item.id          = offer.id;
      item.write       = 0;
      for_lane         = (command.op == OP_WRITE || command.op == OP_READ) && (command.bcast || command.hop == 3'd0);
      if (for_lane && command.op == OP_WRITE) begin
        written = model.write_index(int'(command.table_id), int'(command.index), command.data);
        if (written.status == STATUS_NOT_STAGED && command.status == 3'(STATUS_OK))
          item.command.status = 3'(STATUS_NOT_STAGED);
        item.write = 1;
        writes_open++;
        foreach (lookups[i]) lookups[i].exact = 0;
      end else if (for_lane) begin
        if (!model.read_defined(int'(command.table_id), int'(command.index)))
          fail($sformatf("bench: read of uninitialised table %0d index %0d", command.table_id, command.index));
        item.command.data = model.read_index(int'(command.table_id), int'(command.index));
      end
      taken_edge[offer.id] = cycle;
      expected.push_back(item);
      commands_in++;
    endfunction

    function void check_ring_in();
      offer_t offer;
      if (powered && ready_held() && ring_in_ready !== 1'b0)
        fail($sformatf("%0s at %s, where the ring buffer is held in reset",
                       ring_in_valid === 1'b1 ? "command transferred" : $sformatf("ring_in_ready is %b", ring_in_ready),
                       edge_name()));
      if (powered && low_count == 0 && cycle == reset_release + LANE_RESET_DEPTH + 1 && ring_in_ready !== 1'b1)
        fail($sformatf("ring_in_ready is %b at E+3", ring_in_ready));
      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        if (offers.size() == 0) fail("bench: command taken with nothing to send");
        offer       = offers.pop_front();
        offer_shown = 0;
        if (powered) accept(offer);
      end
    endfunction

    function void check_ring_out();
      output_t item;
      if (powered) begin
        if (output_held() && ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b at %s, with the lane in reset", ring_out_valid, edge_name()));
        if (!output_held() && last_out_valid === 1'b1 && last_out_ready === 1'b0 &&
            (ring_out_valid !== 1'b1 || ring_out !== last_out))
          fail("ring_out changed while ring_out_ready was low");
        if (ring_out_valid !== 1'b0 && expected.size() == 0)
          fail($sformatf("ring_out_valid is %b with no command due", ring_out_valid));
        if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
          item = expected.pop_front();
          if (ring_out !== item.command)
            fail($sformatf("command %0d left as %h, expected %h", item.id, ring_out, item.command));
          left[item.id] = 1;
          if (item.write) begin
            writes_open--;
            last_write_out = cycle;
          end
          commands_out++;
        end
      end
      last_out_valid = ring_out_valid;
      last_out_ready = ring_out_ready;
      last_out       = ring_out;
    endfunction

    function void monitor_edge();
      cycle++;
      if (!failed && !finished) begin
        update_phase();
        watch_reset_pins();
        check_results();
        take_header();
        check_ring_out();
        check_ring_in();
        if (low_count > 0 && cycle == reset_start + LANE_RESET_DEPTH) flush_for_reset();
        if (cycle > watchdog) fail($sformatf("watchdog: test %s still running", test_name));
      end
    endfunction

    // ========================================================================
    // Command helpers
    // ========================================================================

    function int offer(command_t command, int pause);
      offer_t item;
      item.command = command;
      item.id      = next_id++;
      item.pause   = pause;
      offers.push_back(item);
      return item.id;
    endfunction

    function command_t command_for(logic [1:0] op, bit broadcast, int table_id, int index, logic [63:0] data);
      command_t command;
      command.op       = op;
      command.bcast    = broadcast;
      command.hop      = broadcast ? 3'(rng.next()) : 3'd0;
      command.table_id = 4'(table_id);
      command.index    = 10'(index);
      command.tag      = 16'(rng.next());
      command.status   = 3'(STATUS_OK);
      command.data     = data;
      command.reserved = 8'(rng.next());
      return command;
    endfunction

    function int offer_write(int table_id, int index, logic [63:0] data, bit broadcast = 0, int pause = 0);
      return offer(command_for(OP_WRITE, broadcast, table_id, index, data), pause);
    endfunction

    function int offer_read(int table_id, int index, int pause = 0);
      return offer(command_for(OP_READ, 0, table_id, index, rng.next()), pause);
    endfunction

    // A command for another lane, or one that no lane executes
    function int offer_passing(int pause = 0);
      command_t command;
      command        = command_t'({rng.next(), rng.next()});
      command.bcast  = 1'b0;
      if (command.op == OP_WRITE || command.op == OP_READ) command.hop = 3'(rng.between(1, 7));
      return offer(command, pause);
    endfunction

    function int write_entry(int table_id, int entry, logic [127:0] value, bit broadcast = 0);
      if (wide_table(table_id)) begin
        void'(offer_write(table_id, 2 * entry + 1, value[127:64], broadcast));
        return offer_write(table_id, 2 * entry, value[63:0], broadcast);
      end
      return offer_write(table_id, entry, value[63:0], broadcast);
    endfunction

    function bit quiet();
      return offers.size() == 0 && expected.size() == 0;
    endfunction

    task wait_quiet(int limit = 3000);
      longint start;
      start = cycle;
      while (!quiet()) begin
        if (cycle - start > limit) fail($sformatf("ring traffic did not drain (%0d commands due)", expected.size()));
        tick();
      end
    endtask

    // every write out of the lane and past the longest posted wait
    task wait_settled(int limit = 3000);
      longint start;
      start = cycle;
      wait_quiet(limit);
      while (cycle < last_write_out + POSTED_WAIT) begin
        if (cycle - start > limit) fail("table writes did not settle");
        tick();
      end
    endtask

    // ========================================================================
    // Table contents
    // ========================================================================

    function void pick_alphabets();
      logic [7:0] code;
      logic [1:0] group;
      while (sa_classes.size() < 8) begin
        code = 8'(rng.below(64));
        if (!(code[5:0] inside {sa_classes})) sa_classes.push_back(code[5:0]);
      end
      group = 2'(rng.below(4));
      while (da_classes.size() < 8) begin
        code = 8'(rng.below(16));
        if (!({group, code[3:0]} inside {da_classes})) da_classes.push_back({group, code[3:0]});
      end
      while (sp_classes.size() < 4) begin
        code = 8'(rng.below(16));
        if (!(code[3:0] inside {sp_classes})) sp_classes.push_back(code[3:0]);
      end
      while (dp_classes.size() < 4) begin
        code = 8'(rng.below(16));
        if (!(code[3:0] inside {dp_classes})) dp_classes.push_back(code[3:0]);
      end
      while (ap_codes.size() < 8) begin
        code    = 8'(rng.next());
        code[7] = ap_codes.size() >= 4;
        if (!(code inside {ap_codes})) ap_codes.push_back(code);
      end
    endfunction

    function logic [127:0] ap_value();
      logic [127:0] value;
      for (int slot = 0; slot < 16; slot++) value[8 * slot +: 8] = ap_codes[rng.below(ap_codes.size())];
      return value;
    endfunction

    function logic [63:0] tree_word(int field, int node, logic [31:0] boundary);
      logic [63:0] word;
      word       = rng.next();
      word[31:0] = boundary;
      if (node >= 128) begin
        word[37:32] = field == 0 ? sa_classes[rng.below(8)] : da_classes[rng.below(8)];
        word[43:38] = field == 0 ? sa_classes[rng.below(8)] : da_classes[rng.below(8)];
      end
      return word;
    endfunction

    function logic [63:0] class_word(int field);
      return {rng.next()[63:4], field == 0 ? sp_classes[rng.below(4)] : dp_classes[rng.below(4)]};
    endfunction

    // Every entry that a lookup can reach, in sorted order per field
    task init_tables();
      logic [31:0] values [$];
      int          level;
      int          position;
      pick_alphabets();
      foreach (ap_codes[code])
        for (int half = 0; half < 2; half++)
          void'(write_entry(FINAL, int'({ap_codes[code], 1'(half)}), rng.wide()));
      foreach (sp_classes[source])
        foreach (dp_classes[destination])
          void'(write_entry(PP, int'({sp_classes[source], dp_classes[destination]}), rng.wide()));
      foreach (sa_classes[source])
        void'(write_entry(AP, int'({sa_classes[source], da_classes[0][5:4]}), ap_value()));
      for (int word = 0; word < 16; word++) void'(write_entry(PROTO_MAP + word / 8, word % 8, rng.wide()));
      for (int field = 0; field < 2; field++) begin
        values.delete();
        for (int i = 0; i < PORT_BOUNDARIES; i++) values.push_back(32'(rng.next()) >> 16);
        values.sort();
        for (int i = 0; i < PORT_BOUNDARIES; i++) void'(write_entry(SP_BOUND + field, i, {rng.wide()[127:16], values[i][15:0]}));
        for (int i = 0; i <= PORT_BOUNDARIES; i++) void'(write_entry(SP_CLASS + field, i, {64'b0, class_word(field)}));
      end
      for (int field = 0; field < 2; field++) begin
        values.delete();
        for (int i = 0; i < 255; i++) values.push_back(32'(rng.next()));
        values.sort();
        for (int node = 1; node < 256; node++) begin
          level    = tree_level(node);
          position = ((2 * (node - (1 << (level - 1))) + 1) << (8 - level)) - 1;
          void'(write_entry(SA_TREE + field, node, {64'b0, tree_word(field, node, values[position])}));
        end
      end
      wait_settled(int'(offers.size()) * WRITE_SPACING + 3000);
    endtask

    // A write that keeps every lookup inside the initialised entries
    function logic [127:0] traffic_value(int table_id, int entry);
      case (table_id)
        SA_TREE, DA_TREE:   return {64'b0, tree_word(table_id - SA_TREE, entry, 32'(rng.next()))};
        SP_CLASS, DP_CLASS: return {64'b0, class_word(table_id - SP_CLASS)};
        AP:                 return ap_value();
        default:            return rng.wide();
      endcase
    endfunction

    function int traffic_entry(int table_id);
      case (table_id)
        SA_TREE, DA_TREE:   return rng.between(1, 255);
        SP_BOUND, DP_BOUND: return rng.below(PORT_BOUNDARIES);
        SP_CLASS, DP_CLASS: return rng.below(PORT_BOUNDARIES + 1);
        PROTO_MAP, TAG_MAP: return rng.below(8);
        AP:                 return int'({sa_classes[rng.below(8)], da_classes[0][5:4]});
        PP:                 return int'({sp_classes[rng.below(4)], dp_classes[rng.below(4)]});
        default:            return int'({ap_codes[rng.below(8)], 1'(rng.next())});
      endcase
    endfunction

    // ========================================================================
    // Run helpers
    // ========================================================================

    task power_up();
      reset_drive = 1'b0;
      tick(rng.between(RESET_MINIMUM + 2, RESET_MINIMUM + 6));
      reset_drive = 1'b1;
      tick(LANE_RESET_DEPTH + 2);
    endtask

    task lookups_on_settled(int cycles);
      wait_settled();
      header_mode  = HEADERS_LINE;
      header_phase = rng.below(IDLE_WINDOW);
      use_fixed    = 0;
      tick(cycles);
      header_mode = HEADERS_OFF;
      tick(LANE_LATENCY + 2);
    endtask

    // Random commands of every kind, some of them in consecutive cycles, with
    // back-pressure on ring_out and headers running.
    task traffic(int cycles);
      int table_id;
      int entry;
      header_mode  = HEADERS_LINE;
      header_phase = rng.below(IDLE_WINDOW);
      ready_mode   = READY_RANDOM;
      ready_rate   = 70;
      repeat (cycles) begin
        if (offers.size() < 4 && rng.chance(50)) begin
          table_id = rng.below(TABLES);
          entry    = traffic_entry(table_id);
          case (rng.below(6))
            0:       void'(offer_passing(rng.below(2)));
            1, 2:    void'(offer_read(table_id, wide_table(table_id) ? 2 * entry + rng.below(2) : entry, rng.below(2)));
            3:       if (wide_table(table_id)) void'(offer_write(table_id, 2 * entry + rng.below(2), rng.next(), rng.chance(20)));
            default: void'(write_entry(table_id, entry, traffic_value(table_id, entry), rng.chance(20)));
          endcase
        end
        tick();
      end
      header_mode = HEADERS_OFF;
      ready_mode  = READY_ALWAYS;
      wait_quiet();
      tick(LANE_LATENCY + 2);
    endtask

    task finish_run();
      header_mode = HEADERS_OFF;
      ready_mode  = READY_ALWAYS;
      wait_quiet();
      tick(LANE_LATENCY + 4);
      if (lookups.size() > 0) fail("results still due at the end");
      if (failed) return;
      $display("INFO lookups checked %0d, %0d of them against the settled tables", results_seen, results_exact);
      $display("INFO commands in %0d, out %0d", commands_in, commands_out);
      $display("FIGURE cycles %0d", cycle);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    // ========================================================================
    // Run 1: write order at the lane's pins
    // ========================================================================

    // One pair with its commands spacing cycles apart, the first write taken
    // at edge a, and one lookup of the pair's key at edge a + offset.
    task order_round(int pair, int offset, int spacing);
      order_case_t order;
      pcl_key_t    key;
      bit          found;
      bit          broadcast;
      longint      first_edge;
      longint      last_edge;
      int          first_id;
      int          second_id;
      wait_settled();
      found = 0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        key   = random_key();
        found = build_order_case(model, rng, pair, key, order);
      end
      if (!found) fail($sformatf("bench: no key for the pair %s", pair_name(pair)));
      broadcast = rng.chance(25);
      fixed_key = key;
      use_fixed = 1;

      first_edge = cycle + 1 - (offset < ORDER_FIRST_OFFSET ? offset : ORDER_FIRST_OFFSET);
      last_edge  = first_edge + (offset > ORDER_LAST_OFFSET ? offset : ORDER_LAST_OFFSET) + LANE_LATENCY;
      for (longint next = cycle + 1; next <= last_edge; next++) begin
        if (next == first_edge + offset) begin
          force_valid    = 1;
          order_armed    = 1;
          order_taken    = next;
          order_offset   = offset;
          order_expected = order;
        end
        if (next == first_edge - int'(wide_table(order.first_table))) begin
          first_id = write_entry(order.first_table, order.first_entry, order.first_value, broadcast);
          if (wide_table(order.second_table)) begin
            void'(offer_write(order.second_table, 2 * order.second_entry + 1, order.second_value[127:64],
                              broadcast, spacing - 1));
            second_id = offer_write(order.second_table, 2 * order.second_entry, order.second_value[63:0],
                                    broadcast, spacing - 1);
          end else begin
            second_id = offer_write(order.second_table, order.second_entry, order.second_value[63:0],
                                    broadcast, spacing - 1);
          end
        end
        tick();
      end

      if (taken_edge[first_id] != first_edge)
        fail($sformatf("bench: first write taken at edge %0d, offered from %0d", taken_edge[first_id], first_edge));
      order_gap[taken_edge[second_id] - first_edge]++;
      if (order_armed) fail("bench: write order lookup not checked");
      use_fixed = 0;
      wait_quiet();
    endtask

    // Lookups at every offset of the sweep show the edges at which the
    // macro write and the map write reached their tables, which must lie
    // WRITE_SPACING or more edges apart. A lookup that has seen a write is
    // followed by lookups that see it too.
    task spacing_sweep(int pair);
      int first_seen;
      int second_seen;
      int first_write;
      int second_write;
      first_seen  = SPACING_LAST_OFFSET + 1;
      second_seen = SPACING_LAST_OFFSET + 1;
      for (int offset = SPACING_FIRST_OFFSET; offset <= SPACING_LAST_OFFSET; offset++) begin
        order_round(pair, offset, 1);
        if (order_state != STATE_OLD && first_seen > offset) first_seen = offset;
        if (order_state == STATE_BOTH && second_seen > offset) second_seen = offset;
        if ((first_seen < offset && order_state == STATE_OLD) || (second_seen < offset && order_state != STATE_BOTH))
          fail($sformatf("lookup at a%0d of the pair %s missed a write that the lookup at an earlier edge saw",
                         offset, pair_name(pair)));
      end
      if (first_seen == SPACING_FIRST_OFFSET || second_seen > SPACING_LAST_OFFSET)
        fail($sformatf("bench: the sweep of the pair %s does not span both writes", pair_name(pair)));
      first_write  = first_seen + read_edge(order_expected.first_table) - 1;
      second_write = second_seen + read_edge(order_expected.second_table) - 1;
      $display("INFO %s: the writes reached their tables at a%0s%0d and a+%0d, %0d edges apart",
               pair_name(pair), first_write < 0 ? "" : "+", first_write, second_write, second_write - first_write);
      if (second_write - first_write < WRITE_SPACING)
        fail($sformatf("the pair %s reached its tables %0d edges apart, fewer than %0d",
                       pair_name(pair), second_write - first_write, WRITE_SPACING));
    endtask

    task run_order();
      init_tables();
      for (int offset = ORDER_FIRST_OFFSET; offset <= ORDER_LAST_OFFSET; offset++)
        for (int pair = 0; pair < PAIRS; pair++)
          order_round(pair, offset, 1);
      for (int pair = PAIRS; pair < PAIR_KINDS; pair++) spacing_sweep(pair);
      $display("INFO write pair lookups: %0d on the old tables, %0d on a newer state", order_seen[0], order_seen[1]);
      foreach (order_gap[gap]) $display("INFO write pairs whose last command entered %0d edges after the first: %0d", gap, order_gap[gap]);
      traffic(1500);
      lookups_on_settled(300);
    endtask

    // ========================================================================
    // Run 2: reset entry and exit at the lane's pins
    // ========================================================================

    function string step_name(int step, string from);
      if (step < 0) return "never";
      return $sformatf("%s+%0d", from, step);
    endfunction

    // A command is offered in every cycle from just before R to R + 5, with
    // headers at line rate. Without hold the commands pass to other lanes at
    // one a cycle, so the buffer has room; with hold one waits at ring_out.
    task reset_round(int length, bit hold);
      int     id;
      longint start;
      wait_settled();
      header_mode  = HEADERS_LINE;
      header_phase = rng.below(IDLE_WINDOW);
      use_fixed    = 0;
      tick(LANE_LATENCY + 2);
      if (hold) begin
        ready_mode = READY_RANDOM;
        ready_rate = 0;
        void'(offer_passing());
        start = cycle;
        while (ring_out_valid !== 1'b1) begin
          if (cycle - start > 100) fail("bench: no command waiting before the reset");
          tick();
        end
      end
      for (int count = 0; count < 16; count++) void'(offer_passing());
      tick(rng.between(1, 3));

      // edges R to R + 5 with a command offered
      reset_drive = 1'b0;
      tick(1);
      start = cycle;
      tick(5);
      if (offers.size() == 0) fail("bench: no command left to offer at R + 5");
      offers.delete();
      offer_shown = 0;
      tick(length - 6);
      reset_drive = 1'b1;
      ready_mode  = READY_ALWAYS;
      tick(1);

      // commands offered from E + 1, taken from E + 3
      void'(offer_passing());
      id = offer_read(PROTO_MAP, rng.below(8));
      wait_quiet();
      while (exit_result_first < 0 && cycle - reset_release < 4 * LANE_LATENCY) tick();
      $display("INFO lane reset of %0d edges at R = %0d, command %0s: ring_in_ready low from %0s, res_valid last high at %0s, ring_out_valid last high at %0s",
               length, start, hold ? "held" : "free", step_name(entry_ready_low, "R"),
               step_name(entry_result_last, "R"), step_name(entry_output_last, "R"));
      $display("INFO lane release at E = %0d: ring_in_ready high from %0s, res_valid first high at %0s, ring_out_valid first high at %0s",
               reset_release, step_name(exit_ready_high, "E"), step_name(exit_result_first, "E"),
               step_name(exit_output_first, "E"));
      if (!hold && entry_ready_low != LANE_RESET_DEPTH)
        fail($sformatf("ring_in_ready fell at R+%0d with room in the ring buffer", entry_ready_low));
      if (entry_result_last != LANE_RESET_DEPTH || entry_output_last != LANE_RESET_DEPTH)
        fail("results or commands stopped before the lane's reset");
      if (taken_edge[id] < reset_release + LANE_RESET_DEPTH + 1) fail("bench: command after the release taken early");
      header_mode = HEADERS_OFF;
      tick(LANE_LATENCY + 2);
    endtask

    task run_reset();
      init_tables();
      reset_round(RESET_MINIMUM, 0);
      reset_round(RESET_MINIMUM + 3, 1);
      reset_round(RESET_MINIMUM + 1, 0);
      traffic(600);
      lookups_on_settled(200);
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      rng = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
      power_up();
      case (test_name)
        "order": run_order();
        "reset": run_reset();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
