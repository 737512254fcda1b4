// ============================================================================
// pcl_pkg.sv : shared constants of the classifier
// ============================================================================

package pcl_pkg;

  // Pipeline
  localparam int LANES            = 8;
  localparam int LANE_LATENCY     = 17;
  localparam int LOOKUP_LATENCY   = 19;
  localparam int RESET_DEPTH      = 4;

  // Write order, lane edges of the first and last table read
  localparam int FIRST_TABLE_READ = 2;
  localparam int LAST_TABLE_READ  = 16;
  localparam logic [3:0] WRITE_ORDER_GAP = 4'(LAST_TABLE_READ - FIRST_TABLE_READ - 2);

  // Port boundaries per port field, 15 to 63
  localparam int PORT_BOUNDARIES  = 41;

  // Scan
  localparam int LANE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Packet bus
  localparam int PBUS_WIDTH       = 576;

  // Packet opcodes
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  // Ring operations
  localparam logic [1:0] RING_NONE  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ  = 2'd2;

  // Status codes
  localparam logic [2:0] STATUS_OK            = 3'd0;
  localparam logic [2:0] STATUS_BAD_OPCODE    = 3'd1;
  localparam logic [2:0] STATUS_BAD_LENGTH    = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS   = 3'd3;
  localparam logic [2:0] STATUS_BAD_BROADCAST = 3'd4;
  localparam logic [2:0] STATUS_NOT_STAGED    = 3'd5;

  // Table numbers
  localparam logic [3:0] TABLE_SA_TREE   = 4'd0;
  localparam logic [3:0] TABLE_DA_TREE   = 4'd1;
  localparam logic [3:0] TABLE_SP_BOUND  = 4'd2;
  localparam logic [3:0] TABLE_DP_BOUND  = 4'd3;
  localparam logic [3:0] TABLE_SP_CLASS  = 4'd4;
  localparam logic [3:0] TABLE_DP_CLASS  = 4'd5;
  localparam logic [3:0] TABLE_PROTO_MAP = 4'd6;
  localparam logic [3:0] TABLE_TAG_MAP   = 4'd7;
  localparam logic [3:0] TABLE_AP        = 4'd8;
  localparam logic [3:0] TABLE_PP        = 4'd9;
  localparam logic [3:0] TABLE_FINAL     = 4'd10;

endpackage
