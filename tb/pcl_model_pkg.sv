// ============================================================================
// pcl_model_pkg.sv : reference model of the classifier
// ============================================================================

package pcl_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES           = 8;
  localparam int LOOKUP_LATENCY  = 19;
  localparam int RESET_DEPTH     = 4;
  localparam int RESET_MINIMUM   = 8;
  localparam int IDLE_WINDOW     = 126;
  localparam int POSTED_WAIT     = 126;
  localparam int WRITE_SPACING   = 14;
  localparam int PBUS_LATENCY    = 3;
  localparam int PBUS_WIDTH      = 576;
  localparam int SCAN_CHAINS     = pcl_pkg::SCAN_CHAINS;
  localparam int PORT_BOUNDARIES = pcl_pkg::PORT_BOUNDARIES;
  localparam int PORT_LEVELS     = $clog2(PORT_BOUNDARIES + 1);

  // opcodes
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  // status codes
  localparam int STATUS_OK            = 0;
  localparam int STATUS_BAD_OPCODE    = 1;
  localparam int STATUS_BAD_LENGTH    = 2;
  localparam int STATUS_BAD_ADDRESS   = 3;
  localparam int STATUS_BAD_BROADCAST = 4;
  localparam int STATUS_NOT_STAGED    = 5;

  // tables
  localparam int SA_TREE   = 0;
  localparam int DA_TREE   = 1;
  localparam int SP_BOUND  = 2;
  localparam int DP_BOUND  = 3;
  localparam int SP_CLASS  = 4;
  localparam int DP_CLASS  = 5;
  localparam int PROTO_MAP = 6;
  localparam int TAG_MAP   = 7;
  localparam int AP        = 8;
  localparam int PP        = 9;
  localparam int FINAL     = 10;
  localparam int TABLES    = 11;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [31:0] src_addr;
    logic [31:0] dst_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
    logic [7:0]  tag;
  } pcl_key_t;

  typedef struct packed {
    logic [5:0]  sa_class;
    logic [5:0]  da_class;
    logic [3:0]  sp_class;
    logic [3:0]  dp_class;
    logic [1:0]  proto_class;
    logic [1:0]  tag_class;
    logic [7:0]  ap_word;
    logic [7:0]  apc;
    logic [7:0]  pp_word;
    logic [3:0]  ppc;
    logic [8:0]  final_entry;
    logic [11:0] rule;
    logic [3:0]  action;
    logic        complete;
  } pcl_trace_t;

  typedef struct packed {
    int           status;
    logic         changes;
    int           table_id;
    int           entry;
    logic [127:0] old_value;
    logic         old_set;
    logic [127:0] new_value;
  } pcl_write_t;

  // ==========================================================================
  // Table geometry
  // ==========================================================================

  function automatic bit wide_table(int table_id);
    return table_id == AP || table_id == FINAL;
  endfunction

  function automatic bit macro_table(int table_id);
    return table_id == AP || table_id == PP || table_id == FINAL;
  endfunction

  function automatic int table_entries(int table_id);
    case (table_id)
      SA_TREE, DA_TREE:     return 256;
      SP_BOUND, DP_BOUND:   return PORT_BOUNDARIES;
      SP_CLASS, DP_CLASS:   return PORT_BOUNDARIES + 1;
      PROTO_MAP, TAG_MAP:   return 8;
      AP, PP:               return 256;
      FINAL:                return 512;
      default:              return 0;
    endcase
  endfunction

  function automatic bit index_valid(int table_id, int index);
    case (table_id)
      SA_TREE, DA_TREE:     return index >= 1 && index <= 255;
      SP_BOUND, DP_BOUND:   return index >= 0 && index < PORT_BOUNDARIES;
      SP_CLASS, DP_CLASS:   return index >= 0 && index <= PORT_BOUNDARIES;
      PROTO_MAP, TAG_MAP:   return index >= 0 && index <= 7;
      AP:                   return index >= 0 && index <= 511;
      PP:                   return index >= 0 && index <= 255;
      FINAL:                return index >= 0 && index <= 1023;
      default:              return 0;
    endcase
  endfunction

  function automatic int entry_of(int table_id, int index);
    return wide_table(table_id) ? index >> 1 : index;
  endfunction

  function automatic int tree_level(int node);
    return $clog2(node + 1);
  endfunction

  // Bits kept by an entry, the rest reading as zero
  function automatic logic [127:0] entry_mask(int table_id, int entry);
    case (table_id)
      SA_TREE, DA_TREE: begin
        if (entry < 32)      return {96'b0, {32{1'b1}}};
        else if (entry < 64) return {82'b0, {46{1'b1}}};
        else                 return {64'b0, {64{1'b1}}};
      end
      SP_BOUND, DP_BOUND:    return {112'b0, 16'hFFFF};
      SP_CLASS, DP_CLASS:    return {124'b0, 4'hF};
      AP, FINAL:             return {128{1'b1}};
      default:               return {64'b0, {64{1'b1}}};
    endcase
  endfunction

  // Pipeline edges at which a lookup can read the table, widened where the
  // exact stage is not fixed by the pipeline table.
  function automatic void table_stages(int table_id, int entry, output int low, output int high);
    int level;
    case (table_id)
      SA_TREE, DA_TREE: begin
        level = tree_level(entry);
        if (level <= 5) begin
          low  = level + 2;
          high = level + 2;
        end else begin
          low  = 2 * level - 4;
          high = 2 * level - 3;
          if (level == 8) high = 14;
        end
      end
      SP_BOUND, DP_BOUND: begin
        low  = 3;
        high = 8;
      end
      SP_CLASS, DP_CLASS: begin
        low  = 8;
        high = 10;
      end
      AP, PP: begin
        low  = 14;
        high = 16;
      end
      FINAL: begin
        low  = 16;
        high = 18;
      end
      default: begin
        low  = 2;
        high = 16;
      end
    endcase
  endfunction

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  function automatic logic [63:0] request_header(logic [7:0] opcode, logic broadcast, int lane,
                                                 int table_id, int index, logic [15:0] tag,
                                                 logic [7:0] reserved_high, logic [5:0] reserved_low,
                                                 logic [7:0] status);
    logic [63:0] header;
    header[63:56] = opcode;
    header[55:48] = reserved_high;
    header[47:40] = status;
    header[39]    = broadcast;
    header[38:36] = 3'(lane);
    header[35:32] = 4'(table_id);
    header[31:26] = reserved_low;
    header[25:16] = 10'(index);
    header[15:0]  = tag;
    return header;
  endfunction

  // decoder checks, first failure reported
  function automatic int decode_status(logic [63:0] header, int beats);
    logic [7:0] opcode;
    int         table_id;
    int         index;
    opcode   = header[63:56];
    table_id = int'(header[35:32]);
    index    = int'(header[25:16]);
    if (opcode != OPCODE_WRITE && opcode != OPCODE_READ) return STATUS_BAD_OPCODE;
    if (opcode == OPCODE_WRITE && beats != 2) return STATUS_BAD_LENGTH;
    if (opcode == OPCODE_READ && beats != 1) return STATUS_BAD_LENGTH;
    if (table_id >= TABLES || !index_valid(table_id, index)) return STATUS_BAD_ADDRESS;
    if (opcode == OPCODE_READ && header[39]) return STATUS_BAD_BROADCAST;
    return STATUS_OK;
  endfunction

  // A packet refused by the decoder answers with opcode 0x00.
  function automatic logic [63:0] response_header(logic [63:0] request, int status);
    logic [63:0] header;
    header        = request;
    header[47:40] = 8'(status);
    header[31:26] = 6'b0;
    if (status >= STATUS_BAD_OPCODE && status <= STATUS_BAD_BROADCAST) header[63:56] = 8'h00;
    return header;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class pcl_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [63:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // One lane's tables
  // ==========================================================================

  class pcl_lane_model;
    logic [63:0]  tree       [512];
    bit           tree_set   [512];
    logic [15:0]  bound      [128];
    bit           bound_set  [128];
    logic [3:0]   port_class [128];
    bit           class_set  [128];
    logic [63:0]  map        [16];
    bit           map_set    [16];
    logic [127:0] ap         [256];
    bit           ap_set     [256];
    logic [63:0]  pp         [256];
    bit           pp_set     [256];
    logic [127:0] final_word [512];
    bit           final_set  [512];

    bit           staging_valid;
    int           staging_table;
    int           staging_word;
    logic [63:0]  staging_data;

    function new();
      foreach (tree_set[i])  tree_set[i]  = 0;
      foreach (bound_set[i]) bound_set[i] = 0;
      foreach (class_set[i]) class_set[i] = 0;
      foreach (map_set[i])   map_set[i]   = 0;
      foreach (ap_set[i])    ap_set[i]    = 0;
      foreach (pp_set[i])    pp_set[i]    = 0;
      foreach (final_set[i]) final_set[i] = 0;
      foreach (tree[i])       tree[i]       = '0;
      foreach (bound[i])      bound[i]      = '0;
      foreach (port_class[i]) port_class[i] = '0;
      foreach (map[i])        map[i]        = '0;
      foreach (ap[i])         ap[i]         = '0;
      foreach (pp[i])         pp[i]         = '0;
      foreach (final_word[i]) final_word[i] = '0;
      staging_valid = 0;
      staging_table = 0;
      staging_word  = 0;
      staging_data  = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Entry access
    // ------------------------------------------------------------------------

    function logic [127:0] get_entry(int table_id, int entry);
      case (table_id)
        SA_TREE, DA_TREE:     return {64'b0, tree[(table_id - SA_TREE) * 256 + entry]};
        SP_BOUND, DP_BOUND:   return {112'b0, bound[(table_id - SP_BOUND) * 64 + entry]};
        SP_CLASS, DP_CLASS:   return {124'b0, port_class[(table_id - SP_CLASS) * 64 + entry]};
        PROTO_MAP, TAG_MAP:   return {64'b0, map[(table_id - PROTO_MAP) * 8 + entry]};
        AP:                   return ap[entry];
        PP:                   return {64'b0, pp[entry]};
        FINAL:                return final_word[entry];
        default:              return '0;
      endcase
    endfunction

    function bit is_set(int table_id, int entry);
      case (table_id)
        SA_TREE, DA_TREE:     return tree_set[(table_id - SA_TREE) * 256 + entry];
        SP_BOUND, DP_BOUND:   return bound_set[(table_id - SP_BOUND) * 64 + entry];
        SP_CLASS, DP_CLASS:   return class_set[(table_id - SP_CLASS) * 64 + entry];
        PROTO_MAP, TAG_MAP:   return map_set[(table_id - PROTO_MAP) * 8 + entry];
        AP:                   return ap_set[entry];
        PP:                   return pp_set[entry];
        FINAL:                return final_set[entry];
        default:              return 0;
      endcase
    endfunction

    function void put_entry(int table_id, int entry, logic [127:0] value, bit defined);
      logic [127:0] kept;
      kept = value & entry_mask(table_id, entry);
      case (table_id)
        SA_TREE, DA_TREE: begin
          tree[(table_id - SA_TREE) * 256 + entry]     = kept[63:0];
          tree_set[(table_id - SA_TREE) * 256 + entry] = defined;
        end
        SP_BOUND, DP_BOUND: begin
          bound[(table_id - SP_BOUND) * 64 + entry]     = kept[15:0];
          bound_set[(table_id - SP_BOUND) * 64 + entry] = defined;
        end
        SP_CLASS, DP_CLASS: begin
          port_class[(table_id - SP_CLASS) * 64 + entry] = kept[3:0];
          class_set[(table_id - SP_CLASS) * 64 + entry]  = defined;
        end
        PROTO_MAP, TAG_MAP: begin
          map[(table_id - PROTO_MAP) * 8 + entry]     = kept[63:0];
          map_set[(table_id - PROTO_MAP) * 8 + entry] = defined;
        end
        AP: begin
          ap[entry]     = kept;
          ap_set[entry] = defined;
        end
        PP: begin
          pp[entry]     = kept[63:0];
          pp_set[entry] = defined;
        end
        FINAL: begin
          final_word[entry] = kept;
          final_set[entry]  = defined;
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Configuration commands
    // ------------------------------------------------------------------------

    function logic [63:0] read_index(int table_id, int index);
      logic [127:0] value;
      value = get_entry(table_id, entry_of(table_id, index));
      if (wide_table(table_id)) return index[0] ? value[127:64] : value[63:0];
      return value[63:0];
    endfunction

    function bit read_defined(int table_id, int index);
      return is_set(table_id, entry_of(table_id, index));
    endfunction

    function pcl_write_t write_index(int table_id, int index, logic [63:0] data);
      pcl_write_t result;
      int         entry;
      entry            = entry_of(table_id, index);
      result.status    = STATUS_OK;
      result.changes   = 0;
      result.table_id  = table_id;
      result.entry     = entry;
      result.old_value = get_entry(table_id, entry);
      result.old_set   = is_set(table_id, entry);
      result.new_value = result.old_value;

      // upper half only loads the staging register
      if (wide_table(table_id) && index[0]) begin
        staging_valid = 1;
        staging_table = table_id;
        staging_word  = entry;
        staging_data  = data;
        return result;
      end

      // lower half needs its staged upper half, and a refused one keeps it
      if (wide_table(table_id)) begin
        if (!(staging_valid && staging_table == table_id && staging_word == entry)) begin
          result.status = STATUS_NOT_STAGED;
          return result;
        end
        result.new_value = {staging_data, data};
        staging_valid    = 0;
      end else begin
        result.new_value = {64'b0, data} & entry_mask(table_id, entry);
      end

      result.changes = 1;
      put_entry(table_id, entry, result.new_value, 1);
      return result;
    endfunction

    function void reset_staging();
      staging_valid = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    function logic [5:0] address_class(int field, logic [31:0] key, inout logic complete);
      int   node;
      int   last;
      logic bit_value;
      logic [63:0] word;
      node      = 1;
      last      = 1;
      bit_value = 0;
      for (int level = 1; level <= 8; level++) begin
        if (!tree_set[field * 256 + node]) complete = 0;
        bit_value = key >= tree[field * 256 + node][31:0];
        last      = node;
        node      = 2 * node + int'(bit_value);
      end
      word = tree[field * 256 + last];
      return bit_value ? word[43:38] : word[37:32];
    endfunction

    function logic [3:0] port_class_of(int field, logic [15:0] key, inout logic complete);
      int   node;
      int   position;
      logic bit_value;
      node = 1;
      for (int level = 1; level <= PORT_LEVELS; level++) begin
        position  = ((2 * (node - (1 << (level - 1))) + 1) << (PORT_LEVELS - level)) - 1;
        bit_value = 0;
        if (position < PORT_BOUNDARIES) begin
          if (!bound_set[field * 64 + position]) complete = 0;
          bit_value = key >= bound[field * 64 + position];
        end
        node = 2 * node + int'(bit_value);
      end
      node = node - (1 << PORT_LEVELS);
      if (!class_set[field * 64 + node]) complete = 0;
      return port_class[field * 64 + node];
    endfunction

    function logic [1:0] map_class(int field, logic [7:0] value, inout logic complete);
      logic [63:0] word;
      if (!map_set[field * 8 + int'(value[7:5])]) complete = 0;
      word = map[field * 8 + int'(value[7:5])];
      return word[2 * int'(value[4:0]) +: 2];
    endfunction

    function pcl_trace_t lookup(pcl_key_t key);
      pcl_trace_t   trace;
      logic         complete;
      logic [127:0] ap_value;
      logic [63:0]  pp_value;
      logic [127:0] final_value;
      logic [15:0]  selected;
      complete          = 1;
      trace.sa_class    = address_class(0, key.src_addr, complete);
      trace.da_class    = address_class(1, key.dst_addr, complete);
      trace.sp_class    = port_class_of(0, key.src_port, complete);
      trace.dp_class    = port_class_of(1, key.dst_port, complete);
      trace.proto_class = map_class(0, key.proto, complete);
      trace.tag_class   = map_class(1, key.tag, complete);

      // crossproducts
      trace.ap_word = {trace.sa_class, trace.da_class[5:4]};
      if (!ap_set[trace.ap_word]) complete = 0;
      ap_value  = ap[trace.ap_word];
      trace.apc = ap_value[8 * int'(trace.da_class[3:0]) +: 8];
      trace.pp_word = {trace.sp_class, trace.dp_class};
      if (!pp_set[trace.pp_word]) complete = 0;
      pp_value  = pp[trace.pp_word];
      trace.ppc = pp_value[4 * int'({trace.proto_class, trace.tag_class}) +: 4];

      // final banks
      trace.final_entry = {trace.apc, trace.ppc[3]};
      if (!final_set[trace.final_entry]) complete = 0;
      final_value    = final_word[trace.final_entry];
      selected       = final_value[16 * int'(trace.ppc[2:0]) +: 16];
      trace.rule     = selected[11:0];
      trace.action   = selected[15:12];
      trace.complete = complete;
      return trace;
    endfunction
  endclass

endpackage
