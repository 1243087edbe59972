// One side of the sorted quote window (interface fixed; body to be written)
module llme_window
  import llme_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter logic SIDE = SIDE_BID
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Phase A: look up, and optionally delete what was found
  input  logic a_valid,
  input  logic [2:0] a_op,
  input  logic a_delete,
  input  logic [LP_W-1:0] a_lp,
  input  logic [TIER_W-1:0] a_tier,
  input  logic [PRICE_W-1:0] a_price,
  input  logic [ARRIVAL_W-1:0] a_arrival,
  input  logic [PRICE_W-1:0] a_limit,
  input  logic [EXCLUDE_SLOTS-1:0] a_exclude_valid,
  input  logic [EXCLUDE_SLOTS*LP_W-1:0] a_exclude_lp,

  // Phase A result, registered, valid in the phase B cycle
  output logic r_hit,
  output logic [DEPTH-1:0] r_hit_onehot,
  output window_entry_t r_hit_entry,
  output logic r_full,

  // Phase B: change the window
  input  logic b_valid,
  input  logic [2:0] b_op,
  input  logic [DEPTH-1:0] b_onehot,
  input  logic [QTY_W-1:0] b_qty,
  input  window_entry_t b_entry,

  // Phase B result, registered, valid in the cycle after phase B
  output logic r_dropped,
  output logic r_evicted,
  output window_entry_t r_evicted_entry
);

endmodule
