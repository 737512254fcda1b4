// ============================================================================
// pcl_order_pkg.sv : write pairs whose order a lookup can see
// ============================================================================

package pcl_order_pkg;

  import pcl_model_pkg::*;

  // ==========================================================================
  // Pairs and table states
  // ==========================================================================

  // Each of the first pairs writes a table that a lookup reads early and
  // then one that it reads late, both on the path of one key. The posted
  // pairs write a macro and then a map, and every one of their four states
  // gives its own result, so lookups show when each write reached its table.
  localparam int PAIR_NODE_AP     = 0;
  localparam int PAIR_LEVEL6_LEAF = 1;
  localparam int PAIR_BOUND_CLASS = 2;
  localparam int PAIR_BOUND_PP    = 3;
  localparam int PAIR_MAP_PP      = 4;
  localparam int PAIR_MAP_FINAL   = 5;
  localparam int PAIRS            = 6;
  localparam int PAIR_AP_MAP      = 6;
  localparam int PAIR_PP_MAP      = 7;
  localparam int PAIR_FINAL_MAP   = 8;
  localparam int PAIR_KINDS       = 9;

  // in command order, and last the state that no lookup may see
  localparam int STATE_OLD    = 0;
  localparam int STATE_FIRST  = 1;
  localparam int STATE_BOTH   = 2;
  localparam int STATE_SECOND = 3;

  typedef struct packed {
    int               pair;
    int               first_table;
    int               first_entry;
    logic [127:0]     first_value;
    int               second_table;
    int               second_entry;
    logic [127:0]     second_value;
    logic [3:0][15:0] result;
  } order_case_t;

  function automatic string pair_name(int pair);
    case (pair)
      PAIR_NODE_AP:     return "address node then AP word";
      PAIR_LEVEL6_LEAF: return "level-6 node then level-8 node";
      PAIR_BOUND_CLASS: return "port boundary then port class";
      PAIR_BOUND_PP:    return "port boundary then PP word";
      PAIR_MAP_PP:      return "map then PP word";
      PAIR_MAP_FINAL:   return "tag map then final word";
      PAIR_AP_MAP:      return "AP word then map";
      PAIR_PP_MAP:      return "PP word then map";
      PAIR_FINAL_MAP:   return "final word then map";
      default:          return "unknown pair";
    endcase
  endfunction

  // ==========================================================================
  // Search paths
  // ==========================================================================

  function automatic int address_node(pcl_lane_model model, int field, logic [31:0] key, int level);
    int node;
    node = 1;
    for (int step = 1; step < level; step++)
      node = 2 * node + int'(key >= model.tree[field * 256 + node][31:0]);
    return node;
  endfunction

  function automatic int port_position(pcl_lane_model model, int field, logic [15:0] key, int level);
    int node;
    int position;
    node = 1;
    for (int step = 1; step <= PORT_LEVELS; step++) begin
      position = ((2 * (node - (1 << (step - 1))) + 1) << (PORT_LEVELS - step)) - 1;
      if (step == level) return position;
      node = 2 * node + int'(position < PORT_BOUNDARIES && key >= model.bound[field * 64 + position]);
    end
    return PORT_BOUNDARIES;
  endfunction

  function automatic int port_interval(pcl_lane_model model, int field, logic [15:0] key);
    int node;
    int position;
    node = 1;
    for (int step = 1; step <= PORT_LEVELS; step++) begin
      position = ((2 * (node - (1 << (step - 1))) + 1) << (PORT_LEVELS - step)) - 1;
      node     = 2 * node + int'(position < PORT_BOUNDARIES && key >= model.bound[field * 64 + position]);
    end
    return node - (1 << PORT_LEVELS);
  endfunction

  // Lane edge at which a lookup reads a macro or a map, and sees a write
  // that reached the table at an earlier edge
  function automatic int read_edge(int table_id);
    case (table_id)
      AP, PP:  return 14;
      FINAL:   return 16;
      default: return 2;
    endcase
  endfunction

  // A boundary that sends the key to the other side of the node
  function automatic bit turned_boundary(logic [31:0] key, logic [31:0] boundary, logic [31:0] largest,
                                         output logic [31:0] turned);
    turned = key;
    if (key < boundary) return 1;
    if (key == largest) return 0;
    turned = key + 32'd1;
    return 1;
  endfunction

  // ==========================================================================
  // Table states
  // ==========================================================================

  // Looks the key up with either write of the pair applied, then puts the
  // entries back as they were.
  function automatic pcl_trace_t lookup_with(pcl_lane_model model, pcl_key_t key, order_case_t order,
                                             bit first, bit second);
    pcl_trace_t   trace;
    logic [127:0] first_value;
    logic [127:0] second_value;
    bit           first_set;
    bit           second_set;
    first_value  = model.get_entry(order.first_table, order.first_entry);
    first_set    = model.is_set(order.first_table, order.first_entry);
    second_value = model.get_entry(order.second_table, order.second_entry);
    second_set   = model.is_set(order.second_table, order.second_entry);
    if (first)  model.put_entry(order.first_table, order.first_entry, order.first_value, 1);
    if (second) model.put_entry(order.second_table, order.second_entry, order.second_value, 1);
    trace = model.lookup(key);
    model.put_entry(order.second_table, order.second_entry, second_value, second_set);
    model.put_entry(order.first_table, order.first_entry, first_value, first_set);
    return trace;
  endfunction

  // Results of the four states, and whether the second write alone shows
  function automatic bit order_results(pcl_lane_model model, pcl_key_t key, inout order_case_t order);
    pcl_trace_t trace;
    for (int state = STATE_OLD; state <= STATE_SECOND; state++) begin
      trace = lookup_with(model, key, order, state == STATE_FIRST || state == STATE_BOTH,
                          state == STATE_BOTH || state == STATE_SECOND);
      if (!trace.complete) return 0;
      order.result[state] = {trace.action, trace.rule};
    end
    for (int state = STATE_OLD; state < STATE_SECOND; state++)
      if (order.result[state] == order.result[STATE_SECOND]) return 0;
    if (order.pair >= PAIRS &&
        (order.result[STATE_FIRST] == order.result[STATE_OLD] || order.result[STATE_BOTH] == order.result[STATE_OLD] ||
         order.result[STATE_BOTH] == order.result[STATE_FIRST]))
      return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Pair construction
  // ==========================================================================

  // New codes and classes come from entries of the same kind, so that every
  // lookup stays inside the initialised entries.
  function automatic logic [7:0] other_ap_code(pcl_lane_model model, pcl_random rng, logic [7:0] code);
    logic [127:0] word;
    logic [7:0]   found;
    int           entry;
    for (int tries = 0; tries < 1024; tries++) begin
      entry = rng.below(256);
      word  = model.ap[entry];
      found = word[8 * rng.below(16) +: 8];
      if (model.ap_set[entry] && found != code) return found;
    end
    return code;
  endfunction

  function automatic logic [5:0] other_leaf_class(pcl_lane_model model, pcl_random rng, int field,
                                                  logic [5:0] class_code);
    logic [63:0] word;
    logic [5:0]  found;
    for (int tries = 0; tries < 256; tries++) begin
      word  = model.tree[field * 256 + rng.between(128, 255)];
      found = rng.chance(50) ? word[43:38] : word[37:32];
      if (found != class_code) return found;
    end
    return class_code;
  endfunction

  function automatic logic [3:0] other_port_class(pcl_lane_model model, pcl_random rng, int field,
                                                  logic [3:0] class_code);
    logic [3:0] found;
    for (int tries = 0; tries < 256; tries++) begin
      found = model.port_class[field * 64 + rng.below(PORT_BOUNDARIES + 1)];
      if (found != class_code) return found;
    end
    return class_code;
  endfunction

  // Builds the pair for one key from the lane's tables. In the first pairs
  // the first write moves the key's path off the entry that the second
  // write changes.
  function automatic bit build_order_case(pcl_lane_model model, pcl_random rng, int pair, pcl_key_t key,
                                          output order_case_t order);
    pcl_trace_t   trace;
    pcl_trace_t   moved;
    int           field;
    int           level;
    int           node;
    int           leaf;
    int           position;
    int           slot;
    logic [31:0]  address;
    logic [31:0]  boundary;
    logic [15:0]  port;
    logic [63:0]  word;
    logic [127:0] value;
    logic [1:0]   map_code;
    order      = '0;
    order.pair = pair;
    trace      = model.lookup(key);
    if (!trace.complete) return 0;

    case (pair)
      PAIR_NODE_AP, PAIR_LEVEL6_LEAF: begin
        field   = rng.below(2);
        address = field == 0 ? key.src_addr : key.dst_addr;
        level   = pair == PAIR_LEVEL6_LEAF ? 6 : rng.chance(50) ? 1 : rng.between(2, 5);
        node    = address_node(model, field, address, level);
        word    = model.tree[field * 256 + node];
        if (!turned_boundary(address, word[31:0], 32'hFFFF_FFFF, boundary)) return 0;
        order.first_table = SA_TREE + field;
        order.first_entry = node;
        order.first_value = {64'b0, word[63:32], boundary};
        if (pair == PAIR_NODE_AP) begin
          value = model.ap[trace.ap_word];
          value[8 * int'(trace.da_class[3:0]) +: 8] = other_ap_code(model, rng, trace.apc);
          order.second_table = AP;
          order.second_entry = int'(trace.ap_word);
        end else begin
          leaf = address_node(model, field, address, 8);
          word = model.tree[field * 256 + leaf];
          if (address >= word[31:0]) word[43:38] = other_leaf_class(model, rng, field, word[43:38]);
          else                       word[37:32] = other_leaf_class(model, rng, field, word[37:32]);
          value = {64'b0, word};
          order.second_table = SA_TREE + field;
          order.second_entry = leaf;
        end
        order.second_value = value;
      end

      PAIR_BOUND_CLASS, PAIR_BOUND_PP: begin
        field    = rng.below(2);
        port     = field == 0 ? key.src_port : key.dst_port;
        position = PORT_BOUNDARIES;
        for (int tries = 0; tries < 8 && position >= PORT_BOUNDARIES; tries++)
          position = port_position(model, field, port, rng.chance(50) ? 1 : rng.between(2, PORT_LEVELS));
        if (position >= PORT_BOUNDARIES) return 0;
        if (!turned_boundary({16'b0, port}, {16'b0, model.bound[field * 64 + position]}, 32'h0000_FFFF, boundary))
          return 0;
        order.first_table = SP_BOUND + field;
        order.first_entry = position;
        order.first_value = {64'b0, rng.next()[63:16], boundary[15:0]};
        if (pair == PAIR_BOUND_CLASS) begin
          order.second_table = SP_CLASS + field;
          order.second_entry = port_interval(model, field, port);
          value = {rng.wide()[127:4], other_port_class(model, rng, field,
                                                       field == 0 ? trace.sp_class : trace.dp_class)};
        end else begin
          order.second_table = PP;
          order.second_entry = int'(trace.pp_word);
          value = {64'b0, model.pp[trace.pp_word]};
          value[4 * int'({trace.proto_class, trace.tag_class}) +: 4] = trace.ppc ^ 4'(rng.between(1, 15));
        end
        order.second_value = value;
      end

      PAIR_MAP_PP, PAIR_MAP_FINAL: begin
        field = pair == PAIR_MAP_FINAL ? 1 : rng.below(2);
        slot  = int'(field == 0 ? key.proto : key.tag);
        word  = model.map[field * 8 + slot / 32];
        map_code = word[2 * (slot % 32) +: 2] ^ 2'(rng.between(1, 3));
        word[2 * (slot % 32) +: 2] = map_code;
        order.first_table = PROTO_MAP + field;
        order.first_entry = slot / 32;
        order.first_value = {64'b0, word};
        if (pair == PAIR_MAP_PP) begin
          order.second_table = PP;
          order.second_entry = int'(trace.pp_word);
          value = {64'b0, model.pp[trace.pp_word]};
          value[4 * int'({trace.proto_class, trace.tag_class}) +: 4] = trace.ppc ^ 4'(rng.between(1, 15));
        end else begin
          order.second_table = FINAL;
          order.second_entry = int'(trace.final_entry);
          value = model.final_word[trace.final_entry];
          value[16 * int'(trace.ppc[2:0]) +: 16] = 16'(rng.next());
        end
        order.second_value = value;
      end

      // The macro write changes the entries that the key reads both before
      // and after the map write, so that either write alone shows.
      default: begin
        field = rng.below(2);
        slot  = int'(field == 0 ? key.proto : key.tag);
        word  = model.map[field * 8 + slot / 32];
        word[2 * (slot % 32) +: 2] = word[2 * (slot % 32) +: 2] ^ 2'(rng.between(1, 3));
        order.second_table = PROTO_MAP + field;
        order.second_entry = slot / 32;
        order.second_value = {64'b0, word};
        moved = lookup_with(model, key, order, 0, 1);
        case (pair)
          PAIR_AP_MAP: begin
            value = model.ap[trace.ap_word];
            value[8 * int'(trace.da_class[3:0]) +: 8] = other_ap_code(model, rng, trace.apc);
            order.first_table = AP;
            order.first_entry = int'(trace.ap_word);
          end
          PAIR_PP_MAP: begin
            value = {64'b0, model.pp[trace.pp_word]};
            value[4 * int'({trace.proto_class, trace.tag_class}) +: 4] = trace.ppc ^ 4'(rng.between(1, 15));
            value[4 * int'({moved.proto_class, moved.tag_class}) +: 4] = moved.ppc ^ 4'(rng.between(1, 15));
            order.first_table = PP;
            order.first_entry = int'(trace.pp_word);
          end
          default: begin
            if (moved.final_entry != trace.final_entry) return 0;
            value = model.final_word[trace.final_entry];
            value[16 * int'(trace.ppc[2:0]) +: 16] = 16'(rng.next());
            value[16 * int'(moved.ppc[2:0]) +: 16] = 16'(rng.next());
            order.first_table = FINAL;
            order.first_entry = int'(trace.final_entry);
          end
        endcase
        order.first_value = value;
      end
    endcase

    return order_results(model, key, order);
  endfunction

endpackage
