// Event kinds and sizes used by both the event arbiter and the match unit
package llme_engine_pkg;

  typedef enum logic [3:0] {
    EVENT_QUOTE_SET = 4'd0,
    EVENT_QUOTE_PULL = 4'd1,
    EVENT_QUOTE_ERROR = 4'd2,
    EVENT_ORDER_ERROR = 4'd3,
    EVENT_FILL = 4'd4,
    EVENT_ACCEPT = 4'd5,
    EVENT_REJECT = 4'd6,
    EVENT_TIMEOUT = 4'd7,
    EVENT_RESUME = 4'd8
  } event_kind_t;

  // Sweep table
  localparam int SWEEPS = 4;
  localparam int SWEEP_W = 2;
  localparam int FILLS_PER_SWEEP = 4;

  // Provisional fills held for the fill port, the output register included
  localparam int FILL_BUFFER = 3;

  // Reports held ahead of the report queue, and the queue itself in reports
  localparam int REPORT_BUFFER = 2;
  localparam int REPORT_QUEUE = 32;

endpackage
