// Field layouts, record formats and codes shared by the slice's units
package llme_pkg;

  // Basic widths
  localparam int PRICE_W = 24;
  localparam int QTY_W = 24;
  // A quote set or taker order of 2^QTY_GUARD_BIT lots or more is a keying error
  localparam int QTY_GUARD_BIT = 20;
  localparam int LP_W = 6;
  localparam int TIER_W = 2;
  localparam int ARRIVAL_W = 48;
  localparam int ORDER_ID_W = 32;
  localparam int PENDING_ID_W = 8;
  localparam int GEN_W = 16;
  localparam int CONTEXT_ID_W = 7;
  localparam int OPEN_COUNT_W = 9;
  localparam int TICK_W = 12;
  localparam int HOLD_W = 12;
  localparam int EXCLUDE_SLOTS = 4;

  localparam int NUM_LPS = 64;
  localparam int NUM_PENDING = 256;
  localparam int NUM_CONTEXTS = 128;

  // Largest hold window, in fine ticks
  localparam int MAX_HOLD = 4031;

  // Sides of the window
  localparam logic SIDE_BID = 1'b0;
  localparam logic SIDE_ASK = 1'b1;

  // Taker order, taker_data
  localparam int TAKER_ORDER_ID_LSB = 0;
  localparam int TAKER_LIMIT_LSB = 32;
  localparam int TAKER_QTY_LSB = 56;
  localparam int TAKER_SIDE_BIT = 80;
  localparam int TAKER_RESERVED_LSB = 81;

  // Quote update, quote_data
  localparam int QUOTE_OP_LSB = 0;
  localparam int QUOTE_SIDE_BIT = 2;
  localparam int QUOTE_LP_LSB = 3;
  localparam int QUOTE_TIER_LSB = 9;
  localparam int QUOTE_PRICE_LSB = 11;
  localparam int QUOTE_QTY_LSB = 35;

  localparam logic [1:0] QUOTE_OP_SET = 2'd0;
  localparam logic [1:0] QUOTE_OP_PULL = 2'd1;

  // LP response, lpr_data
  localparam int LPR_ACCEPT_BIT = 0;
  localparam int LPR_ID_LSB = 1;
  localparam int LPR_GEN_LSB = 9;
  localparam int LPR_LP_LSB = 25;

  // Provisional fill, fill_data
  localparam int FILL_ID_LSB = 0;
  localparam int FILL_GEN_LSB = 8;
  localparam int FILL_LP_LSB = 24;
  localparam int FILL_TIER_LSB = 30;
  localparam int FILL_SIDE_BIT = 32;
  localparam int FILL_PRICE_LSB = 33;
  localparam int FILL_QTY_LSB = 57;
  localparam int FILL_ORDER_ID_LSB = 81;

  // Execution report, rpt_data
  localparam int RPT_KIND_LSB = 0;
  localparam int RPT_ID_LSB = 4;
  localparam int RPT_ORDER_ID_LSB = 12;
  localparam int RPT_PRICE_LSB = 44;
  localparam int RPT_QTY_LSB = 68;
  localparam int RPT_LP_LSB = 92;
  localparam int RPT_TIER_LSB = 98;
  localparam int RPT_SIDE_BIT = 100;
  localparam int RPT_LAST_BIT = 101;
  localparam int RPT_TIME_LSB = 102;
  localparam int RPT_TIME_W = 26;

  typedef enum logic [3:0] {
    RPT_FILL = 4'd0,
    RPT_ORDER_END = 4'd1,
    RPT_QUOTE_REJECT = 4'd2,
    RPT_EVICT = 4'd3,
    RPT_RETURN_DROPPED = 4'd4,
    RPT_STALE = 4'd5,
    RPT_ORDER_ERROR = 4'd6,
    RPT_QUOTE_ERROR = 4'd7
  } report_kind_t;

  // Window entry
  typedef struct packed {
    logic valid;
    logic restored;
    logic [PRICE_W-1:0] price;
    logic [ARRIVAL_W-1:0] arrival;
    logic [QTY_W-1:0] qty;
    logic [OPEN_COUNT_W-1:0] open_count;
    logic [LP_W-1:0] lp;
    logic [TIER_W-1:0] tier;
  } window_entry_t;

  // Pending record, 128 bits over two 64-bit macros
  typedef struct packed {
    logic [GEN_W-1:0] generation;
    logic [CONTEXT_ID_W-1:0] context_id;
    logic side;
    logic [TIER_W-1:0] tier;
    logic [LP_W-1:0] lp;
    logic [QTY_W-1:0] qty;
    logic [ARRIVAL_W-1:0] arrival;
    logic [PRICE_W-1:0] price;
  } pending_record_t;

  // Taker context, 128 bits over two 64-bit macros
  typedef struct packed {
    logic [8:0] spare;
    logic waiting;
    logic [EXCLUDE_SLOTS-1:0] exclude_valid;
    logic [EXCLUDE_SLOTS*LP_W-1:0] exclude_lp;
    logic [OPEN_COUNT_W-1:0] open_count;
    logic side;
    logic [QTY_W-1:0] remaining;
    logic [PRICE_W-1:0] limit;
    logic [ORDER_ID_W-1:0] order_id;
  } taker_context_t;

  // Window phase A lookups
  localparam logic [2:0] WIN_A_NONE = 3'd0;
  localparam logic [2:0] WIN_A_FIND_LIVE = 3'd1;
  localparam logic [2:0] WIN_A_FIND_PULL = 3'd2;
  localparam logic [2:0] WIN_A_FIND_EQUAL = 3'd3;
  localparam logic [2:0] WIN_A_FIND_BEST = 3'd4;

  // Window phase B changes
  localparam logic [2:0] WIN_B_NONE = 3'd0;
  localparam logic [2:0] WIN_B_INSERT = 3'd1;
  localparam logic [2:0] WIN_B_TAKE = 3'd2;
  localparam logic [2:0] WIN_B_RETURN = 3'd3;
  localparam logic [2:0] WIN_B_COMMIT = 3'd4;
  localparam logic [2:0] WIN_B_DELETE = 3'd5;

endpackage
