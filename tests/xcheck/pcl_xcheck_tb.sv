// ============================================================================
// pcl_xcheck_tb.sv : four-state check of the control outputs
// ============================================================================

`timescale 1ps/1ps

module pcl_xcheck_tb;

  import pcl_pkg::*;

  localparam int PERIOD_PS    = 833;
  localparam int LOW_PS       = 417;
  localparam int HIGH_PS      = PERIOD_PS - LOW_PS;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_EDGE   = RESET_CYCLES + 1;
  localparam int RUN_CYCLES   = 200;
  localparam int TAIL_CYCLES  = 20;
  localparam int LIMIT_CYCLES = 1000;
  localparam int MAX_RUN      = 125;
  localparam int PACKETS      = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input is driven from time 0. The design itself is never
  // initialised, so its registers and macros start unknown.
  logic                   clk           = 1'b0;
  logic                   rst_n         = 1'b0;
  logic [LANES-1:0]       hdr_valid     = '0;
  logic [LANES*32-1:0]    hdr_src_addr  = '0;
  logic [LANES*32-1:0]    hdr_dst_addr  = '0;
  logic [LANES*16-1:0]    hdr_src_port  = '0;
  logic [LANES*16-1:0]    hdr_dst_port  = '0;
  logic [LANES*8-1:0]     hdr_proto     = '0;
  logic [LANES*8-1:0]     hdr_tag       = '0;
  logic [PBUS_WIDTH-1:0]  pbus_in       = '0;
  logic                   cfg_in_valid  = 1'b0;
  logic [63:0]            cfg_in_data   = '0;
  logic                   cfg_in_last   = 1'b0;
  logic                   cfg_out_ready = 1'b0;
  logic                   scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in       = '0;

  wire  [LANES-1:0]       res_valid;
  wire  [LANES*12-1:0]    res_rule;
  wire  [LANES*4-1:0]     res_action;
  wire  [PBUS_WIDTH-1:0]  pbus_out;
  wire                    cfg_in_ready;
  wire                    cfg_out_valid;
  wire  [63:0]            cfg_out_data;
  wire                    cfg_out_last;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
  // Lane ring and result controls
  // ==========================================================================

  wire [LANES-1:0] lane_ring_in_valid;
  wire [LANES-1:0] lane_ring_in_ready;
  wire [LANES-1:0] lane_ring_out_valid;
  wire [LANES-1:0] lane_ring_out_ready;
  wire [LANES-1:0] lane_res_valid;

  assign lane_ring_in_valid[0]  = dut.u_lane0.ring_in_valid;
  assign lane_ring_in_valid[1]  = dut.u_lane1.ring_in_valid;
  assign lane_ring_in_valid[2]  = dut.u_lane2.ring_in_valid;
  assign lane_ring_in_valid[3]  = dut.u_lane3.ring_in_valid;
  assign lane_ring_in_valid[4]  = dut.u_lane4.ring_in_valid;
  assign lane_ring_in_valid[5]  = dut.u_lane5.ring_in_valid;
  assign lane_ring_in_valid[6]  = dut.u_lane6.ring_in_valid;
  assign lane_ring_in_valid[7]  = dut.u_lane7.ring_in_valid;

  assign lane_ring_in_ready[0]  = dut.u_lane0.ring_in_ready;
  assign lane_ring_in_ready[1]  = dut.u_lane1.ring_in_ready;
  assign lane_ring_in_ready[2]  = dut.u_lane2.ring_in_ready;
  assign lane_ring_in_ready[3]  = dut.u_lane3.ring_in_ready;
  assign lane_ring_in_ready[4]  = dut.u_lane4.ring_in_ready;
  assign lane_ring_in_ready[5]  = dut.u_lane5.ring_in_ready;
  assign lane_ring_in_ready[6]  = dut.u_lane6.ring_in_ready;
  assign lane_ring_in_ready[7]  = dut.u_lane7.ring_in_ready;

  assign lane_ring_out_valid[0] = dut.u_lane0.ring_out_valid;
  assign lane_ring_out_valid[1] = dut.u_lane1.ring_out_valid;
  assign lane_ring_out_valid[2] = dut.u_lane2.ring_out_valid;
  assign lane_ring_out_valid[3] = dut.u_lane3.ring_out_valid;
  assign lane_ring_out_valid[4] = dut.u_lane4.ring_out_valid;
  assign lane_ring_out_valid[5] = dut.u_lane5.ring_out_valid;
  assign lane_ring_out_valid[6] = dut.u_lane6.ring_out_valid;
  assign lane_ring_out_valid[7] = dut.u_lane7.ring_out_valid;

  assign lane_ring_out_ready[0] = dut.u_lane0.ring_out_ready;
  assign lane_ring_out_ready[1] = dut.u_lane1.ring_out_ready;
  assign lane_ring_out_ready[2] = dut.u_lane2.ring_out_ready;
  assign lane_ring_out_ready[3] = dut.u_lane3.ring_out_ready;
  assign lane_ring_out_ready[4] = dut.u_lane4.ring_out_ready;
  assign lane_ring_out_ready[5] = dut.u_lane5.ring_out_ready;
  assign lane_ring_out_ready[6] = dut.u_lane6.ring_out_ready;
  assign lane_ring_out_ready[7] = dut.u_lane7.ring_out_ready;

  assign lane_res_valid[0]      = dut.u_lane0.res_valid;
  assign lane_res_valid[1]      = dut.u_lane1.res_valid;
  assign lane_res_valid[2]      = dut.u_lane2.res_valid;
  assign lane_res_valid[3]      = dut.u_lane3.res_valid;
  assign lane_res_valid[4]      = dut.u_lane4.res_valid;
  assign lane_res_valid[5]      = dut.u_lane5.res_valid;
  assign lane_res_valid[6]      = dut.u_lane6.res_valid;
  assign lane_res_valid[7]      = dut.u_lane7.res_valid;

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  logic [63:0] packet_beat    [PACKETS][4];
  int          packet_length  [PACKETS];
  bit          packet_defined [PACKETS];
  int          packet_count = 0;

  function automatic logic [63:0] request(input logic [7:0] opcode,
                                          input logic       bcast,
                                          input int         lane,
                                          input logic [3:0] table_number,
                                          input int         index);
    request = {opcode, 8'h5a, 8'h00, bcast, 3'(lane), table_number, 6'h00, 10'(index),
               16'(packet_count)};
  endfunction

  task automatic add_packet(input logic [63:0] first,
                            input logic [63:0] second,
                            input logic [63:0] third,
                            input int          length,
                            input bit          defined);
    packet_beat[packet_count][0] = first;
    packet_beat[packet_count][1] = second;
    packet_beat[packet_count][2] = third;
    packet_beat[packet_count][3] = '0;
    packet_length[packet_count]  = length;
    packet_defined[packet_count] = defined;
    packet_count++;
  endtask

  task automatic add_write(input logic bcast, input int lane, input logic [3:0] table_number,
                           input int index, input logic [63:0] data);
    add_packet(request(OPCODE_WRITE, bcast, lane, table_number, index), data, '0, 2, 1'b0);
  endtask

  // A read is marked defined when every earlier write has given its entry a value
  task automatic add_read(input int lane, input logic [3:0] table_number, input int index,
                          input bit defined);
    add_packet(request(OPCODE_READ, 1'b0, lane, table_number, index), '0, '0, 1, defined);
  endtask

  initial begin
    // Posted write to lane 3, which carries headers at line rate
    add_write(1'b0, 3, TABLE_PP,        17,  64'h1111_2222_3333_4444);

    // Flop tables
    add_write(1'b0, 0, TABLE_SA_TREE,   5,   64'h0000_0000_1234_5678);
    add_read (      0, TABLE_SA_TREE,   5,   1'b1);
    add_write(1'b0, 4, TABLE_SP_BOUND,  3,   64'h0000_0000_0000_0400);
    add_read (      4, TABLE_SP_BOUND,  3,   1'b1);
    add_write(1'b0, 5, TABLE_DP_CLASS,  PORT_BOUNDARIES, 64'h0000_0000_0000_0009);
    add_read (      5, TABLE_DP_CLASS,  PORT_BOUNDARIES, 1'b1);
    add_write(1'b0, 6, TABLE_PROTO_MAP, 2,   64'h0123_4567_89ab_cdef);
    add_read (      6, TABLE_PROTO_MAP, 2,   1'b1);

    // Register files, levels 6 to 8
    add_write(1'b0, 1, TABLE_DA_TREE,   40,  64'h0000_1555_0a0b_0c0d);
    add_read (      1, TABLE_DA_TREE,   40,  1'b1);
    add_write(1'b0, 6, TABLE_DA_TREE,   100, 64'hfeed_0000_8000_0000);
    add_read (      6, TABLE_DA_TREE,   100, 1'b1);
    add_write(1'b0, 2, TABLE_SA_TREE,   200, 64'h0000_0a5a_c000_0001);
    add_read (      2, TABLE_SA_TREE,   200, 1'b1);

    // Macro pairs, one of them broadcast
    add_write(1'b0, 7, TABLE_AP,        7,   64'haaaa_bbbb_cccc_dddd);
    add_write(1'b0, 7, TABLE_AP,        6,   64'h0102_0304_0506_0708);
    add_read (      7, TABLE_AP,        6,   1'b1);
    add_read (      7, TABLE_AP,        7,   1'b1);
    add_write(1'b1, 0, TABLE_FINAL,     301, 64'h8001_8002_8003_8004);
    add_write(1'b1, 0, TABLE_FINAL,     300, 64'h7005_7006_7007_7008);
    add_read (      5, TABLE_FINAL,     300, 1'b1);
    add_read (      2, TABLE_FINAL,     301, 1'b1);

    // Failed requests and an unwritten entry
    add_packet(request(8'h05, 1'b0, 2, TABLE_PP, 1), '0, '0, 1, 1'b0);
    add_packet(request(OPCODE_WRITE, 1'b0, 4, TABLE_SA_TREE, 9), 64'h1, 64'h2, 3, 1'b0);
    add_read (      0, 4'd12,           0,   1'b0);
    add_packet(request(OPCODE_READ, 1'b1, 0, TABLE_PP, 1), '0, '0, 1, 1'b0);
    add_write(1'b0, 0, TABLE_AP,        20,  64'h0000_0000_0000_0001);
    add_read (      0, TABLE_TAG_MAP,   0,   1'b0);

    // Read on the busy lane
    add_read (      3, TABLE_PP,        17,  1'b1);
  end

  // ==========================================================================
  // Stimulus, applied at the falling edge
  // ==========================================================================

  integer seed            = 1;
  int     edge_number     = 1;
  int     cycle;
  int     hdr_run [LANES];
  int     packet_index    = 0;
  int     beat_index      = 0;
  bit     cfg_in_taken    = 1'b0;

  // Lane 3 runs at line rate up to cycle 150, the others at about 70 percent
  function automatic bit header_wanted(input int lane);
    if (hdr_run[lane] >= MAX_RUN) begin
      header_wanted = 1'b0;
    end else if (lane == 3 && cycle < 150) begin
      header_wanted = 1'b1;
    end else begin
      header_wanted = ($unsigned($random(seed)) % 10) < 7;
    end
  endfunction

  task automatic drive;
    cycle = edge_number - RESET_EDGE;
    rst_n = edge_number >= RESET_EDGE;

    // Headers, also during reset
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_valid[lane]               = header_wanted(lane);
      hdr_run[lane]                 = hdr_valid[lane] ? hdr_run[lane] + 1 : 0;
      hdr_src_addr[32*lane +: 32]   = $random(seed);
      hdr_dst_addr[32*lane +: 32]   = $random(seed);
      hdr_src_port[16*lane +: 16]   = $random(seed);
      hdr_dst_port[16*lane +: 16]   = $random(seed);
      hdr_proto[8*lane +: 8]        = $random(seed);
      hdr_tag[8*lane +: 8]          = $random(seed);
    end

    // Bus and scan
    for (int word = 0; word < PBUS_WIDTH / 32; word++) begin
      pbus_in[32*word +: 32] = $random(seed);
    end
    for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++) begin
      scan_in[bit_index] = $random(seed);
    end
    scan_en = 1'b0;

    // Request beats, held until taken
    if (cfg_in_valid && cfg_in_taken) begin
      beat_index++;
      if (beat_index == packet_length[packet_index]) begin
        packet_index++;
        beat_index = 0;
      end
    end
    if (!cfg_in_valid || cfg_in_taken) begin
      if (cycle >= 0 && packet_index < packet_count && ($unsigned($random(seed)) % 4) != 0) begin
        cfg_in_valid = 1'b1;
        cfg_in_data  = packet_beat[packet_index][beat_index];
        cfg_in_last  = beat_index == packet_length[packet_index] - 1;
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_data  = '0;
        cfg_in_last  = 1'b0;
      end
    end

    // Response back-pressure, with one long stall
    if (cycle >= 60 && cycle < 90) begin
      cfg_out_ready = 1'b0;
    end else begin
      cfg_out_ready = ($unsigned($random(seed)) % 3) != 0;
    end
  endtask

  // ==========================================================================
  // Checks, one picosecond before each rising edge
  // ==========================================================================

  // Only control outputs are judged. Rule, action, response data and the bus
  // can carry the unknown words of unwritten tables, so they are counted.
  int    fail_count        = 0;
  string first_fail_name   = "";
  int    first_fail_cycle  = 0;
  int    known_since       = 1;
  int    results [LANES];
  int    results_unknown   = 0;
  int    response_beats    = 0;
  int    responses         = 0;
  int    response_tag      = 0;
  int    data_unknown      = 0;
  int    written_unknown   = 0;
  int    pbus_words        = 0;
  int    pbus_unknown      = 0;
  int    scan_samples      = 0;
  int    scan_unknown      = 0;
  bit    in_response       = 1'b0;
  bit    all_known;

  // An unknown or floating bit of a narrower value stays unknown when widened
  function automatic bit unknown(input logic [PBUS_WIDTH-1:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  task automatic judge(input string name, input logic [PBUS_WIDTH-1:0] value);
    if (unknown(value)) begin
      all_known = 1'b0;
      if (cycle >= RESET_DEPTH) begin
        if (fail_count == 0) begin
          first_fail_name  = name;
          first_fail_cycle = cycle;
        end
        fail_count++;
        if (fail_count <= 20) begin
          $display("XCHECK ERROR %s unknown in cycle %0d", name, cycle);
        end
      end
    end
  endtask

  task automatic observe;
    all_known = 1'b1;

    // Top pins
    for (int lane = 0; lane < LANES; lane++) begin
      judge($sformatf("res_valid[%0d]", lane), res_valid[lane]);
    end
    judge("cfg_in_ready",  cfg_in_ready);
    judge("cfg_out_valid", cfg_out_valid);
    judge("cfg_out_last",  cfg_out_last);

    // Lane ports
    for (int lane = 0; lane < LANES; lane++) begin
      judge($sformatf("u_lane%0d.ring_in_valid", lane),  lane_ring_in_valid[lane]);
      judge($sformatf("u_lane%0d.ring_in_ready", lane),  lane_ring_in_ready[lane]);
      judge($sformatf("u_lane%0d.ring_out_valid", lane), lane_ring_out_valid[lane]);
      judge($sformatf("u_lane%0d.ring_out_ready", lane), lane_ring_out_ready[lane]);
      judge($sformatf("u_lane%0d.res_valid", lane),      lane_res_valid[lane]);
    end

    if (!all_known) begin
      known_since = edge_number + 1;
    end

    // Transfers at this edge
    cfg_in_taken = cfg_in_valid && cfg_in_ready === 1'b1;

    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      response_beats++;
      if (unknown(cfg_out_data)) begin
        data_unknown++;
      end
      if (!in_response) begin
        response_tag = unknown(cfg_out_data[15:0]) ? -1 : int'(cfg_out_data[15:0]);
      end else if (response_tag >= 0 && response_tag < packet_count && packet_defined[response_tag] &&
                   unknown(cfg_out_data)) begin
        written_unknown++;
      end
      in_response = cfg_out_last !== 1'b1;
      if (cfg_out_last === 1'b1) begin
        responses++;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane] === 1'b1) begin
        results[lane]++;
        if (unknown({res_action[4*lane +: 4], res_rule[12*lane +: 12]})) begin
          results_unknown++;
        end
      end
    end

    // The bus is full three edges after time 0
    if (edge_number > 3) begin
      pbus_words++;
      if (unknown(pbus_out)) begin
        pbus_unknown++;
      end
    end

    // Once chains are stitched, each scan_out bit shows the last flop of its
    // chain, which in func can hold an unwritten table entry, so it is
    // counted as data and not judged
    if (cycle >= RESET_DEPTH) begin
      scan_samples++;
      if (unknown(scan_out)) begin
        scan_unknown++;
      end
    end
  endtask

  // ==========================================================================
  // Clock and verdict
  // ==========================================================================

  int total_results;
  int missing_lane;
  int last_response_cycle = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("XCHECK INFO seed %0d", seed);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_run[lane] = 0;
      results[lane] = 0;
    end

    // Lane 3 first idles at edge 49, so that its first posted write waits
    // for a slot well inside the run
    hdr_run[3] = MAX_RUN - 48;

    // Let the packet list fill first
    #1;

    forever begin
      drive();
      #(LOW_PS - 1);
      observe();
      #1 clk = 1'b1;
      #HIGH_PS clk = 1'b0;
      edge_number++;
      cycle = edge_number - RESET_EDGE;
      if (responses < packet_count) begin
        last_response_cycle = cycle;
      end
      if ((cycle >= RUN_CYCLES && cycle >= last_response_cycle + TAIL_CYCLES) || cycle >= LIMIT_CYCLES ||
          (fail_count != 0 && cycle >= first_fail_cycle + 50)) begin
        break;
      end
    end

    total_results = 0;
    missing_lane  = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      total_results += results[lane];
      if (results[lane] == 0 && missing_lane < 0) begin
        missing_lane = lane;
      end
    end

    if (all_known) begin
      $display("XCHECK INFO rst_n low at edges 1 to %0d, controls known from edge %0d",
               RESET_CYCLES, known_since);
    end else begin
      $display("XCHECK INFO rst_n low at edges 1 to %0d, controls still unknown at edge %0d",
               RESET_CYCLES, edge_number - 1);
    end
    $display("XCHECK INFO %0d cycles after reset, %0d unknown control samples", cycle, fail_count);
    $display("XCHECK INFO results %0d, with unknown rule or action %0d", total_results, results_unknown);
    $display("XCHECK INFO responses %0d of %0d, beats %0d, beats with unknown data %0d, written entries read back unknown %0d",
             responses, packet_count, response_beats, data_unknown, written_unknown);
    $display("XCHECK INFO pbus_out words %0d, with unknown bits %0d", pbus_words, pbus_unknown);
    $display("XCHECK INFO scan_out samples %0d, with unknown bits %0d", scan_samples, scan_unknown);

    if (fail_count != 0) begin
      $display("XCHECK FAIL %s %0d", first_fail_name, first_fail_cycle);
      $fatal(1, "unknown control output");
    end else if (responses != packet_count) begin
      $display("XCHECK FAIL cfg_out_valid %0d", cycle);
      $fatal(1, "%0d of %0d responses arrived", responses, packet_count);
    end else if (missing_lane >= 0) begin
      $display("XCHECK FAIL res_valid[%0d] %0d", missing_lane, cycle);
      $fatal(1, "lane %0d returned no result", missing_lane);
    end else begin
      $display("XCHECK PASS");
      $finish;
    end
  end

endmodule
