// ============================================================================
// pcl_bench_pkg.sv : sources, monitor and runs of the top-level bench
// ============================================================================

`timescale 1ns/1ps

package pcl_bench_pkg;

  import pcl_model_pkg::*;
  import pcl_order_pkg::*;

  // ==========================================================================
  // Bench types and constants
  // ==========================================================================

  typedef struct packed {
    longint   taken;
    pcl_key_t key;
  } lookup_t;

  typedef struct packed {
    int           id;
    int           table_id;
    int           entry;
    logic [127:0] old_value;
    logic         old_set;
    logic [127:0] new_value;
    longint       taken;
    longint       visible;
    int           stage_low;
    int           stage_high;
  } record_t;

  typedef struct packed {
    int          id;
    logic [63:0] header;
    logic [63:0] data;
    logic        resolve;
    int          lane;
    int          table_id;
    int          index;
    logic [7:0]  record_lanes;
    longint      taken;
  } response_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    int          id;
    int          pause;
  } beat_t;

  typedef struct packed {
    logic [7:0] lanes;
    int         stage_low;
  } sent_write_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int PHASE_POWER = 0;
  localparam int PHASE_RUN   = 1;
  localparam int PHASE_ENTER = 2;
  localparam int PHASE_HELD  = 3;

  localparam int HEADERS_OFF    = 0;
  localparam int HEADERS_LINE   = 1;
  localparam int HEADERS_RANDOM = 2;

  localparam int KEYS_RANDOM = 0;
  localparam int KEYS_FIXED  = 1;
  localparam int KEYS_LIST   = 2;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HEADER  = 3;

  // The cfg_in buffer takes its reset one register before the decoder, so it
  // is held in reset from edge R + D - 1 to edge E + D - 2.
  localparam int CFG_IN_RESET = RESET_DEPTH - 1;

  // Header edges of the write order lookups, from the first write's last
  // beat. They span the edges at which a lookup could see a pair out of
  // order in any lane, broadcast pairs included.
  localparam int ORDER_FIRST_OFFSET = -8;
  localparam int ORDER_LAST_OFFSET  = 16;

  // ==========================================================================
  // Bench
  // ==========================================================================

  // The bench is a class so that Verilator builds its methods as functions.
  // Module tasks would be inlined into the test process, many times over.
  class pcl_bench;

    // ------------------------------------------------------------------------
    // Pins, copied by the top module
    // ------------------------------------------------------------------------

    logic                   rst_n         = 1'b0;
    logic [LANES-1:0]       hdr_valid     = '0;
    logic [LANES*32-1:0]    hdr_src_addr  = '0;
    logic [LANES*32-1:0]    hdr_dst_addr  = '0;
    logic [LANES*16-1:0]    hdr_src_port  = '0;
    logic [LANES*16-1:0]    hdr_dst_port  = '0;
    logic [LANES*8-1:0]     hdr_proto     = '0;
    logic [LANES*8-1:0]     hdr_tag       = '0;
    logic [LANES-1:0]       res_valid     = '0;
    logic [LANES*12-1:0]    res_rule      = '0;
    logic [LANES*4-1:0]     res_action    = '0;
    logic [PBUS_WIDTH-1:0]  pbus_in       = '0;
    logic [PBUS_WIDTH-1:0]  pbus_out      = '0;
    logic                   cfg_in_valid  = 1'b0;
    logic                   cfg_in_ready  = 1'b0;
    logic [63:0]            cfg_in_data   = '0;
    logic                   cfg_in_last   = 1'b0;
    logic                   cfg_out_valid = 1'b0;
    logic                   cfg_out_ready = 1'b1;
    logic [63:0]            cfg_out_data  = '0;
    logic                   cfg_out_last  = 1'b0;
    logic                   scan_en       = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in       = '0;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    event   edge_seen;
    real    period_ns = 0.833;
    longint cycle     = 0;
    longint watchdog  = 60000;
    bit     failed    = 0;
    bit     finished  = 0;
    string  test_name = "";
    int     seed      = 1;

    pcl_random     rng;
    pcl_lane_model model [LANES];

    function void fail(string reason);
      if (!failed && !finished) $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      failed = 1;
      $finish;
    endfunction

    task tick(int count = 1);
      repeat (count) @(edge_seen);
    endtask

    // ========================================================================
    // Source and sink state
    // ========================================================================

    // reset
    bit       reset_drive = 1'b0;

    // headers
    int       header_mode   [LANES];
    int       header_phase  [LANES];
    int       header_rate   [LANES];
    bit       force_valid   [LANES];
    int       key_mode      [LANES];
    int       key_list_rate [LANES];
    pcl_key_t fixed_key     [LANES];
    pcl_key_t key_list      [LANES][$];
    int       source_run    [LANES];
    longint   last_idle     [LANES];

    // configuration packets
    beat_t    beats [$];
    bit       beat_shown  = 0;
    int       cfg_gap     = 0;
    int       next_id     = 0;
    longint   table_writes = 0;

    // response sink
    int       ready_mode      = READY_ALWAYS;
    int       ready_rate      = 100;
    int       stretch_left    = 0;
    bit       stretch_level   = 1'b1;
    int       stretch_low_max = 200;

    // ========================================================================
    // Monitor state
    // ========================================================================

    lookup_t     lookups          [LANES][$];
    record_t     records          [LANES][$];
    record_t     uncertain        [LANES];
    bit          uncertain_valid  [LANES];
    logic [1:0]  uncertain_halves [LANES];
    response_t   responses        [$];
    bit          response_half    = 0;
    logic [63:0] packet_beats     [$];
    int          packet_id        = 0;
    sent_write_t sent_writes      [int];
    bit          single_inflight  = 0;

    // write order lookups
    bit          order_armed      [LANES];
    longint      order_taken      [LANES];
    int          order_offset     [LANES];
    order_case_t order_expected   [LANES];
    longint      order_seen       [2];
    longint      order_response   [2][2];

    // reset phases
    int          phase         = PHASE_POWER;
    bit          powered       = 0;
    longint      reset_start   = 0;
    longint      reset_release = 0;
    int          low_count     = 0;
    int          enter_step    = 0;

    // pin edges around the last reset, counted from R and from E
    int          entry_ready_low     = -1;
    int          entry_result_last   = -1;
    int          entry_response_last = -1;
    int          exit_ready_high     = -1;
    int          exit_result_first   = -1;
    int          exit_response_first = -1;

    // previous response beat
    logic        last_out_valid = 1'b0;
    logic        last_out_ready = 1'b0;
    logic        last_out_last  = 1'b0;
    logic [63:0] last_out_data  = '0;

    // packet bus
    logic [PBUS_WIDTH-1:0] pbus_history [8];
    logic [7:0]            pbus_delays  = 8'hFE;

    // results and statistics
    int          monitor_run    [LANES];
    longint      results_seen   = 0;
    longint      results_missed = 0;
    longint      results_open   = 0;
    longint      results_older  = 0;
    int          latency_min    = 1000;
    int          latency_max    = -1;
    longint      window_start   = NEVER;
    longint      window_end     = NEVER;
    longint      window_results [LANES];
    bit          result_shown   [LANES];
    logic [11:0] shown_rule     [LANES];
    logic [3:0]  shown_action   [LANES];
    longint      ready_low_seen = 0;
    longint      commands_taken = 0;
    longint      responses_seen = 0;
    longint      response_latency [int];
    longint      response_taken   [int];
    int          response_status  [int];
    logic [63:0] response_data    [int];
    bit          response_done    [int];

    // class alphabets of the run
    logic [5:0]  sa_classes [$];
    logic [5:0]  da_classes [$];
    logic [1:0]  da_high    [$];
    logic [3:0]  sp_classes [$];
    logic [3:0]  dp_classes [$];
    logic [7:0]  ap_codes   [$];

    function new(real period);
      period_ns = period;
      rng = new(64'd1);
      for (int lane = 0; lane < LANES; lane++) begin
        model[lane]            = new();
        header_mode[lane]      = HEADERS_OFF;
        header_phase[lane]     = 0;
        header_rate[lane]      = 0;
        force_valid[lane]      = 0;
        key_mode[lane]         = KEYS_RANDOM;
        key_list_rate[lane]    = 0;
        fixed_key[lane]        = '0;
        source_run[lane]       = 0;
        last_idle[lane]        = 0;
        uncertain_valid[lane]  = 0;
        uncertain_halves[lane] = '0;
        uncertain[lane]        = '0;
        monitor_run[lane]      = 0;
        window_results[lane]   = 0;
        result_shown[lane]     = 0;
        shown_rule[lane]       = '0;
        shown_action[lane]     = '0;
        order_armed[lane]      = 0;
      end
      for (int slot = 0; slot < 8; slot++) pbus_history[slot] = '0;
    endfunction

    // ========================================================================
    // Sources
    // ========================================================================

    function logic [31:0] biased_address(int lane, int field);
      logic [31:0] boundary;
      boundary = model[lane].tree[field * 256 + rng.between(1, 255)][31:0];
      case (rng.below(16))
        0, 1, 2, 3, 4: return boundary;
        5, 6, 7:       return boundary - 32'd1;
        8, 9, 10:      return boundary + 32'd1;
        11:            return 32'h0000_0000;
        12:            return 32'hFFFF_FFFF;
        default:       return 32'(rng.next());
      endcase
    endfunction

    function logic [15:0] biased_port(int lane, int field);
      logic [15:0] boundary;
      boundary = model[lane].bound[field * 64 + rng.below(PORT_BOUNDARIES)];
      case (rng.below(12))
        0, 1, 2, 3: return boundary;
        4, 5:       return boundary - 16'd1;
        6, 7:       return boundary + 16'd1;
        8:          return 16'h0000;
        9:          return 16'hFFFF;
        default:    return 16'(rng.next());
      endcase
    endfunction

    function pcl_key_t random_key(int lane);
      pcl_key_t key;
      key.src_addr = biased_address(lane, 0);
      key.dst_addr = biased_address(lane, 1);
      key.src_port = biased_port(lane, 0);
      key.dst_port = biased_port(lane, 1);
      key.proto    = 8'(rng.next());
      key.tag      = 8'(rng.next());
      return key;
    endfunction

    function pcl_key_t next_key(int lane);
      if (key_mode[lane] == KEYS_FIXED) return fixed_key[lane];
      if (key_mode[lane] == KEYS_LIST && key_list[lane].size() > 0 && rng.chance(key_list_rate[lane]))
        return key_list[lane][rng.below(key_list[lane].size())];
      return random_key(lane);
    endfunction

    function void drive_header(int lane, longint sample_edge);
      bit       valid;
      pcl_key_t key;
      case (header_mode[lane])
        HEADERS_LINE:   valid = ((sample_edge + longint'(header_phase[lane])) % IDLE_WINDOW) != 0;
        HEADERS_RANDOM: valid = rng.chance(header_rate[lane]);
        default:        valid = 0;
      endcase
      if (force_valid[lane]) valid = 1;
      force_valid[lane] = 0;
      if (source_run[lane] >= IDLE_WINDOW - 1) valid = 0;
      source_run[lane] = valid ? source_run[lane] + 1 : 0;
      if (!valid) last_idle[lane] = sample_edge;
      key = valid ? next_key(lane) : pcl_key_t'({rng.next(), rng.next()});
      hdr_valid[lane]               = valid;
      hdr_src_addr[32 * lane +: 32] = key.src_addr;
      hdr_dst_addr[32 * lane +: 32] = key.dst_addr;
      hdr_src_port[16 * lane +: 16] = key.src_port;
      hdr_dst_port[16 * lane +: 16] = key.dst_port;
      hdr_proto[8 * lane +: 8]      = key.proto;
      hdr_tag[8 * lane +: 8]        = key.tag;
    endfunction

    function void drive_cfg_in();
      if (beats.size() > 0 && (beat_shown || beats[0].pause == 0)) begin
        cfg_in_valid = 1'b1;
        cfg_in_data  = beats[0].data;
        cfg_in_last  = beats[0].last;
        beat_shown   = 1;
      end else begin
        if (beats.size() > 0) beats[0].pause = beats[0].pause - 1;
        cfg_in_valid = 1'b0;
        cfg_in_data  = rng.next();
        cfg_in_last  = 1'(rng.next());
      end
    endfunction

    function void drive_cfg_out_ready();
      case (ready_mode)
        READY_RANDOM: cfg_out_ready = rng.chance(ready_rate);
        READY_STRETCH: begin
          if (stretch_left <= 0) begin
            stretch_level = !stretch_level;
            stretch_left  = stretch_level ? rng.between(1, 60) : rng.between(1, stretch_low_max);
          end
          stretch_left--;
          cfg_out_ready = stretch_level && rng.chance(80);
        end
        READY_HEADER: cfg_out_ready = !response_half;
        default:      cfg_out_ready = 1'b1;
      endcase
    endfunction

    function void drive();
      longint sample_edge;
      sample_edge = cycle + 1;
      rst_n = reset_drive;
      for (int word = 0; word < PBUS_WIDTH / 64; word++) pbus_in[64 * word +: 64] = rng.next();
      scan_in = {rng.next(), rng.next(), rng.next(), rng.next()};
      scan_en = 1'b0;
      for (int lane = 0; lane < LANES; lane++) drive_header(lane, sample_edge);
      drive_cfg_in();
      drive_cfg_out_ready();
    endfunction

    // ========================================================================
    // Lookup checking
    // ========================================================================

    function void apply_record(int lane, record_t record, bit use_new);
      if (use_new) model[lane].put_entry(record.table_id, record.entry, record.new_value, 1);
      else         model[lane].put_entry(record.table_id, record.entry, record.old_value, record.old_set);
    endfunction

    // A lookup may return any table state between the writes it must see and
    // the newest one, with earlier writes of the lane seen before later ones.
    function void check_lookup(int lane, lookup_t item, logic [11:0] rule, logic [3:0] action);
      pcl_trace_t trace;
      pcl_trace_t newest;
      int         must;
      int         count;
      int         sides;
      bit         matched;
      bit         complete;
      must     = -1;
      count    = records[lane].size();
      matched  = 0;
      complete = 0;
      newest   = '0;
      sides    = uncertain_valid[lane] ? 2 : 1;
      for (int i = 0; i < count; i++) if (records[lane][i].visible <= item.taken) must = i;

      for (int prefix = count; prefix > must; prefix--) begin
        if (prefix < count) apply_record(lane, records[lane][prefix], 0);
        for (int side = 0; side < sides; side++) begin
          if (side == 1) apply_record(lane, uncertain[lane], 0);
          trace = model[lane].lookup(item.key);
          if (prefix == count && side == 0) newest = trace;
          if (trace.complete) begin
            complete = 1;
            if (trace.rule == rule && trace.action == action) matched = 1;
          end
          if (side == 1) apply_record(lane, uncertain[lane], 1);
        end
      end
      for (int prefix = must + 1; prefix < count; prefix++) apply_record(lane, records[lane][prefix], 1);

      if (!complete)
        fail($sformatf("bench: lane %0d lookup of edge %0d reads an uninitialised entry", lane, item.taken));
      if (matched && (newest.rule != rule || newest.action != action)) results_older++;
      if (count > must + 1 || sides > 1) results_open++;
      if (!matched)
        fail({$sformatf("lane %0d lookup taken at edge %0d key %h: result rule %03h action %0h, ",
                        lane, item.taken, item.key, rule, action),
              $sformatf("model rule %03h action %0h (%0d writes in flight)",
                        newest.rule, newest.action, count - must - 1)});
    endfunction

    // The lookup of a write pair returns the old tables, the tables after
    // the first write or those after both, never the second write alone.
    function void check_order(int lane, logic [11:0] rule, logic [3:0] action);
      order_case_t order;
      logic [15:0] result;
      string       edge_name;
      order     = order_expected[lane];
      result    = {action, rule};
      edge_name = $sformatf("a%s%0d", order_offset[lane] < 0 ? "-" : "+",
                            order_offset[lane] < 0 ? -order_offset[lane] : order_offset[lane]);
      order_armed[lane] = 0;
      if (result == order.result[STATE_SECOND])
        fail($sformatf("lane %0d lookup at edge %s (%0d) of the pair %s saw the second write without the first (%h)",
                       lane, edge_name, order_taken[lane], pair_name(order.pair), result));
      for (int state = STATE_OLD; state <= STATE_BOTH; state++) begin
        if (result == order.result[state]) begin
          order_seen[state != STATE_OLD]++;
          return;
        end
      end
      fail($sformatf("lane %0d lookup at edge %s (%0d) of the pair %s: %h is no table state (old %h, first %h, both %h)",
                     lane, edge_name, order_taken[lane], pair_name(order.pair), result,
                     order.result[STATE_OLD], order.result[STATE_FIRST], order.result[STATE_BOTH]));
    endfunction

    function void check_results();
      bit   due;
      bit   optional;
      logic valid;
      int   latency;
      for (int lane = 0; lane < LANES; lane++) begin
        due = 0;
        if (lookups[lane].size() > 0) begin
          if (lookups[lane][0].taken + LOOKUP_LATENCY < cycle) fail("bench: lookup queue out of step");
          due = lookups[lane][0].taken + LOOKUP_LATENCY == cycle;
        end
        valid = res_valid[lane];

        // result data hold between results; a reset leaves them undefined
        // until the lane's next result
        if (phase != PHASE_RUN) result_shown[lane] = 0;
        if (result_shown[lane] && valid !== 1'b1 &&
            (res_rule[12 * lane +: 12] !== shown_rule[lane] || res_action[4 * lane +: 4] !== shown_action[lane]))
          fail($sformatf("lane %0d: res_rule %03h res_action %0h changed from %03h %0h with res_valid %b (%0s)",
                         lane, res_rule[12 * lane +: 12], res_action[4 * lane +: 4],
                         shown_rule[lane], shown_action[lane], valid, phase_name()));

        if (powered) begin
          // The reset chain is D deep, so results already in the last stages
          // may still leave during the first D edges of a reset.
          optional = phase == PHASE_ENTER && enter_step >= 1;
          if (!due && valid !== 1'b0)
            fail($sformatf("lane %0d: res_valid is %b with no result due", lane, valid));
          if (due && !optional && valid !== 1'b1)
            fail($sformatf("lane %0d: result of the header taken at edge %0d missing (res_valid %b)",
                           lane, lookups[lane][0].taken, valid));
          if (due && optional && valid !== 1'b1 && valid !== 1'b0)
            fail($sformatf("lane %0d: res_valid is %b", lane, valid));
          if (due && valid === 1'b1) begin
            if (order_armed[lane] && lookups[lane][0].taken == order_taken[lane])
              check_order(lane, res_rule[12 * lane +: 12], res_action[4 * lane +: 4]);
            check_lookup(lane, lookups[lane][0], res_rule[12 * lane +: 12], res_action[4 * lane +: 4]);
            result_shown[lane] = 1;
            shown_rule[lane]   = res_rule[12 * lane +: 12];
            shown_action[lane] = res_action[4 * lane +: 4];
            latency = int'(cycle - lookups[lane][0].taken);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            results_seen++;
            if (cycle >= window_start && cycle < window_end) window_results[lane]++;
          end else if (due) begin
            results_missed++;
          end
        end
        if (due) void'(lookups[lane].pop_front());
      end
    endfunction

    function void take_headers();
      lookup_t item;
      for (int lane = 0; lane < LANES; lane++) begin
        if (hdr_valid[lane] === 1'b1 && phase == PHASE_RUN) begin
          item.taken        = cycle;
          item.key.src_addr = hdr_src_addr[32 * lane +: 32];
          item.key.dst_addr = hdr_dst_addr[32 * lane +: 32];
          item.key.src_port = hdr_src_port[16 * lane +: 16];
          item.key.dst_port = hdr_dst_port[16 * lane +: 16];
          item.key.proto    = hdr_proto[8 * lane +: 8];
          item.key.tag      = hdr_tag[8 * lane +: 8];
          lookups[lane].push_back(item);
        end
      end
    endfunction

    function void check_guarantee();
      for (int lane = 0; lane < LANES; lane++) begin
        if (hdr_valid[lane] === 1'b1) monitor_run[lane]++;
        else                          monitor_run[lane] = 0;
        if (monitor_run[lane] >= IDLE_WINDOW)
          fail($sformatf("bench: header source broke the idle-slot guarantee on lane %0d", lane));
      end
    endfunction

    // ========================================================================
    // Configuration checking
    // ========================================================================

    function void process_packet();
      response_t   response;
      pcl_write_t  written;
      logic [63:0] header;
      int          status;
      int          lane_status;
      int          table_id;
      int          index;
      int          lane;
      record_t     record;
      header   = packet_beats[0];
      status   = decode_status(header, packet_beats.size());
      table_id = int'(header[35:32]);
      index    = int'(header[25:16]);
      lane     = int'(header[38:36]);

      response              = '0;
      response.id           = packet_id;
      response.taken        = cycle;
      response.lane         = lane;
      response.table_id     = table_id;
      response.index        = index;
      if (sent_writes.exists(packet_id)) sent_writes.delete(packet_id);
      commands_taken++;
      response_taken[packet_id] = cycle;

      if (status == STATUS_OK && header[63:56] == OPCODE_WRITE) begin
        lane_status = STATUS_OK;
        for (int target = 0; target < LANES; target++) begin
          if (!header[39] && target != lane) continue;
          if (uncertain_valid[target] && uncertain[target].table_id == table_id &&
              uncertain[target].entry == entry_of(table_id, index))
            fail("bench: write to an entry whose last write is undecided after reset");
          written = model[target].write_index(table_id, index, packet_beats[1]);
          if (written.status == STATUS_NOT_STAGED) lane_status = STATUS_NOT_STAGED;
          if (written.changes) begin
            record.id         = packet_id;
            record.table_id   = table_id;
            record.entry      = written.entry;
            record.old_value  = written.old_value;
            record.old_set    = written.old_set;
            record.new_value  = written.new_value;
            record.taken      = cycle;
            record.visible    = NEVER;
            table_stages(table_id, written.entry, record.stage_low, record.stage_high);
            records[target].push_back(record);
            response.record_lanes[target] = 1'b1;
          end
        end
        status        = lane_status;
        response.data = packet_beats[1];
      end else if (status == STATUS_OK) begin
        if (!model[lane].read_defined(table_id, index))
          fail($sformatf("bench: read of uninitialised table %0d index %0d", table_id, index));
        response.data = model[lane].read_index(table_id, index);
        response.resolve = uncertain_valid[lane] && uncertain[lane].table_id == table_id &&
                           uncertain[lane].entry == entry_of(table_id, index);
      end else begin
        response.data = '0;
      end

      response.header = response_header(header, status);
      response_status[packet_id] = status;
      responses.push_back(response);
    endfunction

    function void take_beat(beat_t beat);
      if (packet_beats.size() == 0) packet_id = beat.id;
      packet_beats.push_back(beat.data);
      if (beat.last) begin
        process_packet();
        packet_beats.delete();
      end
    endfunction

    function void mark_visible(response_t response);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!response.record_lanes[lane]) continue;
        for (int i = 0; i < records[lane].size(); i++) begin
          if (records[lane][i].id == response.id)
            records[lane][i].visible = macro_table(records[lane][i].table_id) ? cycle + POSTED_WAIT : cycle;
        end
      end
    endfunction

    // A read of an entry whose write was cut by reset settles it: the new
    // value means the write was done, the old one that it was dropped. An
    // undefined old value cannot be matched, so anything but the new value
    // leaves the entry undefined again.
    function void check_read_data(response_t expected, logic [63:0] data);
      logic [63:0] newer;
      logic [63:0] older;
      int          lane;
      bit          known;
      lane = expected.lane;
      if (expected.resolve && uncertain_valid[lane]) begin
        known = uncertain[lane].old_set;
        newer = model[lane].read_index(expected.table_id, expected.index);
        apply_record(lane, uncertain[lane], 0);
        older = model[lane].read_index(expected.table_id, expected.index);
        apply_record(lane, uncertain[lane], 1);
        if (data === newer) begin
          uncertain_halves[lane][expected.index % 2] = 1'b1;
          if ((known && newer !== older) || !wide_table(expected.table_id) || uncertain_halves[lane] == 2'b11)
            uncertain_valid[lane] = 0;
        end else if (data === older || !known) begin
          apply_record(lane, uncertain[lane], 0);
          uncertain_valid[lane] = 0;
        end else begin
          fail($sformatf("response %0d: read data %h after reset is neither the old %h nor the new %h",
                         expected.id, data, older, newer));
        end
        return;
      end
      if (expected.resolve) expected.data = model[lane].read_index(expected.table_id, expected.index);
      if (data !== expected.data)
        fail($sformatf("response %0d (table %0d index %0d lane %0d): data %h, expected %h",
                       expected.id, expected.table_id, expected.index, lane, data, expected.data));
    endfunction

    function void receive_beat(logic [63:0] data, logic last);
      response_t expected;
      expected = responses[0];
      if (!response_half) begin
        if (last !== 1'b0) fail($sformatf("response %0d: header beat has cfg_out_last %b", expected.id, last));
        if (data !== expected.header)
          fail($sformatf("response %0d: header %h, expected %h", expected.id, data, expected.header));
        response_half = 1;
        mark_visible(expected);
        response_latency[expected.id] = cycle - expected.taken;
      end else begin
        if (last !== 1'b1) fail($sformatf("response %0d: data beat has cfg_out_last %b", expected.id, last));
        check_read_data(expected, data);
        response_half = 0;
        response_data[expected.id] = data;
        response_done[expected.id] = 1;
        responses_seen++;
        void'(responses.pop_front());
      end
    endfunction

    function void check_cfg_out();
      logic        valid;
      logic        ready;
      logic [63:0] data;
      logic        last;
      bit          live;
      valid = cfg_out_valid;
      ready = cfg_out_ready;
      data  = cfg_out_data;
      last  = cfg_out_last;
      live  = phase == PHASE_RUN || (phase == PHASE_ENTER && enter_step == 0);
      if (powered) begin
        if (phase == PHASE_HELD && valid !== 1'b0) fail($sformatf("cfg_out_valid is %b in reset", valid));
        if (live && last_out_valid === 1'b1 && last_out_ready === 1'b0 &&
            (valid !== 1'b1 || data !== last_out_data || last !== last_out_last))
          fail("cfg_out changed while cfg_out_ready was low");
        if (valid !== 1'b0 && responses.size() == 0)
          fail($sformatf("cfg_out_valid is %b with no response due", valid));
        if (valid === 1'b1 && ready === 1'b1) receive_beat(data, last);
      end
      last_out_valid = valid;
      last_out_ready = ready;
      last_out_data  = data;
      last_out_last  = last;
    endfunction

    function void check_cfg_in();
      beat_t beat;
      if (powered && phase == PHASE_HELD && cfg_in_ready !== 1'b0)
        fail($sformatf("cfg_in_ready is %b in reset", cfg_in_ready));
      if (powered && phase == PHASE_ENTER && enter_step >= CFG_IN_RESET && cfg_in_ready !== 1'b0)
        fail($sformatf("%0s at %s, where the cfg_in buffer is held in reset",
                       cfg_in_valid === 1'b1 ? "beat transferred" : $sformatf("cfg_in_ready is %b", cfg_in_ready),
                       phase_name()));
      if (powered && phase == PHASE_RUN && cycle == reset_release + RESET_DEPTH && cfg_in_ready !== 1'b1)
        fail($sformatf("cfg_in_ready is %b in cycle D after reset", cfg_in_ready));
      if (phase == PHASE_RUN && cfg_in_ready !== 1'b1 && cfg_in_valid === 1'b1) ready_low_seen++;
      if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
        if (beats.size() == 0) fail("bench: beat taken with nothing to send");
        beat       = beats.pop_front();
        beat_shown = 0;
        if (phase == PHASE_RUN || (phase == PHASE_ENTER && enter_step < RESET_DEPTH)) take_beat(beat);
      end
    endfunction

    function void prune_records();
      int keep_from;
      int limit;
      for (int lane = 0; lane < LANES; lane++) begin
        keep_from = 0;
        limit     = records[lane].size() < 64 ? records[lane].size() : 64;
        for (int i = 0; i < limit; i++)
          if (records[lane][i].visible <= cycle - LOOKUP_LATENCY + 1) keep_from = i + 1;
        repeat (keep_from) void'(records[lane].pop_front());
      end
    endfunction

    // ========================================================================
    // Reset and packet bus
    // ========================================================================

    function string phase_name();
      case (phase)
        PHASE_RUN:   return $sformatf("%0d edges after release", cycle - reset_release);
        PHASE_ENTER: return $sformatf("reset edge %0d", enter_step + 1);
        PHASE_HELD:  return low_count > 0 ? $sformatf("reset edge %0d", enter_step + 1)
                                          : $sformatf("%0d edges after release", cycle - reset_release);
        default:     return "power-up";
      endcase
    endfunction

    function void update_phase();
      if (rst_n === 1'b0) begin
        if (low_count == 0) reset_start = cycle;
        low_count++;
        enter_step = int'(cycle - reset_start);
        phase      = enter_step <= RESET_DEPTH ? PHASE_ENTER : PHASE_HELD;
      end else begin
        if (low_count > 0) begin
          if (low_count < RESET_MINIMUM) fail("bench: reset shorter than the minimum");
          reset_release = cycle;
          low_count     = 0;
        end
        if (phase == PHASE_HELD && cycle >= reset_release + RESET_DEPTH) phase = PHASE_RUN;
      end
    endfunction

    // Commands whose response has left are kept. The rest may or may not have
    // taken effect, and at most one such write per lane is left undecided.
    function void flush_for_reset();
      int open;
      powered = 1;
      packet_beats.delete();
      response_half = 0;
      responses.delete();
      sent_writes.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lookups[lane].delete();
        model[lane].reset_staging();
        open = 0;
        for (int i = 0; i < records[lane].size(); i++) begin
          if (records[lane][i].visible != NEVER) continue;
          open++;
          if (open > 1 || uncertain_valid[lane]) fail("bench: more than one undecided write in a lane at reset");
          if (!(records[lane][i].old_set && records[lane][i].old_value == records[lane][i].new_value)) begin
            uncertain[lane]        = records[lane][i];
            uncertain_valid[lane]  = 1;
            uncertain_halves[lane] = 2'b00;
          end
        end
        records[lane].delete();
      end
    endfunction

    function void check_pbus();
      logic [PBUS_WIDTH-1:0] expected;
      if (cycle > PBUS_LATENCY) begin
        expected = pbus_history[(cycle - PBUS_LATENCY) % 8];
        if (pbus_out !== expected)
          fail($sformatf("pbus_out differs from pbus_in of edge %0d", cycle - PBUS_LATENCY));
      end
      for (int delay = 1; delay < 6; delay++)
        if (cycle > delay && pbus_out !== pbus_history[(cycle - delay) % 8]) pbus_delays[delay] = 1'b0;
      pbus_history[cycle % 8] = pbus_in;
    endfunction

    function int pbus_latency();
      int found;
      found = -1;
      for (int delay = 1; delay < 6; delay++) begin
        if (pbus_delays[delay]) begin
          if (found >= 0) return -1;
          found = delay;
        end
      end
      return found;
    endfunction

    function void watch_reset_pins();
      int step;
      if (rst_n === 1'b0) begin
        if (low_count == 1) begin
          entry_ready_low     = -1;
          entry_result_last   = -1;
          entry_response_last = -1;
          exit_ready_high     = -1;
          exit_result_first   = -1;
          exit_response_first = -1;
        end
        step = int'(cycle - reset_start);
        if (entry_ready_low < 0 && cfg_in_ready === 1'b0) entry_ready_low = step;
        if (res_valid !== '0) entry_result_last = step;
        if (cfg_out_valid !== 1'b0) entry_response_last = step;
      end else if (reset_release > 0 && cycle - reset_release < 4 * LOOKUP_LATENCY) begin
        step = int'(cycle - reset_release);
        if (exit_ready_high < 0 && cfg_in_ready === 1'b1) exit_ready_high = step;
        if (exit_result_first < 0 && res_valid !== '0) exit_result_first = step;
        if (exit_response_first < 0 && cfg_out_valid !== 1'b0) exit_response_first = step;
      end
    endfunction

    function void monitor_edge();
      cycle++;
      if (!failed && !finished) begin
        update_phase();
        watch_reset_pins();
        check_pbus();
        check_guarantee();
        check_results();
        take_headers();
        check_cfg_out();
        check_cfg_in();
        prune_records();
        if (phase == PHASE_ENTER && enter_step == RESET_DEPTH) flush_for_reset();
        if (cycle > watchdog) fail($sformatf("watchdog: test %s still running", test_name));
      end
    endfunction

    // ========================================================================
    // Packet helpers
    // ========================================================================

    function int pause_before_beat();
      if (cfg_gap > 0 && rng.chance(cfg_gap)) return rng.between(1, 3);
      return 0;
    endfunction

    function void push_beat(logic [63:0] data, logic last, int id, int pause);
      beat_t beat;
      beat.data  = data;
      beat.last  = last;
      beat.id    = id;
      beat.pause = pause;
      beats.push_back(beat);
    endfunction

    function logic [63:0] header_for(logic [7:0] opcode, bit broadcast, int lane, int table_id, int index);
      logic [7:0] status;
      status = rng.chance(20) ? 8'(rng.next()) : 8'h00;
      return request_header(opcode, broadcast, lane, table_id, index, 16'(rng.next()),
                            8'(rng.next()), 6'(rng.next()), status);
    endfunction

    function int send_write(int table_id, int index, logic [63:0] data, int lane, bit broadcast);
      int          id;
      sent_write_t sent;
      int          stage_high;
      id = next_id++;
      push_beat(header_for(OPCODE_WRITE, broadcast, lane, table_id, index), 1'b0, id, pause_before_beat());
      push_beat(data, 1'b1, id, pause_before_beat());
      if (!(wide_table(table_id) && index[0])) begin
        table_writes++;
        sent.lanes = broadcast ? 8'hFF : 8'(1 << lane);
        table_stages(table_id, entry_of(table_id, index), sent.stage_low, stage_high);
        sent_writes[id] = sent;
      end
      return id;
    endfunction

    function int send_read(int table_id, int index, int lane);
      int id;
      id = next_id++;
      push_beat(header_for(OPCODE_READ, 1'b0, lane, table_id, index), 1'b1, id, pause_before_beat());
      return id;
    endfunction

    function int write_entry(int table_id, int entry, logic [127:0] value, int lane, bit broadcast);
      if (wide_table(table_id)) begin
        void'(send_write(table_id, 2 * entry + 1, value[127:64], lane, broadcast));
        return send_write(table_id, 2 * entry, value[63:0], lane, broadcast);
      end
      return send_write(table_id, entry, value[63:0], lane, broadcast);
    endfunction

    function void read_entry(int table_id, int entry, int lane);
      if (wide_table(table_id)) begin
        void'(send_read(table_id, 2 * entry + 1, lane));
        void'(send_read(table_id, 2 * entry, lane));
      end else begin
        void'(send_read(table_id, entry, lane));
      end
    endfunction

    // A new write may overlap the writes still in flight in its lanes only if
    // lookups read it no later than they read every one of them.
    function bit write_allowed(int lane, bit broadcast, int table_id, int entry);
      int low;
      int high;
      table_stages(table_id, entry, low, high);
      for (int target = 0; target < LANES; target++) begin
        if (!broadcast && target != lane) continue;
        if (uncertain_valid[target]) return 0;
        for (int i = 0; i < records[target].size(); i++)
          if (single_inflight || high > records[target][i].stage_low) return 0;
        foreach (sent_writes[id])
          if (sent_writes[id].lanes[target] && (single_inflight || high > sent_writes[id].stage_low)) return 0;
      end
      return 1;
    endfunction

    function bit lane_settled(int lane);
      if (records[lane].size() > 0) return 0;
      foreach (sent_writes[id]) if (sent_writes[id].lanes[lane]) return 0;
      return 1;
    endfunction

    function bit quiet();
      return beats.size() == 0 && responses.size() == 0 && packet_beats.size() == 0;
    endfunction

    task wait_quiet(int limit = 3000);
      longint start;
      start = cycle;
      while (!quiet()) begin
        if (cycle - start > limit)
          fail($sformatf("configuration traffic did not drain (%0d responses due)", responses.size()));
        tick();
      end
    endtask

    task wait_settled(int limit = 3000);
      longint start;
      bit     busy;
      start = cycle;
      wait_quiet(limit);
      busy = 1;
      while (busy) begin
        busy = 0;
        for (int lane = 0; lane < LANES; lane++) if (!lane_settled(lane)) busy = 1;
        if (cycle - start > limit) fail("table writes did not settle");
        if (busy) tick();
      end
    endtask

    task wait_response(int id, int limit = 2000);
      longint start;
      start = cycle;
      while (!response_done.exists(id)) begin
        if (cycle - start > limit) fail($sformatf("no response to packet %0d", id));
        tick();
      end
    endtask

    task wait_response_header(int id, int limit = 2000);
      longint start;
      start = cycle;
      while (!response_latency.exists(id)) begin
        if (cycle - start > limit) fail($sformatf("no response header for packet %0d", id));
        tick();
      end
    endtask

    task expect_status(int id, int status);
      wait_response(id);
      if (response_status[id] != status)
        fail($sformatf("bench: packet %0d was expected to give status %0d, the model gives %0d",
                       id, status, response_status[id]));
    endtask

    // ========================================================================
    // Table contents
    // ========================================================================

    function void pick_alphabets();
      logic [3:0] low_codes [$];
      logic [7:0] code;
      sa_classes.delete();
      da_classes.delete();
      da_high.delete();
      sp_classes.delete();
      dp_classes.delete();
      ap_codes.delete();
      while (sa_classes.size() < 16) begin
        code = 8'(rng.below(64));
        if (!(code[5:0] inside {sa_classes})) sa_classes.push_back(code[5:0]);
      end
      while (da_high.size() < 2) begin
        code = 8'(rng.below(4));
        if (!(code[1:0] inside {da_high})) da_high.push_back(code[1:0]);
      end
      foreach (da_high[group]) begin
        low_codes.delete();
        while (low_codes.size() < 8) begin
          code = 8'(rng.below(16));
          if (!(code[3:0] inside {low_codes})) low_codes.push_back(code[3:0]);
        end
        foreach (low_codes[i]) da_classes.push_back({da_high[group], low_codes[i]});
      end
      while (sp_classes.size() < 8) begin
        code = 8'(rng.below(16));
        if (!(code[3:0] inside {sp_classes})) sp_classes.push_back(code[3:0]);
      end
      while (dp_classes.size() < 8) begin
        code = 8'(rng.below(16));
        if (!(code[3:0] inside {dp_classes})) dp_classes.push_back(code[3:0]);
      end
      while (ap_codes.size() < 16) begin
        code = 8'(rng.next());
        code[7] = ap_codes.size() >= 8;
        if (!(code inside {ap_codes})) ap_codes.push_back(code);
      end
    endfunction

    function logic [5:0] address_code(int field);
      return field == 0 ? sa_classes[rng.below(sa_classes.size())] : da_classes[rng.below(da_classes.size())];
    endfunction

    function logic [3:0] port_code(int field);
      return field == 0 ? sp_classes[rng.below(sp_classes.size())] : dp_classes[rng.below(dp_classes.size())];
    endfunction

    function logic [127:0] ap_value();
      logic [127:0] value;
      for (int slot = 0; slot < 16; slot++) value[8 * slot +: 8] = ap_codes[rng.below(ap_codes.size())];
      return value;
    endfunction

    function logic [63:0] tree_word(logic [31:0] boundary);
      logic [63:0] word;
      word        = rng.next();
      word[31:0]  = boundary;
      return word;
    endfunction

    function logic [63:0] leaf_word(int field, logic [31:0] boundary);
      logic [63:0] word;
      word        = rng.next();
      word[31:0]  = boundary;
      word[37:32] = address_code(field);
      word[43:38] = address_code(field);
      return word;
    endfunction

    // Entries that lookups can reach with the alphabets of the run.
    function int reachable_entry(int table_id);
      case (table_id)
        SA_TREE, DA_TREE:   return rng.between(1, 255);
        SP_BOUND, DP_BOUND: return rng.below(PORT_BOUNDARIES);
        SP_CLASS, DP_CLASS: return rng.below(PORT_BOUNDARIES + 1);
        PROTO_MAP, TAG_MAP: return rng.below(8);
        AP:                 return int'({sa_classes[rng.below(16)], da_high[rng.below(2)]});
        PP:                 return int'({sp_classes[rng.below(8)], dp_classes[rng.below(8)]});
        default:            return int'({ap_codes[rng.below(16)], 1'(rng.next())});
      endcase
    endfunction

    function logic [127:0] random_value(int table_id, int entry, int lane);
      logic [31:0] boundary;
      logic [15:0] port;
      case (table_id)
        SA_TREE, DA_TREE: begin
          boundary = model[lane].tree[(table_id - SA_TREE) * 256 + entry][31:0];
          case (rng.below(4))
            0:       boundary = boundary + 32'(rng.between(-4, 4));
            1:       boundary = model[lane].tree[(table_id - SA_TREE) * 256 + rng.between(1, 255)][31:0];
            default: boundary = 32'(rng.next());
          endcase
          if (entry >= 128) return {64'b0, leaf_word(table_id - SA_TREE, boundary)};
          return {64'b0, tree_word(boundary)};
        end
        SP_BOUND, DP_BOUND: begin
          port = model[lane].bound[(table_id - SP_BOUND) * 64 + entry];
          port = rng.chance(50) ? port + 16'(rng.between(-3, 3)) : 16'(rng.next());
          return {rng.next(), rng.next()[63:16], port};
        end
        SP_CLASS, DP_CLASS: return {rng.next(), rng.next()[63:4], port_code(table_id - SP_CLASS)};
        AP:                 return ap_value();
        default:            return rng.wide();
      endcase
    endfunction

    function void sorted_values(int count, int width, output logic [31:0] values [$]);
      values.delete();
      for (int i = 0; i < count; i++) values.push_back(32'(rng.next()) >> (32 - width));
      values.sort();
      for (int i = 0; i + 1 < count; i++) if (rng.chance(3)) values[i + 1] = values[i];
    endfunction

    function void broadcast_entry(int table_id, int entry, logic [127:0] value);
      void'(write_entry(table_id, entry, value, rng.below(LANES), 1));
    endfunction

    // Writes every entry that a lookup can reach, macros first, so that the
    // posted writes are visible long before the trees are complete.
    task init_tables();
      logic [31:0] values [$];
      int          level;
      int          position;
      int          unused;
      longint      first_write;
      pick_alphabets();
      first_write = table_writes;

      foreach (ap_codes[code])
        for (int half = 0; half < 2; half++)
          broadcast_entry(FINAL, int'({ap_codes[code], 1'(half)}), rng.wide());
      foreach (sp_classes[source])
        foreach (dp_classes[destination])
          broadcast_entry(PP, int'({sp_classes[source], dp_classes[destination]}), rng.wide());
      foreach (sa_classes[source])
        foreach (da_high[group])
          broadcast_entry(AP, int'({sa_classes[source], da_high[group]}), ap_value());
      for (int field = 0; field < 2; field++)
        for (int word = 0; word < 8; word++)
          broadcast_entry(PROTO_MAP + field, word, rng.wide());
      for (int field = 0; field < 2; field++) begin
        sorted_values(PORT_BOUNDARIES, 16, values);
        for (int i = 0; i <= PORT_BOUNDARIES; i++)
          broadcast_entry(SP_CLASS + field, i, {rng.next(), rng.next()[63:4], port_code(field)});
        for (int i = 0; i < PORT_BOUNDARIES; i++)
          broadcast_entry(SP_BOUND + field, i, {rng.next(), rng.next()[63:16], values[i][15:0]});
      end
      for (int field = 0; field < 2; field++) begin
        sorted_values(255, 32, values);
        if (rng.chance(50)) begin
          unused = rng.between(1, 6);
          for (int i = 255 - unused; i < 255; i++) values[i] = 32'hFFFF_FFFF;
        end
        for (int node = 1; node < 256; node++) begin
          level    = tree_level(node);
          position = ((2 * (node - (1 << (level - 1))) + 1) << (8 - level)) - 1;
          if (node >= 128) broadcast_entry(SA_TREE + field, node, {64'b0, leaf_word(field, values[position])});
          else             broadcast_entry(SA_TREE + field, node, {64'b0, tree_word(values[position])});
        end
      end

      // every lane takes each write, at one per WRITE_SPACING cycles
      wait_settled(int'(table_writes - first_write) * WRITE_SPACING + 3000);
    endtask

    // One random command, a read of a defined entry or a write that keeps
    // every lookup inside the initialised entries.
    function void random_command(int read_percent, int broadcast_percent, int lane_mask);
      int  table_id;
      int  entry;
      int  lane;
      bit  broadcast;
      int  index;
      table_id = rng.below(TABLES);
      if (table_id == PROTO_MAP || table_id == TAG_MAP) table_id = rng.below(TABLES);
      entry    = reachable_entry(table_id);
      lane     = rng.below(LANES);
      while (!lane_mask[lane]) lane = rng.below(LANES);
      if (rng.chance(read_percent)) begin
        index = wide_table(table_id) ? 2 * entry + rng.below(2) : entry;
        if (model[lane].read_defined(table_id, index)) void'(send_read(table_id, index, lane));
        return;
      end
      broadcast = rng.chance(broadcast_percent);
      if (wide_table(table_id) && rng.chance(5)) begin
        void'(send_write(table_id, 2 * entry + 1, rng.next(), lane, broadcast));
        return;
      end
      if (write_allowed(lane, broadcast, table_id, entry))
        void'(write_entry(table_id, entry, random_value(table_id, entry, lane), lane, broadcast));
    endfunction

    // ========================================================================
    // Key search
    // ========================================================================

    function bit address_key(int lane, int field, logic [5:0] code, output logic [31:0] key);
      logic [31:0] candidate;
      logic        complete;
      int          start;
      start = rng.below(256);
      for (int step = 0; step < 256 * 3; step++) begin
        candidate = model[lane].tree[field * 256 + 1 + (start + step / 3) % 255][31:0] + 32'(step % 3) - 32'd1;
        if (step % 97 == 5) candidate = 32'(rng.next());
        complete = 1;
        if (model[lane].address_class(field, candidate, complete) == code) begin
          key = candidate;
          return 1;
        end
      end
      key = '0;
      return 0;
    endfunction

    function bit port_key(int lane, int field, logic [3:0] code, output logic [15:0] key);
      logic [15:0] candidate;
      logic        complete;
      for (int step = 0; step < 400; step++) begin
        candidate = step < 3 * PORT_BOUNDARIES ? model[lane].bound[field * 64 + step / 3] + 16'(step % 3) - 16'd1
                                               : 16'(rng.next());
        complete = 1;
        if (model[lane].port_class_of(field, candidate, complete) == code) begin
          key = candidate;
          return 1;
        end
      end
      key = '0;
      return 0;
    endfunction

    function bit map_key(int lane, int field, logic [1:0] code, output logic [7:0] key);
      logic complete;
      int   start;
      start = rng.below(256);
      for (int step = 0; step < 256; step++) begin
        complete = 1;
        if (model[lane].map_class(field, 8'(start + step), complete) == code) begin
          key = 8'(start + step);
          return 1;
        end
      end
      key = '0;
      return 0;
    endfunction

    // Port, protocol and tag fields that give the wanted port-proto-tag code.
    function bit ppc_key(int lane, logic [3:0] ppc, inout pcl_key_t key);
      logic [63:0] word;
      int          start;
      int          pick;
      int          slot;
      start = rng.below(64 * 16);
      for (int step = 0; step < 64 * 16; step++) begin
        pick = (start + step) % (64 * 16);
        slot = pick % 16;
        word = model[lane].pp[{sp_classes[pick / 128], dp_classes[(pick / 16) % 8]}];
        if (word[4 * slot +: 4] != ppc) continue;
        if (port_key(lane, 0, sp_classes[pick / 128], key.src_port) &&
            port_key(lane, 1, dp_classes[(pick / 16) % 8], key.dst_port) &&
            map_key(lane, 0, 2'(slot >> 2), key.proto) &&
            map_key(lane, 1, 2'(slot), key.tag))
          return 1;
      end
      return 0;
    endfunction

    // Address fields whose address-pair entry holds the wanted code.
    function bit apc_key(int lane, logic [7:0] apc, inout pcl_key_t key);
      logic [127:0] word;
      int           start;
      int           pick;
      start = rng.below(256);
      for (int step = 0; step < 256; step++) begin
        pick = (start + step) % 256;
        word = model[lane].ap[{sa_classes[pick / 16], da_classes[pick % 16][5:4]}];
        if (word[8 * int'(da_classes[pick % 16][3:0]) +: 8] != apc) continue;
        if (address_key(lane, 0, sa_classes[pick / 16], key.src_addr) &&
            address_key(lane, 1, da_classes[pick % 16], key.dst_addr))
          return 1;
      end
      return 0;
    endfunction

    function void check_trace(int lane, pcl_key_t key, int table_id, int entry, int slot);
      pcl_trace_t trace;
      trace = model[lane].lookup(key);
      case (table_id)
        AP:
          if (trace.ap_word != 8'(entry) || trace.da_class[3:0] != 4'(slot))
            fail("bench: key search for an AP entry");
        FINAL:
          if (trace.final_entry != 9'(entry) || trace.ppc[2:0] != 3'(slot))
            fail("bench: key search for a final entry");
        default: ;
      endcase
    endfunction

    // ========================================================================
    // Run helpers
    // ========================================================================

    task power_up();
      reset_drive = 1'b0;
      tick(rng.between(RESET_MINIMUM + 2, RESET_MINIMUM + 6));
      reset_drive = 1'b1;
      tick(RESET_DEPTH + 1);
    endtask

    // Drops the source's packets, holds rst_n low for the given number of
    // edges and returns just after edge E.
    task reset_block(int length);
      beats.delete();
      beat_shown = 0;
      sent_writes.delete();
      reset_drive = 1'b0;
      tick(length);
      reset_drive = 1'b1;
      tick(1);
    endtask

    task all_headers(int mode);
      for (int lane = 0; lane < LANES; lane++) begin
        header_mode[lane]  = mode;
        header_phase[lane] = rng.below(IDLE_WINDOW);
        header_rate[lane]  = rng.between(50, 100);
        key_mode[lane]     = KEYS_RANDOM;
      end
    endtask

    task stop_headers();
      for (int lane = 0; lane < LANES; lane++) header_mode[lane] = HEADERS_OFF;
      tick(LOOKUP_LATENCY + 2);
    endtask

    task traffic(int cycles, int rate, int read_percent, int broadcast_percent, int lane_mask = 255);
      repeat (cycles) begin
        if (beats.size() < 4 && responses.size() < 8 && rng.chance(rate))
          random_command(read_percent, broadcast_percent, lane_mask);
        tick();
      end
    endtask

    task read_back(int count, int lane_mask = 255);
      int table_id;
      int entry;
      int lane;
      repeat (count) begin
        table_id = rng.below(TABLES);
        entry    = reachable_entry(table_id);
        lane     = rng.below(LANES);
        while (!lane_mask[lane]) lane = rng.below(LANES);
        if (model[lane].is_set(table_id, entry)) read_entry(table_id, entry, lane);
      end
      wait_quiet();
    endtask

    // Reads back the entries that a reset left undecided.
    task settle_after_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        if (!uncertain_valid[lane]) continue;
        read_entry(uncertain[lane].table_id, uncertain[lane].entry, lane);
      end
      wait_quiet();
      for (int lane = 0; lane < LANES; lane++)
        if (uncertain_valid[lane]) fail($sformatf("bench: undecided write in lane %0d not resolved", lane));
    endtask

    task finish_run();
      for (int lane = 0; lane < LANES; lane++) header_mode[lane] = HEADERS_OFF;
      ready_mode = READY_ALWAYS;
      wait_quiet();
      tick(LOOKUP_LATENCY + 4);
      for (int lane = 0; lane < LANES; lane++)
        if (lookups[lane].size() > 0) fail($sformatf("lane %0d: results still due at the end", lane));
      if (failed) return;
      $display("INFO lookups checked %0d, %0d with writes in flight, %0d of them on an older state",
               results_seen, results_open, results_older);
      $display("INFO commands %0d, responses %0d", commands_taken, responses_seen);
      $display("FIGURE cycles %0d", cycle);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    // ========================================================================
    // Run 1: sustained workload
    // ========================================================================

    task run_workload();
      longint length;
      real    rate;
      real    lowest;
      init_tables();
      length = 24 * IDLE_WINDOW;
      all_headers(HEADERS_LINE);
      window_start = cycle + 1 + LOOKUP_LATENCY + 8;
      window_end   = window_start + length;
      cfg_gap      = 10;
      traffic(int'(length) + 40, 45, 35, 6);
      stop_headers();
      read_back(24);

      lowest = 1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        rate = real'(window_results[lane]) / (real'(length) * period_ns / 1000.0);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE lookup_rate_mlps %0.1f", lowest);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE pbus_latency_cycles %0d", pbus_latency());
      if (lowest < 1190.0) fail($sformatf("lookup rate %0.1f below 1190 Mlookups/s", lowest));
      if (latency_min != LOOKUP_LATENCY || latency_max != LOOKUP_LATENCY) fail("lookup latency is not 19 cycles");
      if (pbus_latency() != PBUS_LATENCY) fail("pbus latency is not 3 cycles");
    endtask

    // ========================================================================
    // Run 2: 128-bit staging
    // ========================================================================

    task staging_case(int table_id, int bank, int lane);
      int           word;
      int           other;
      int           id;
      logic [127:0] value;
      pcl_key_t     key;
      bit           found;

      // target word and neighbours
      word = 0;
      while (word == 0 || word == table_entries(table_id) - 1) begin
        if (table_id == AP) word = int'({sa_classes[rng.below(16)], da_high[rng.below(2)]});
        else                word = int'({ap_codes[8 * bank + rng.below(8)], 1'(rng.next())});
      end
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour++)
        void'(write_entry(table_id, neighbour, table_id == AP ? ap_value() : rng.wide(), lane, 0));
      wait_quiet();

      // lower half alone
      id = send_write(table_id, 2 * word, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour++) read_entry(table_id, neighbour, lane);

      // upper half is not visible before its lower half
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], lane, 0));
      read_entry(table_id, word, lane);
      id = send_write(table_id, 2 * word, value[63:0], lane, 0);
      expect_status(id, STATUS_OK);
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour++) read_entry(table_id, neighbour, lane);

      // every entry distinct, read back
      if (table_id == AP)
        for (int slot = 0; slot < 16; slot++) value[8 * slot +: 8] = ap_codes[(slot + word) % 16];
      else
        for (int slot = 0; slot < 8; slot++) value[16 * slot +: 16] = 16'((slot << 12) | rng.below(4096));
      void'(write_entry(table_id, word, value, lane, 0));
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour++) read_entry(table_id, neighbour, lane);
      wait_quiet();

      // a completed pair empties the staging register
      id = send_write(table_id, 2 * word, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      read_entry(table_id, word, lane);

      // refused lower halves keep the staged upper half
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], lane, 0));
      id = send_write(table_id, 2 * (word + 1), rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      id = send_write(table_id == AP ? FINAL : AP, 2 * (word % 256), rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      void'(send_write(table_id, 2 * (word - 1), rng.next(), lane, 0));
      read_entry(table_id, word, lane);
      id = send_write(table_id, 2 * word, value[63:0], lane, 0);
      expect_status(id, STATUS_OK);
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour++) read_entry(table_id, neighbour, lane);

      // a second lower half straight after the pair
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], lane, 0));
      void'(send_write(table_id, 2 * word, value[63:0], lane, 0));
      id = send_write(table_id, 2 * word, rng.next(), lane, 0);
      read_entry(table_id, word, lane);
      expect_status(id, STATUS_NOT_STAGED);
      wait_quiet();

      // other commands between the halves, in every lane
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], rng.below(LANES), 1));
      void'(send_read(table_id == AP ? FINAL : AP, 2 * reachable_entry(table_id == AP ? FINAL : AP), lane));
      void'(write_entry(SP_CLASS, rng.below(PORT_BOUNDARIES + 1), {60'b0, port_code(0)}, rng.below(LANES), 1));
      void'(send_read(table_id, 2 * word + 1, (lane + 1) % LANES));
      void'(write_entry(PP, reachable_entry(PP), rng.wide(), lane, 0));
      void'(send_read(SA_TREE, rng.between(1, 255), (lane + 2) % LANES));
      id = send_write(table_id, 2 * word, value[63:0], rng.below(LANES), 1);
      expect_status(id, STATUS_OK);
      for (int target = 0; target < LANES; target++) read_entry(table_id, word, target);
      wait_quiet();

      // staging replaced by another upper half
      void'(send_write(table_id, 2 * word + 1, rng.next(), lane, 0));
      void'(send_write(table_id, 2 * (word + 1) + 1, rng.next(), lane, 0));
      id = send_write(table_id, 2 * word, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      void'(write_entry(table_id, word + 1, table_id == AP ? ap_value() : rng.wide(), lane, 0));
      read_entry(table_id, word, lane);

      // staging of the other 128-bit table, same word number
      void'(send_write(table_id == AP ? FINAL : AP, 2 * (word % 256) + 1, rng.next(), lane, 0));
      id = send_write(table_id, 2 * word, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);

      // broadcast pair with one lane staged elsewhere
      other = (lane + 1 + rng.below(LANES - 1)) % LANES;
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], rng.below(LANES), 1));
      void'(send_write(table_id, 2 * (word - 1) + 1, rng.next(), other, 0));
      id = send_write(table_id, 2 * word, value[63:0], rng.below(LANES), 1);
      expect_status(id, STATUS_NOT_STAGED);
      for (int target = 0; target < LANES; target++) read_entry(table_id, word, target);
      void'(write_entry(table_id, word - 1, table_id == AP ? ap_value() : rng.wide(), other, 0));
      wait_quiet();

      // broadcast lower half over one staged lane
      value = table_id == AP ? ap_value() : rng.wide();
      void'(send_write(table_id, 2 * word + 1, value[127:64], lane, 0));
      id = send_write(table_id, 2 * word, value[63:0], rng.below(LANES), 1);
      expect_status(id, STATUS_NOT_STAGED);
      for (int target = 0; target < LANES; target++) read_entry(table_id, word, target);
      wait_settled();

      // lookups on every entry that the alphabets reach
      key_list[lane].delete();
      for (int slot = 0; slot < (table_id == AP ? 16 : 8); slot++) begin
        key   = random_key(lane);
        found = 0;
        if (table_id == AP) begin
          found = address_key(lane, 0, 6'(word >> 2), key.src_addr) &&
                  address_key(lane, 1, {2'(word), 4'(slot)}, key.dst_addr);
        end else begin
          found = apc_key(lane, 8'(word >> 1), key) && ppc_key(lane, {1'(word), 3'(slot)}, key);
        end
        if (found) begin
          check_trace(lane, key, table_id, word, slot);
          key_list[lane].push_back(key);
        end
      end
      $display("INFO staging table %0d word %0d lane %0d: %0d entries reached by lookups",
               table_id, word, lane, key_list[lane].size());
      if (key_list[lane].size() == 0) return;
      header_mode[lane]   = HEADERS_LINE;
      key_mode[lane]      = KEYS_LIST;
      key_list_rate[lane] = 90;
      tick(3 * IDLE_WINDOW);
      header_mode[lane]   = HEADERS_OFF;
      tick(LOOKUP_LATENCY + 2);
    endtask

    task run_staging();
      int lane;
      init_tables();
      lane = rng.below(LANES);
      staging_case(AP, 0, lane);
      staging_case(FINAL, 0, lane);
      staging_case(FINAL, 1, (lane + 3) % LANES);
      read_back(16);
    endtask

    // ========================================================================
    // Run 3: register-file bypass
    // ========================================================================

    function int path_node(int lane, int field, logic [31:0] key, int level);
      int node;
      node = 1;
      for (int step = 1; step < level; step++)
        node = 2 * node + int'(key >= model[lane].tree[field * 256 + node][31:0]);
      return node;
    endfunction

    function bit node_key(int lane, int field, int node, output logic [31:0] key);
      logic [31:0] candidate;
      for (int step = 0; step < 255 * 3 + 2; step++) begin
        if (step < 255 * 3) candidate = model[lane].tree[field * 256 + 1 + step / 3][31:0] + 32'(step % 3) - 32'd1;
        else                candidate = step == 255 * 3 ? 32'h0000_0000 : 32'hFFFF_FFFF;
        if (path_node(lane, field, candidate, tree_level(node)) == node) begin
          key = candidate;
          return 1;
        end
      end
      key = '0;
      return 0;
    endfunction

    // Every lane looks up one key at line rate, so its level-6, level-7 and
    // level-8 nodes are read in every busy cycle. Writes go to exactly those
    // nodes, and a write that turns a compare is undone by the next one so
    // that the key keeps returning to the same nodes. A second phase writes
    // the nodes whose address differs in one bit from the node being read,
    // so that a bypass on a wrong address match shows.
    task run_bypass();
      int          restore_node  [LANES];
      int          restore_field [LANES];
      logic [63:0] restore_word  [LANES];
      int          base_node     [6];
      int          rewrites      [LANES];
      bit          above;
      int          other;
      int          start;
      int          candidate;
      int          field;
      int          level;
      int          node;
      logic [31:0] key;
      logic [31:0] boundary;
      logic [63:0] word;
      bit          taken;
      init_tables();
      single_inflight = 1;

      // one key per lane
      for (int lane = 0; lane < LANES; lane++) begin
        fixed_key[lane] = random_key(lane);
        if (fixed_key[lane].src_addr > 32'hFFFF_FFF0) fixed_key[lane].src_addr = 32'h8000_0000;
        if (fixed_key[lane].src_addr < 32'h10) fixed_key[lane].src_addr = 32'h10;
        if (fixed_key[lane].dst_addr > 32'hFFFF_FFF0) fixed_key[lane].dst_addr = 32'h7FFF_FFFF;
        if (fixed_key[lane].dst_addr < 32'h10) fixed_key[lane].dst_addr = 32'h10;
        header_mode[lane]   = HEADERS_LINE;
        header_phase[lane]  = rng.below(IDLE_WINDOW);
        key_mode[lane]      = KEYS_FIXED;
        restore_node[lane]  = 0;
      end

      repeat (2200) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (beats.size() >= 6 || !lane_settled(lane) || !rng.chance(30)) continue;

          // undo the last turned compare
          if (restore_node[lane] != 0) begin
            void'(send_write(SA_TREE + restore_field[lane], restore_node[lane], restore_word[lane], lane, 0));
            restore_node[lane] = 0;
            continue;
          end

          // a node on the path, at level 6, 7 or 8
          field    = rng.below(2);
          key      = field == 0 ? fixed_key[lane].src_addr : fixed_key[lane].dst_addr;
          node     = path_node(lane, field, key, rng.between(6, 8));
          word     = model[lane].tree[field * 256 + node];
          boundary = word[31:0];
          taken    = key >= boundary;
          case (rng.below(3))
            0: begin
              restore_node[lane]  = node;
              restore_field[lane] = field;
              restore_word[lane]  = word;
              boundary = taken ? key + 32'(rng.between(1, 3)) : key - 32'(rng.below(3));
            end
            1:       boundary = taken ? key - 32'(rng.below(4)) : key + 32'(rng.between(1, 4));
            default: ;
          endcase
          word = node >= 128 ? leaf_word(field, boundary) : tree_word(boundary);
          if (rng.chance(15)) void'(send_read(SA_TREE + field, node, lane));
          void'(send_write(SA_TREE + field, node, word, lane, 0));
        end
        tick();
      end

      // the lookups read a node while its neighbours in every address bit
      // are written, from both sides of each bit
      for (int round = 0; round < 12; round++) begin
        field = round % 2;
        level = 6 + (round / 2) % 3;
        if (round < 6) node = (1 << (level - 1)) + rng.below(1 << (level - 1));
        else           node = base_node[round - 6] ^ ((1 << (level - 1)) - 1);
        base_node[round % 6] = node;
        wait_settled();
        for (int lane = 0; lane < LANES; lane++) begin
          if (node_key(lane, field, node, key)) begin
            if (field == 0) fixed_key[lane].src_addr = key;
            else            fixed_key[lane].dst_addr = key;
          end
          // the other tree reads the written address, which must not bypass
          if (node_key(lane, 1 - field, node ^ 1, key)) begin
            if (field == 0) fixed_key[lane].dst_addr = key;
            else            fixed_key[lane].src_addr = key;
          end
        end

        // the new keys reach every level before the writes execute
        tick(LOOKUP_LATENCY);
        for (int bit_index = 0; bit_index < level - 1; bit_index++) begin
          boundary = 32'(rng.next());
          word     = level == 8 ? leaf_word(field, boundary) : tree_word(boundary);
          void'(send_write(SA_TREE + field, node ^ (1 << bit_index), word, rng.below(LANES), 1));
        end
      end

      // Each path node is rewritten right behind a read of another node of
      // its level whose boundary lies on the other side of the key, so the
      // write waits in the lane's buffer behind the read. Three rewrites in
      // four keep the boundary on its side of the key and leave the result
      // as it was, so a bypass that delivers the read word, or any other
      // word that turns the compare, shows. Headers run at 88% so that the
      // reads find idle slots quickly.
      wait_settled();
      for (int lane = 0; lane < LANES; lane++) begin
        header_mode[lane] = HEADERS_RANDOM;
        header_rate[lane] = 88;
        rewrites[lane]    = lane;
      end
      tick(LOOKUP_LATENCY);
      repeat (3600) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (beats.size() >= 12 || !lane_settled(lane)) continue;
          field = rewrites[lane] % 2;
          level = 6 + (rewrites[lane] / 2) % 3;
          key   = field == 0 ? fixed_key[lane].src_addr : fixed_key[lane].dst_addr;
          node  = path_node(lane, field, key, level);
          above = key < model[lane].tree[field * 256 + node][31:0];
          if (rewrites[lane] % 4 == 3) above = !above;
          if (key == 32'hFFFF_FFFF) above = 0;
          if (above) boundary = key + 32'd1 + 32'(rng.next() % (64'hFFFF_FFFF - 64'(key)));
          else       boundary = 32'(rng.next() % (64'(key) + 64'd1));
          word = level == 8 ? leaf_word(field, boundary) : tree_word(boundary);
          other = node;
          start = rng.below(1 << (level - 1));
          for (int step = 0; step < (1 << (level - 1)) && other == node; step++) begin
            candidate = (1 << (level - 1)) + (start + step) % (1 << (level - 1));
            if ((key >= model[lane].tree[field * 256 + candidate][31:0]) != (key >= boundary)) other = candidate;
          end
          void'(send_read(SA_TREE + field, other, lane));
          void'(send_write(SA_TREE + field, node, word, lane, 0));
          rewrites[lane]++;
        end
        tick();
      end
      stop_headers();
      read_back(16);
    endtask

    // ========================================================================
    // Run 4: posted writes on a busy lane
    // ========================================================================

    task command_on(int table_id, bit write, int lane, output int id);
      int entry;
      entry = reachable_entry(table_id);
      if (write) id = write_entry(table_id, entry, random_value(table_id, entry, lane), lane, 0);
      else       id = send_read(table_id, wide_table(table_id) ? 2 * entry : entry, lane);
    endtask

    task after_idle(int lane, int margin);
      longint idle;
      idle = last_idle[lane];
      while (last_idle[lane] == idle) tick();
      tick(margin);
    endtask

    task run_posted();
      int     busy;
      int     id;
      int     lane;
      int     table_id;
      int     first;
      int     kinds [7];
      longint baseline;
      longint other_worst;
      longint latency;
      kinds = '{SA_TREE, DA_TREE, SP_CLASS, TAG_MAP, PP, AP, FINAL};
      init_tables();
      busy = rng.below(LANES);

      // baseline on idle lanes
      baseline = 0;
      for (int kind = 0; kind < 14; kind++) begin
        lane     = (busy + 1 + rng.below(LANES - 1)) % LANES;
        table_id = kinds[kind % 7];
        command_on(table_id, kind < 7, lane, id);
        wait_response(id);
        if (response_latency[id] > baseline) baseline = response_latency[id];
      end
      $display("FIGURE idle_command_latency_cycles %0d", baseline);

      // burst of the guaranteed length on the busy lane
      header_mode[busy]  = HEADERS_LINE;
      header_phase[busy] = rng.below(IDLE_WINDOW);
      tick(IDLE_WINDOW);
      other_worst = 0;
      for (int round = 0; round < 3; round++) begin
        after_idle(busy, 24);
        command_on(PP, 1, busy, id);
        wait_response(id);
        if (response_latency[id] > baseline + 4)
          fail($sformatf("posted write on busy lane %0d took %0d cycles, idle lanes %0d",
                         busy, response_latency[id], baseline));
        for (int command = 0; command < 8; command++) begin
          lane     = (busy + 1 + rng.below(LANES - 1)) % LANES;
          table_id = kinds[rng.below(7)];
          command_on(table_id, rng.chance(60), lane, id);
          wait_response(id);
          latency = response_latency[id];
          if (latency > other_worst) other_worst = latency;
          if (latency > baseline + 4)
            fail($sformatf("command to lane %0d waited %0d cycles behind busy lane %0d (idle lanes %0d)",
                           lane, latency, busy, baseline));
        end
      end
      $display("FIGURE other_lane_latency_max_cycles %0d", other_worst);

      // commands for the busy lane itself
      after_idle(busy, 24);
      command_on(PP, 1, busy, id);
      command_on(PP, 0, busy, id);
      wait_response(id);
      $display("FIGURE busy_lane_macro_read_cycles %0d", response_latency[id]);
      if (response_latency[id] > baseline + 2 * POSTED_WAIT)
        fail($sformatf("macro read behind a posted write took %0d cycles", response_latency[id]));
      after_idle(busy, 4);
      command_on(DA_TREE, 0, busy, id);
      wait_response(id);
      $display("FIGURE busy_lane_rf_read_cycles %0d", response_latency[id]);
      if (response_latency[id] > baseline + POSTED_WAIT)
        fail($sformatf("register-file read on the busy lane took %0d cycles", response_latency[id]));
      wait_settled();
      after_idle(busy, 30);
      command_on(FINAL, 1, busy, first);
      command_on(AP, 1, busy, id);
      command_on(SP_BOUND, 0, busy, id);
      wait_response(id);
      $display("FIGURE busy_lane_write_chain_cycles %0d", cycle - response_taken[first]);
      flop_rewrite();
      flop_reads_behind_posted();
      read_back(16);
    endtask

    // ========================================================================
    // Flop tables rewritten behind back-to-back commands
    // ========================================================================

    function int port_interval(int lane, int field, logic [15:0] key);
      int node;
      int position;
      node = 1;
      for (int level = 1; level <= PORT_LEVELS; level++) begin
        position = ((2 * (node - (1 << (level - 1))) + 1) << (PORT_LEVELS - level)) - 1;
        node     = 2 * node + int'(position < PORT_BOUNDARIES && key >= model[lane].bound[field * 64 + position]);
      end
      return node - (1 << PORT_LEVELS);
    endfunction

    function bit interval_key(int lane, int field, int interval, inout logic [15:0] key);
      logic [15:0] candidate;
      for (int step = 0; step < 3 * PORT_BOUNDARIES + 2; step++) begin
        if (step < 3 * PORT_BOUNDARIES) candidate = model[lane].bound[field * 64 + step / 3] + 16'(step % 3) - 16'd1;
        else                            candidate = step == 3 * PORT_BOUNDARIES ? 16'h0000 : 16'hFFFF;
        if (port_interval(lane, field, candidate) == interval) begin
          key = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // Every flop entry is written by broadcast with a one-beat read right
    // behind it, so that another command follows each write closely in
    // every lane. Boundaries keep their values, so the lookups after it
    // reach every port interval of both fields.
    task flop_rewrite();
      logic [127:0] value;
      int           first;
      int           last;
      int           gap;
      int           reached;
      pcl_key_t     key;
      stop_headers();
      wait_settled();
      gap     = cfg_gap;
      cfg_gap = 0;
      for (int table_id = SA_TREE; table_id <= TAG_MAP; table_id++) begin
        first = table_id <= DA_TREE ? 1 : 0;
        last  = table_id <= DA_TREE ? 31 : table_entries(table_id) - 1;
        for (int entry = first; entry <= last; entry++) begin
          value = random_value(table_id, entry, 0);
          if (table_id <= DA_TREE) value[31:0] = model[0].tree[(table_id - SA_TREE) * 256 + entry][31:0];
          if (table_id == SP_BOUND || table_id == DP_BOUND) value[15:0] = model[0].bound[(table_id - SP_BOUND) * 64 + entry];
          broadcast_entry(table_id, entry, value);
          void'(send_read(PROTO_MAP, rng.below(8), rng.below(LANES)));
          while (beats.size() > 8) tick();
        end
      end
      wait_settled();
      cfg_gap = gap;

      reached = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        key_list[lane].delete();
        for (int interval = 0; interval <= PORT_BOUNDARIES; interval++) begin
          key = random_key(lane);
          reached += int'(interval_key(lane, 0, interval, key.src_port));
          reached += int'(interval_key(lane, 1, interval, key.dst_port));
          key_list[lane].push_back(key);
        end
        header_mode[lane]   = HEADERS_LINE;
        header_phase[lane]  = rng.below(IDLE_WINDOW);
        key_mode[lane]      = KEYS_LIST;
        key_list_rate[lane] = 100;
      end
      $display("INFO port intervals reached by lookups: %0d of %0d", reached, 2 * LANES * (PORT_BOUNDARIES + 1));
      tick(6 * (PORT_BOUNDARIES + 1));
      stop_headers();
    endtask

    // ========================================================================
    // Flop-table reads behind a posted write
    // ========================================================================

    function logic [127:0] distinct_value(int table_id, int entry, logic [127:0] taken [$]);
      logic [127:0] value;
      for (int tries = 0; tries < 64; tries++) begin
        value = random_value(table_id, entry, 0) & entry_mask(table_id, entry);
        if (!(value inside {taken})) return value;
      end
      fail($sformatf("bench: no distinct value for table %0d entry %0d", table_id, entry));
      return value;
    endfunction

    // One command pair, a posted write that leaves the lane's pending
    // register full and a flop-table read right behind it. The write puts
    // back the word that the entry holds, so lookups see no change.
    task read_behind_posted(int lane, int table_id, int index, int pp_entry, output longint latency);
      int id;
      void'(send_write(PP, pp_entry, model[lane].pp[pp_entry], lane, 0));
      id = send_read(table_id, index, lane);
      wait_response(id);
      latency = response_latency[id];
    endtask

    // Every flop table is read at an even and an odd index in every lane,
    // with each read held at the head of the lane's buffer behind a full
    // pending register. The held read must still use its own index, so the
    // entries around it are first written to distinct values. Headers run
    // at 90% so that the pending register waits a few cycles for an idle
    // slot at the crossproduct stage.
    task flop_reads_behind_posted();
      int           first [8];
      int           low;
      int           high;
      int           pp_entry;
      int           reads;
      int           waited;
      longint       latency;
      longint       idle_latency;
      logic [127:0] window [$];
      logic [127:0] value;
      stop_headers();
      wait_settled();

      // windows of four entries around an even index
      for (int table_id = SA_TREE; table_id <= TAG_MAP; table_id++) begin
        low   = table_id <= DA_TREE ? 1 : 0;
        high  = table_id <= DA_TREE ? 31 : table_entries(table_id) - 1;
        first[table_id] = 2 * rng.between((low + 1) / 2, (high - 1) / 2);
        window.delete();
        for (int entry = first[table_id] - 1; entry <= first[table_id] + 2; entry++) begin
          if (entry < low || entry > high) continue;
          value = distinct_value(table_id, entry, window);
          window.push_back(value);
          broadcast_entry(table_id, entry, value);
        end
      end
      wait_settled();

      // the same pairs on idle lanes give the latency of a read that does
      // not wait
      idle_latency = 0;
      for (int table_id = SA_TREE; table_id <= TAG_MAP; table_id++) begin
        pp_entry = reachable_entry(PP);
        read_behind_posted(rng.below(LANES), table_id, first[table_id] + rng.below(2), pp_entry, latency);
        if (latency > idle_latency) idle_latency = latency;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        header_mode[lane] = HEADERS_RANDOM;
        header_rate[lane] = 90;
        key_mode[lane]    = KEYS_RANDOM;
      end
      tick(LOOKUP_LATENCY);

      reads  = 0;
      waited = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        pp_entry = reachable_entry(PP);
        for (int table_id = SA_TREE; table_id <= TAG_MAP; table_id++) begin
          for (int parity = 0; parity < 2; parity++) begin
            read_behind_posted(lane, table_id, first[table_id] + parity, pp_entry, latency);
            reads++;
            if (latency > idle_latency) waited++;
          end
        end
      end
      $display("INFO flop reads behind a posted write: %0d of %0d held (idle latency %0d cycles)",
               waited, reads, idle_latency);
      if (2 * waited < reads) fail("bench: too few flop reads were held behind the pending register");
      stop_headers();
    endtask

    // ========================================================================
    // Run 5: reset edge
    // ========================================================================

    task reset_edge_case(bit header_early, bit header_on_time, bit beat_early, bit write_packet);
      int     id;
      longint release_edge;
      stop_headers();
      wait_settled();
      for (int lane = 0; lane < LANES; lane++) header_mode[lane] = rng.chance(50) ? HEADERS_LINE : HEADERS_OFF;
      reset_block(RESET_MINIMUM);
      release_edge = cycle;
      for (int lane = 0; lane < LANES; lane++) header_mode[lane] = HEADERS_OFF;
      tick(RESET_DEPTH - 2);

      // cycle D-1
      for (int lane = 0; lane < LANES; lane++) force_valid[lane] = header_early;
      if (beat_early) begin
        if (write_packet)
          id = send_write(SP_CLASS, rng.below(PORT_BOUNDARIES + 1), {60'b0, port_code(0)}, rng.below(LANES), 0);
        else              id = send_read(SA_TREE, rng.between(1, 255), rng.below(LANES));
      end
      tick(1);

      // cycle D
      for (int lane = 0; lane < LANES; lane++) force_valid[lane] = header_on_time;
      if (!beat_early) begin
        if (write_packet) id = send_write(DA_TREE, rng.between(1, 31), rng.next(), rng.below(LANES), 1);
        else              id = send_read(AP, 2 * reachable_entry(AP) + 1, rng.below(LANES));
      end
      tick(1);
      all_headers(HEADERS_LINE);
      wait_response(id);
      if (response_taken[id] != release_edge + RESET_DEPTH + (write_packet ? 1 : 0))
        fail($sformatf("packet after reset taken at edge %0d, release at %0d", response_taken[id], release_edge));
      traffic(150, 30, 40, 5);
    endtask

    function string entry_figure(int step, string from);
      if (step < 0) return "never";
      return $sformatf("%s+%0d", from, step);
    endfunction

    // Reset entry under traffic. A beat is offered in every cycle from just
    // before R to R + 5, every lane runs headers at line rate, and with hold
    // set a response waits at cfg_out with cfg_out_ready low. Without hold
    // the cfg_in buffer has room, so cfg_in_ready falls for the reset alone.
    task reset_entry_case(int length, bit hold);
      int     id;
      longint start;
      stop_headers();
      wait_settled();
      all_headers(HEADERS_LINE);
      tick(LOOKUP_LATENCY + 2);
      if (hold) begin
        ready_mode = READY_RANDOM;
        ready_rate = 0;
        void'(send_read(SA_TREE, rng.between(1, 255), rng.below(LANES)));
        start = cycle;
        while (cfg_out_valid !== 1'b1) begin
          if (cycle - start > 200) fail("bench: no response waiting before the reset");
          tick();
        end
      end
      for (int count = 0; count < 16; count++) void'(send_read(PROTO_MAP, rng.below(8), rng.below(LANES)));
      tick(rng.between(1, 3));

      // edges R to R + 5 with a beat offered
      reset_drive = 1'b0;
      tick(1);
      start = cycle;
      tick(5);
      if (beats.size() == 0) fail("bench: no beat left to offer at R + 5");
      beats.delete();
      beat_shown = 0;
      sent_writes.delete();
      tick(length - 6);
      reset_drive = 1'b1;
      ready_mode  = READY_ALWAYS;
      tick(1);

      // a beat offered from E + 1, taken at E + D
      id = send_read(PROTO_MAP, rng.below(8), rng.below(LANES));
      wait_response(id);
      while (exit_result_first < 0 && cycle - reset_release < 4 * LOOKUP_LATENCY) tick();
      $display("INFO reset of %0d edges at R = %0d, response %0s: cfg_in_ready low from %0s, res_valid last high at %0s, cfg_out_valid last high at %0s",
               length, start, hold ? "held" : "free", entry_figure(entry_ready_low, "R"),
               entry_figure(entry_result_last, "R"), entry_figure(entry_response_last, "R"));
      $display("INFO release at E = %0d: cfg_in_ready high from %0s, res_valid first high at %0s, cfg_out_valid first high at %0s",
               reset_release, entry_figure(exit_ready_high, "E"), entry_figure(exit_result_first, "E"),
               entry_figure(exit_response_first, "E"));
      if (!hold && entry_ready_low != CFG_IN_RESET)
        fail($sformatf("cfg_in_ready fell at R+%0d with room in the cfg_in buffer", entry_ready_low));
      if (hold && entry_response_last != RESET_DEPTH)
        fail($sformatf("held response left cfg_out_valid high until R+%0d", entry_response_last));
      if (exit_ready_high != RESET_DEPTH || exit_result_first <= RESET_DEPTH || exit_response_first <= RESET_DEPTH)
        fail("bench: reset exit seen at the wrong edges");
      traffic(100, 30, 40, 5);
    endtask

    task run_reset_edge();
      init_tables();
      all_headers(HEADERS_LINE);
      traffic(200, 30, 40, 5);
      reset_edge_case(1, 1, 1, 0);
      reset_edge_case(1, 0, 1, 1);
      reset_edge_case(0, 1, 0, 0);
      reset_edge_case(1, 1, 0, 1);
      reset_entry_case(RESET_MINIMUM, 0);
      reset_entry_case(RESET_MINIMUM + 3, 1);
      reset_entry_case(RESET_MINIMUM + 1, 0);
      stop_headers();
      read_back(24);
    endtask

    // ========================================================================
    // Run 6: packet bus through reset
    // ========================================================================

    task flop_traffic(int cycles);
      int table_id;
      int entry;
      int lane;
      repeat (cycles) begin
        if (beats.size() < 4 && rng.chance(40)) begin
          table_id = rng.below(8);
          entry    = table_id < 2 ? rng.between(1, 255) : reachable_entry(table_id);
          lane     = rng.below(LANES);
          if (rng.chance(50) && model[lane].is_set(table_id, entry)) void'(send_read(table_id, entry, lane));
          else if (write_allowed(lane, 0, table_id, entry)) void'(write_entry(table_id, entry, rng.wide(), lane, 0));
        end
        tick();
      end
    endtask

    task run_pbus_reset();
      single_inflight = 1;
      flop_traffic(300);
      reset_block(RESET_MINIMUM);
      tick(RESET_DEPTH);
      settle_after_reset();
      flop_traffic(200);
      reset_block(RESET_MINIMUM + 9);
      tick(RESET_DEPTH);
      settle_after_reset();
      flop_traffic(200);
    endtask

    // ========================================================================
    // Run 7: reset at a random cycle
    // ========================================================================

    task random_reset_round();
      int id;
      traffic(rng.between(150, 700), 50, 40, 6);
      reset_block(RESET_MINIMUM);
      tick(RESET_DEPTH - 1);

      // first accepting cycle: a header on every lane and a read
      for (int lane = 0; lane < LANES; lane++) force_valid[lane] = 1;
      id = -1;
      for (int lane = 0; lane < LANES && id < 0; lane++)
        if (uncertain_valid[lane]) id = send_read(uncertain[lane].table_id,
                                                  wide_table(uncertain[lane].table_id) ? 2 * uncertain[lane].entry + 1
                                                                                       : uncertain[lane].entry, lane);
      if (id < 0) id = send_read(SA_TREE, rng.between(1, 255), rng.below(LANES));
      tick(1);
      wait_response(id);
      settle_after_reset();
      read_back(24);
    endtask

    task run_reset_random();
      init_tables();
      single_inflight = 1;
      all_headers(HEADERS_LINE);
      header_mode[rng.below(LANES)] = HEADERS_RANDOM;
      cfg_gap = 15;
      random_reset_round();
      random_reset_round();
      traffic(200, 40, 40, 6);
      stop_headers();
    endtask

    // ========================================================================
    // Run 8: malformed packets
    // ========================================================================

    task malformed(logic [63:0] header, int length, int status);
      int id;
      id = next_id++;
      for (int beat = 0; beat < length; beat++)
        push_beat(beat == 0 ? header : rng.next(), beat == length - 1, id, pause_before_beat());
      if (rng.chance(50)) void'(send_read(SP_CLASS, rng.chance(50) ? 0 : PORT_BOUNDARIES, rng.below(LANES)));
      expect_status(id, status);
    endtask

    function int table_last(int table_id);
      case (table_id)
        SA_TREE, DA_TREE:   return 255;
        SP_BOUND, DP_BOUND: return PORT_BOUNDARIES - 1;
        SP_CLASS, DP_CLASS: return PORT_BOUNDARIES;
        PROTO_MAP, TAG_MAP: return 7;
        AP:                 return 511;
        PP:                 return 255;
        default:            return 1023;
      endcase
    endfunction

    task run_malformed();
      logic [7:0]  opcodes [6];
      int          first;
      int          last;
      int          lane;
      logic [63:0] header;
      opcodes = '{8'h00, 8'h03, 8'h04, 8'h81, 8'hFF, 8'h10};
      cfg_gap = 20;

      // known contents at the edges of every table
      for (int table_id = 0; table_id < TABLES; table_id++) begin
        first = table_id < 2 ? 1 : 0;
        last  = entry_of(table_id, table_last(table_id));
        for (int entry = first; entry <= first + 1; entry++) void'(write_entry(table_id, entry, rng.wide(), 0, 1));
        for (int entry = last - 1; entry <= last; entry++) void'(write_entry(table_id, entry, rng.wide(), 0, 1));
        if (table_id < 2) void'(write_entry(table_id, 128, rng.wide(), 0, 1));
      end
      wait_quiet();

      // opcodes
      foreach (opcodes[i]) begin
        lane = rng.below(LANES);
        malformed(header_for(opcodes[i], 1'(i), lane, rng.below(16), rng.below(1024)), 1 + i % 3, STATUS_BAD_OPCODE);
      end

      // lengths
      malformed(header_for(OPCODE_WRITE, 0, 2, SA_TREE, 1), 1, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_WRITE, 1, 3, FINAL, 1023), 1, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_READ, 0, 4, PP, 0), 2, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_WRITE, 0, 5, SP_BOUND, 0), 3, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_READ, 0, 6, AP, 1), 3, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_WRITE, 1, 7, TAG_MAP, 7), 5, STATUS_BAD_LENGTH);
      malformed(header_for(OPCODE_WRITE, 0, 1, 13, 1023), 4, STATUS_BAD_LENGTH);

      // addresses at and beyond the edge of every table
      for (int table_id = 0; table_id < 16; table_id++) begin
        lane = rng.below(LANES);
        if (table_id >= TABLES) begin
          malformed(header_for(OPCODE_WRITE, 1'(table_id), lane, table_id, rng.below(1024)), 2, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_READ, 0, lane, table_id, 0), 1, STATUS_BAD_ADDRESS);
          continue;
        end
        if (table_id < 2) begin
          malformed(header_for(OPCODE_WRITE, 0, lane, table_id, 0), 2, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_READ, 0, lane, table_id, 0), 1, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_WRITE, 1, lane, table_id, 0), 2, STATUS_BAD_ADDRESS);
        end
        if (table_id != FINAL) begin
          malformed(header_for(OPCODE_WRITE, 0, lane, table_id, table_last(table_id) + 1), 2, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_WRITE, 1, lane, table_id, 1023), 2, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_READ, 0, lane, table_id, table_last(table_id) + 1), 1, STATUS_BAD_ADDRESS);
          malformed(header_for(OPCODE_READ, 1, lane, table_id, 1023), 1, STATUS_BAD_ADDRESS);
        end
        void'(send_read(table_id, table_last(table_id), lane));
        void'(send_read(table_id, table_id < 2 ? 1 : 0, lane));
      end

      // broadcast reads
      malformed(header_for(OPCODE_READ, 1, 0, SA_TREE, 1), 1, STATUS_BAD_BROADCAST);
      malformed(header_for(OPCODE_READ, 1, 5, FINAL, 1023), 1, STATUS_BAD_BROADCAST);
      malformed(header_for(OPCODE_READ, 1, 3, SP_CLASS, PORT_BOUNDARIES), 1, STATUS_BAD_BROADCAST);
      malformed(header_for(OPCODE_READ, 1, 7, PP, 256), 1, STATUS_BAD_ADDRESS);
      malformed(header_for(OPCODE_READ, 1, 2, AP, 3), 2, STATUS_BAD_LENGTH);

      // lower half alone, in every lane
      for (int target = 0; target < LANES; target++) begin
        for (int table_id = AP; table_id <= FINAL; table_id += 2) begin
          header = header_for(OPCODE_WRITE, 0, target, table_id, 2 * (rng.below(2) * table_last(table_id) / 2));
          malformed(header, 2, STATUS_NOT_STAGED);
        end
      end
      wait_quiet();

      // nothing changed
      for (int table_id = 0; table_id < TABLES; table_id++) begin
        first = table_id < 2 ? 1 : 0;
        last  = entry_of(table_id, table_last(table_id));
        for (int target = 0; target < LANES; target++) begin
          read_entry(table_id, first, target);
          read_entry(table_id, last, target);
        end
        if (table_id < 2) read_entry(table_id, 128, rng.below(LANES));
        wait_quiet();
      end
    endtask

    // ========================================================================
    // Run 9: response back-pressure
    // ========================================================================

    task run_backpressure();
      logic [63:0] value;
      int          first;

      // every flop entry holds a word and its complement
      for (int table_id = SA_TREE; table_id <= TAG_MAP; table_id++) begin
        first = table_id <= DA_TREE ? 1 : 0;
        for (int entry = first; entry < (table_id <= DA_TREE ? 32 : table_entries(table_id)); entry++) begin
          value = rng.next();
          for (int pass = 0; pass < 2; pass++) begin
            void'(write_entry(table_id, entry, {64'b0, pass == 0 ? value : ~value}, rng.below(LANES), 1));
            void'(send_read(table_id, entry, (entry + 4 * pass + table_id) % LANES));
          end
          while (beats.size() > 8) tick();
        end
      end
      for (int table_id = 0; table_id < TABLES; table_id++)
        for (int count = 0; count < 4; count++)
          void'(write_entry(table_id, reachable_entry_any(table_id), rng.wide(), 0, 1));
      wait_quiet();
      ready_mode      = READY_STRETCH;
      stretch_low_max = 300;
      cfg_gap         = 10;
      repeat (2400) begin
        if (beats.size() < 6) backpressure_command();
        tick();
      end
      ready_mode = READY_RANDOM;
      ready_rate = 30;
      repeat (400) begin
        if (beats.size() < 6) backpressure_command();
        tick();
      end
      ready_mode = READY_ALWAYS;
      wait_quiet();
      $display("FIGURE ready_low_cycles %0d", ready_low_seen);
      if (ready_low_seen == 0) fail("cfg_in_ready never fell while the responses were held");
      stalled_rf_reads();
    endtask

    function int reachable_entry_any(int table_id);
      case (table_id)
        SA_TREE, DA_TREE: return rng.between(1, 255);
        default:          return rng.below(table_entries(table_id));
      endcase
    endfunction

    function void backpressure_command();
      int table_id;
      int entry;
      int lane;
      int index;
      table_id = rng.below(TABLES);
      entry    = reachable_entry_any(table_id);
      lane     = rng.below(LANES);
      if (rng.chance(45)) begin
        for (int tries = 0; tries < 8 && !model[lane].is_set(table_id, entry); tries++)
          entry = reachable_entry_any(table_id);
        index = wide_table(table_id) ? 2 * entry + rng.below(2) : entry;
        if (model[lane].is_set(table_id, entry)) void'(send_read(table_id, index, lane));
      end else begin
        void'(write_entry(table_id, entry, rng.wide(), lane, rng.chance(10)));
      end
    endfunction

    // ========================================================================
    // Register-file reads behind a full ring
    // ========================================================================

    // With cfg_out held, reads for one lane fill the ring back from the
    // encoder, so the read at that lane's head does its register-file access
    // while the next stage has no room. Its data must still be the word read
    // when the responses are let go.
    task stalled_rf_reads();
      int     nodes [$];
      int     node;
      int     waiting;
      int     still;
      longint start;

      // two nodes of each register-file level in both trees
      for (int field = 0; field < 2; field++) begin
        for (int level = 6; level <= 8; level++) begin
          for (int count = 0; count < 2; count++) begin
            node = (1 << (level - 1)) + rng.below(1 << (level - 1));
            nodes.push_back(256 * field + node);
            void'(write_entry(SA_TREE + field, node, rng.wide(), rng.below(LANES), 1));
          end
        end
      end
      wait_quiet();

      for (int lane = 0; lane < LANES; lane++) begin
        // responses held
        ready_mode = READY_RANDOM;
        ready_rate = 0;
        for (int count = 0; count < 40; count++) begin
          node = nodes[rng.below(nodes.size())];
          void'(send_read(SA_TREE + node / 256, node % 256, lane));
        end

        // full once no beat has been taken for a while
        still = 0;
        start = cycle;
        while (still < 24 && cycle - start < 600) begin
          waiting = beats.size();
          tick();
          still = beats.size() == waiting ? still + 1 : 0;
        end
        if (beats.size() == 0) fail($sformatf("bench: reads for lane %0d did not fill the ring", lane));
        ready_mode = READY_ALWAYS;
        wait_quiet();
      end
    endtask

    // ========================================================================
    // Run 10: write order of an AP word and a level-8 class
    // ========================================================================

    function logic [15:0] final_result(int lane, logic [7:0] apc, logic [3:0] ppc);
      logic [127:0] word;
      word = model[lane].final_word[{apc, ppc[3]}];
      return word[16 * int'(ppc[2:0]) +: 16];
    endfunction

    task write_order_round(int lane);
      pcl_key_t     key;
      pcl_trace_t   trace;
      logic [5:0]   unused;
      logic [5:0]   old_class;
      logic [7:0]   old_code;
      logic [7:0]   stale_code;
      logic [7:0]   new_code;
      int           ap_word;
      int           leaf;
      bit           right;
      logic [127:0] value;
      logic [127:0] final_value;
      logic [63:0]  leaf_value;
      int           id;
      logic [31:0]  other;

      // an interval and a class that no interval uses
      key   = random_key(lane);
      trace = model[lane].lookup(key);
      leaf  = path_node(lane, 1, key.dst_addr, 8);
      right = key.dst_addr >= model[lane].tree[256 + leaf][31:0];
      old_class = trace.da_class;
      old_code  = trace.apc;
      unused    = old_class;
      for (int tries = 0; tries < 200 && (unused inside {da_classes}); tries++)
        unused = {da_high[rng.below(2)], 4'(rng.below(16))};
      if (unused inside {da_classes}) fail("bench: no unused destination class left");
      ap_word = int'({trace.sa_class, unused[5:4]});

      // two codes whose final entries differ from the old result and each other
      stale_code = ap_codes[rng.below(16)];
      new_code   = ap_codes[rng.below(16)];
      for (int tries = 0; tries < 64 && (stale_code == old_code || new_code == old_code || new_code == stale_code);
           tries++) begin
        stale_code = ap_codes[rng.below(16)];
        new_code   = ap_codes[rng.below(16)];
      end
      for (int code = 0; code < 2; code++) begin
        final_value = model[lane].final_word[{code == 0 ? stale_code : new_code, trace.ppc[3]}];
        final_value[16 * int'(trace.ppc[2:0]) +: 16] = {trace.action, trace.rule} ^ 16'(code + 1) ^
                                                       16'(rng.below(256) << 4);
        void'(write_entry(FINAL, int'({code == 0 ? stale_code : new_code, trace.ppc[3]}), final_value, lane, 0));
      end
      value = model[lane].ap[ap_word];
      value[8 * int'(unused[3:0]) +: 8] = stale_code;
      void'(write_entry(AP, ap_word, value, lane, 0));
      wait_settled();
      if (final_result(lane, stale_code, trace.ppc) == final_result(lane, new_code, trace.ppc) ||
          final_result(lane, stale_code, trace.ppc) == final_result(lane, old_code, trace.ppc) ||
          final_result(lane, new_code, trace.ppc) == final_result(lane, old_code, trace.ppc))
        fail("bench: write order results not distinct");

      // lookups in the interval, and elsewhere
      key_list[lane].delete();
      key_list[lane].push_back(key);
      for (int step = 0; step < 8; step++) begin
        other = key.dst_addr + 32'(rng.between(-2, 2));
        if (path_node(lane, 1, other, 8) == leaf && (other >= model[lane].tree[256 + leaf][31:0]) == right) begin
          key.dst_addr = other;
          key_list[lane].push_back(key);
        end
      end
      key_mode[lane]      = KEYS_LIST;
      key_list_rate[lane] = 85;
      tick(2 * LOOKUP_LATENCY);

      // AP word first, then the class, each after the last response
      value[8 * int'(unused[3:0]) +: 8] = new_code;
      id = write_entry(AP, ap_word, value, lane, 0);
      wait_response_header(id);
      leaf_value = model[lane].tree[256 + leaf];
      if (right) leaf_value[43:38] = unused;
      else       leaf_value[37:32] = unused;
      id = send_write(DA_TREE, leaf, leaf_value, lane, 0);
      wait_response(id);
      da_classes.push_back(unused);
      tick(POSTED_WAIT + LOOKUP_LATENCY + 8);
    endtask

    task wait_lane_settled(int lane, int limit = POSTED_WAIT + 3000);
      longint start;
      start = cycle;
      while (!lane_settled(lane)) begin
        if (cycle - start > limit) fail($sformatf("table writes of lane %0d did not settle", lane));
        tick();
      end
    endtask

    function bit order_case_for(int lane, int pair, output pcl_key_t key, output order_case_t order);
      for (int tries = 0; tries < 200; tries++) begin
        key = random_key(lane);
        if (build_order_case(model[lane], rng, pair, key, order)) return 1;
      end
      return 0;
    endfunction

    // One pair sent back to back as the source allows, its first write's
    // last beat taken at edge a, and one lookup of the pair's key at edge
    // a + offset on every lane that the pair writes. No other header runs,
    // so the posted write is not held by lookups.
    task order_round(int pair, int lane, bit broadcast, int offset);
      order_case_t order;
      order_case_t lane_order [LANES];
      bit          probed     [LANES];
      pcl_key_t    key;
      longint      first_edge;
      longint      last_edge;
      int          first_id;
      int          second_id;
      int          probes;

      for (int target = 0; target < LANES; target++)
        if (broadcast || target == lane) wait_lane_settled(target);
      wait_quiet();
      if (!order_case_for(lane, pair, key, order))
        fail($sformatf("bench: no key of lane %0d for the pair %s", lane, pair_name(pair)));

      // a key that tells the second write alone apart, in every lane probed
      probes = 0;
      for (int target = 0; target < LANES; target++) begin
        lane_order[target] = order;
        probed[target]     = (broadcast || target == lane) && order_results(model[target], key, lane_order[target]);
        if (probed[target]) begin
          fixed_key[target] = key;
          key_mode[target]  = KEYS_FIXED;
          probes++;
        end
      end
      if (probes == 0) fail("bench: write pair seen on no lane");

      first_edge = cycle + 1 - ORDER_FIRST_OFFSET;
      last_edge  = first_edge + ORDER_LAST_OFFSET + LOOKUP_LATENCY;
      for (longint next = cycle + 1; next <= last_edge; next++) begin
        if (next == first_edge + offset) begin
          for (int target = 0; target < LANES; target++) begin
            if (!probed[target]) continue;
            force_valid[target]    = 1;
            order_armed[target]    = 1;
            order_taken[target]    = next;
            order_offset[target]   = offset;
            order_expected[target] = lane_order[target];
          end
        end
        if (next == first_edge - (wide_table(order.first_table) ? 3 : 1)) begin
          first_id = write_entry(order.first_table, order.first_entry, order.first_value, lane, broadcast);
          if (wide_table(order.second_table)) begin
            void'(send_write(order.second_table, 2 * order.second_entry + 1, order.second_value[127:64],
                             lane, broadcast));
            second_id = send_write(order.second_table, 2 * order.second_entry, order.second_value[63:0],
                                   lane, broadcast);
          end else begin
            second_id = send_write(order.second_table, order.second_entry, order.second_value[63:0],
                                   lane, broadcast);
          end
        end
        tick();
      end

      if (response_taken[first_id] != first_edge ||
          response_taken[second_id] != first_edge + (wide_table(order.second_table) ? 4 : 2))
        fail($sformatf("bench: write pair taken at edges %0d and %0d, not back to back from %0d",
                       response_taken[first_id], response_taken[second_id], first_edge));
      for (int target = 0; target < LANES; target++)
        if (order_armed[target]) fail($sformatf("bench: write order lookup of lane %0d not checked", target));
      wait_quiet();
      note_response(0, first_id, first_edge);
      note_response(1, second_id, first_edge);
    endtask

    // earliest and latest response header of each write, from edge a
    function void note_response(int write, int id, longint first_edge);
      longint step;
      step = response_taken[id] + response_latency[id] - first_edge;
      if (step < order_response[write][0]) order_response[write][0] = step;
      if (step > order_response[write][1]) order_response[write][1] = step;
    endfunction

    // Each pair keeps to one lane, because the edges at which a lane could
    // see it out of order move with the lane's place in the ring.
    function int order_lane(int pair);
      case (pair)
        PAIR_NODE_AP:     return 3;
        PAIR_LEVEL6_LEAF: return 2;
        PAIR_BOUND_CLASS: return 5;
        PAIR_BOUND_PP:    return 6;
        PAIR_MAP_PP:      return 7;
        default:          return 0;
      endcase
    endfunction

    // Every pair at every offset, the broadcast pairs while all lanes still
    // hold the same tables. The writes go back to back, so only the lane's
    // own spacing of table writes keeps their order.
    task write_order_pairs(bit broadcast);
      int gap;
      stop_headers();
      gap     = cfg_gap;
      cfg_gap = 0;
      foreach (order_seen[state]) order_seen[state] = 0;
      foreach (order_response[write]) order_response[write] = '{NEVER, -NEVER};
      for (int offset = ORDER_FIRST_OFFSET; offset <= ORDER_LAST_OFFSET; offset++) begin
        if (broadcast) begin
          order_round(PAIR_MAP_FINAL, rng.below(LANES), 1, offset);
          order_round(PAIR_BOUND_CLASS, rng.below(LANES), 1, offset);
        end else begin
          for (int pair = 0; pair < PAIRS; pair++) order_round(pair, order_lane(pair), 0, offset);
        end
      end
      cfg_gap = gap;
      for (int lane = 0; lane < LANES; lane++) key_mode[lane] = KEYS_RANDOM;
      $display("INFO %0s write pairs: %0d lookups on the old tables, %0d on a newer state",
               broadcast ? "broadcast" : "lane", order_seen[0], order_seen[1]);
      $display("INFO %0s write pairs: first response at a+%0d to a+%0d, second at a+%0d to a+%0d",
               broadcast ? "broadcast" : "lane", order_response[0][0], order_response[0][1],
               order_response[1][0], order_response[1][1]);
    endtask

    task run_write_order();
      int lane;
      init_tables();
      write_order_pairs(1);
      lane = rng.below(LANES);
      all_headers(HEADERS_LINE);
      for (int round = 0; round < 6; round++) write_order_round(rng.chance(50) ? lane : rng.below(LANES));
      write_order_pairs(0);
      all_headers(HEADERS_LINE);
      traffic(200, 40, 40, 6);
      stop_headers();
    endtask

    // ========================================================================
    // Run 11: reset after the response of a posted write
    // ========================================================================

    task reset_posted_round(int table_id);
      localparam int LANE = LANES - 1;
      pcl_key_t     key;
      pcl_trace_t   trace;
      int           entry;
      int           id;
      logic [127:0] value;
      longint       idle;
      key   = random_key(LANE);
      trace = model[LANE].lookup(key);
      case (table_id)
        AP: begin
          entry = int'(trace.ap_word);
          value = model[LANE].ap[entry];
          for (int tries = 0; tries < 32 && value[8 * int'(trace.da_class[3:0]) +: 8] == trace.apc; tries++)
            value[8 * int'(trace.da_class[3:0]) +: 8] = ap_codes[rng.below(16)];
        end
        PP: begin
          entry = int'(trace.pp_word);
          value = {64'b0, model[LANE].pp[entry]};
          value[4 * int'({trace.proto_class, trace.tag_class}) +: 4] = ~trace.ppc;
        end
        default: begin
          entry = int'(trace.final_entry);
          value = rng.wide();
          value[16 * int'(trace.ppc[2:0]) +: 16] = ~{trace.action, trace.rule};
        end
      endcase
      key_list[LANE].delete();
      key_list[LANE].push_back(key);
      key_mode[LANE]      = KEYS_LIST;
      key_list_rate[LANE] = 50;

      // upper half early, lower half just after an idle slot
      if (wide_table(table_id)) begin
        id = send_write(table_id, 2 * entry + 1, value[127:64], LANE, 0);
        wait_response(id);
      end
      after_idle(LANE, 20);
      idle = last_idle[LANE];
      id = send_write(table_id, wide_table(table_id) ? 2 * entry : entry, value[63:0], LANE, 0);
      wait_response_header(id);
      if (cycle + 1 > idle + IDLE_WINDOW)
        fail("bench: lane 7 had an idle slot before the reset");
      reset_block(RESET_MINIMUM);
      tick(RESET_DEPTH);
      if (uncertain_valid[LANE]) fail("bench: posted write left undecided");

      // the word is in the table
      read_entry(table_id, entry, LANE);
      wait_quiet();
      tick(2 * IDLE_WINDOW);
    endtask

    task run_reset_posted();
      init_tables();
      all_headers(HEADERS_LINE);
      header_mode[LANES - 1] = HEADERS_LINE;
      tick(IDLE_WINDOW);
      reset_posted_round(FINAL);
      reset_posted_round(FINAL);
      reset_posted_round(AP);
      reset_posted_round(PP);
      stop_headers();
      read_back(16, 8'h80);
    endtask

    // ========================================================================
    // Run 12: reset between beats
    // ========================================================================

    task run_reset_beats();
      int          id;
      int          node;
      int          lane;
      logic [63:0] header;
      single_inflight = 1;
      cfg_gap = 10;
      for (int entry = 0; entry < 8; entry++) begin
        void'(write_entry(PROTO_MAP, entry, rng.wide(), 0, 1));
        void'(write_entry(SA_TREE, entry + 1, rng.wide(), 0, 1));
        void'(write_entry(AP, entry, rng.wide(), 0, 1));
        void'(write_entry(FINAL, entry, rng.wide(), 0, 1));
      end
      wait_quiet();

      // a reset empties the staging register
      for (int round = 0; round < 2; round++) begin
        id = send_write(round == 0 ? AP : FINAL, 2 * (round + 2) + 1, rng.next(), rng.below(LANES), 1);
        wait_response(id);
        tick(rng.below(4));
        reset_block(RESET_MINIMUM);
        tick(RESET_DEPTH - 1);
        id = send_write(round == 0 ? AP : FINAL, 2 * (round + 2), rng.next(), rng.below(LANES), 1);
        expect_status(id, STATUS_NOT_STAGED);
        for (int target = 0; target < LANES; target++) read_entry(round == 0 ? AP : FINAL, round + 2, target);
        wait_quiet();
      end

      // a refused lower half, then reset, then the staged word's lower half
      lane = rng.below(LANES);
      void'(send_write(FINAL, 2 * 5 + 1, rng.next(), lane, 0));
      id = send_write(FINAL, 2 * 6, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      reset_block(RESET_MINIMUM);
      tick(RESET_DEPTH - 1);
      id = send_write(FINAL, 2 * 5, rng.next(), lane, 0);
      expect_status(id, STATUS_NOT_STAGED);
      read_entry(FINAL, 5, lane);
      void'(write_entry(FINAL, 5, rng.wide(), lane, 0));
      read_entry(FINAL, 5, lane);
      wait_quiet();

      // reset after the first beat of a write
      for (int round = 0; round < 3; round++) begin
        lane = rng.below(LANES);
        node = rng.between(1, 8);
        id = next_id++;
        push_beat(header_for(OPCODE_WRITE, round == 2, lane, SA_TREE, node), 1'b0, id, 0);
        push_beat(rng.next(), 1'b1, id, 1000);
        while (beats.size() > 1) tick();
        tick(rng.below(3));
        reset_block(RESET_MINIMUM + round);
        tick(RESET_DEPTH - 1);
        // the next beat must open a new packet
        id = send_read(SA_TREE, node, lane);
        void'(send_read(PROTO_MAP, rng.below(8), lane));
        wait_quiet();
      end

      // reset in the middle of a long packet
      id = next_id++;
      header = header_for(OPCODE_WRITE, 0, 3, AP, 1);
      for (int beat = 0; beat < 3; beat++) push_beat(beat == 0 ? header : rng.next(), 1'b0, id, beat == 2 ? 1000 : 0);
      while (beats.size() > 1) tick();
      reset_block(RESET_MINIMUM);
      tick(RESET_DEPTH - 1);
      void'(send_write(AP, 1, rng.next(), 3, 0));
      id = send_write(AP, 0, rng.next(), 3, 0);
      expect_status(id, STATUS_OK);

      // reset with a response half sent
      for (int round = 0; round < 3; round++) begin
        ready_mode = READY_HEADER;
        lane = rng.below(LANES);
        if (round == 1) void'(write_entry(TAG_MAP, rng.below(8), rng.wide(), lane, 0));
        else            void'(send_read(AP, rng.below(16), lane));
        void'(send_read(SA_TREE, rng.between(1, 8), lane));
        while (!response_half) tick();
        tick(rng.between(1, 6));
        reset_block(RESET_MINIMUM);
        ready_mode = READY_ALWAYS;
        tick(RESET_DEPTH - 1);
        settle_after_reset();
        void'(send_read(PROTO_MAP, rng.below(8), lane));
        void'(write_entry(AP, rng.below(8), rng.wide(), lane, 0));
        read_entry(AP, rng.below(8), lane);
        wait_quiet();
      end
      for (int entry = 0; entry < 8; entry++) begin
        read_entry(PROTO_MAP, entry, rng.below(LANES));
        read_entry(SA_TREE, entry + 1, rng.below(LANES));
      end
      wait_quiet();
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
        "workload":     run_workload();
        "staging":      run_staging();
        "bypass":       run_bypass();
        "posted":       run_posted();
        "reset_edge":   run_reset_edge();
        "pbus_reset":   run_pbus_reset();
        "reset_random": run_reset_random();
        "malformed":    run_malformed();
        "backpressure": run_backpressure();
        "write_order":  run_write_order();
        "reset_posted": run_reset_posted();
        "reset_beats":  run_reset_beats();
        default:        fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
