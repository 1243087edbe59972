// One place of the sorted quote window, with its own comparators and shift select.
// The insert key is compared here against the stored entry, and this result with that of the
// place above (better_prev) decides whether the place takes the new entry, takes its upper
// neighbour or holds. Lookups are matched here too, and the window picks the first match.
module llme_window_entry
  import llme_pkg::*;
#(
  parameter logic SIDE = SIDE_BID
) (
  input  logic clk,
  input  logic rst,

  // Neighbours and own state
  input  window_entry_t prev_entry,
  input  window_entry_t next_entry,
  output window_entry_t entry,

  // Insert
  input  logic insert,
  input  logic [PRICE_W+ARRIVAL_W-1:0] insert_key,
  input  window_entry_t insert_entry,
  input  logic better_prev,
  output logic better,

  // Shift up on a delete, and quantity update in place
  input  logic shift_up,
  input  logic modify,
  input  logic [QTY_W-1:0] modify_qty,
  input  logic [OPEN_COUNT_W-1:0] modify_open_count,

  // Lookups
  input  logic find_live,
  input  logic find_pull,
  input  logic find_equal,
  input  logic find_best,
  input  logic [LP_W-1:0] a_lp,
  input  logic [TIER_W-1:0] a_tier,
  input  logic [PRICE_W-1:0] a_price,
  input  logic [ARRIVAL_W-1:0] a_arrival,
  input  logic [EXCLUDE_SLOTS-1:0] a_exclude_valid,
  input  logic [EXCLUDE_SLOTS*LP_W-1:0] a_exclude_lp,
  output logic match_live,
  output logic match_primary,
  output logic match_fallback
);

  localparam int ENTRY_W = $bits(window_entry_t);

  window_entry_t entry_next;
  window_entry_t modified;
  window_entry_t rest;
  logic [PRICE_W+ARRIVAL_W-1:0] own_key;
  logic take_new;
  logic take_prev;
  logic keep;

  // Rank key, smaller is better
  // A bid ranks higher with a higher price, so its price bits are inverted. Arrival never is,
  // because the earlier quote ranks first on both sides.
  if (SIDE == SIDE_BID) begin : g_bid_key
    assign own_key = {~entry.price, entry.arrival};
  end else begin : g_ask_key
    assign own_key = {entry.price, entry.arrival};
  end

  // An empty place ranks below any entry, so the first empty place takes an insert that
  // ranks below every valid entry.
  assign better = insert & (~entry.valid | (insert_key < own_key));

  // Shift select
  // better_prev implies better in a sorted window, so the three selects are one-hot.
  assign take_prev = better_prev;
  assign take_new = better & ~better_prev;
  assign keep = ~better;

  // Quantity update in place
  always_comb begin
    modified = entry;
    modified.qty = modify_qty;
    modified.open_count = modify_open_count;
  end

  // Sources that do not depend on the insert comparison
  always_comb begin
    if (shift_up) begin
      rest = next_entry;
    end else if (modify) begin
      rest = modified;
    end else begin
      rest = entry;
    end
  end

  // The comparison arrives last, so it selects in the final AND-OR stage.
  always_comb begin
    entry_next = window_entry_t'(({ENTRY_W{take_new}} & insert_entry)
                               | ({ENTRY_W{take_prev}} & prev_entry)
                               | ({ENTRY_W{keep}} & rest));
  end

  // Only the valid bit is reset
  always_ff @(posedge clk) begin
    if (rst) begin
      entry.valid <= 1'b0;
    end else begin
      entry.valid <= entry_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    entry.restored <= entry_next.restored;
    entry.price <= entry_next.price;
    entry.arrival <= entry_next.arrival;
    entry.qty <= entry_next.qty;
    entry.open_count <= entry_next.open_count;
    entry.lp <= entry_next.lp;
    entry.tier <= entry_next.tier;
  end

  // Lookup matches
  logic lp_tier_hit;
  logic equal_hit;
  logic has_qty;
  logic excluded;
  logic [EXCLUDE_SLOTS-1:0] exclude_hit;

  assign lp_tier_hit = entry.valid & (entry.lp == a_lp) & (entry.tier == a_tier);
  assign equal_hit = entry.valid & (entry.price == a_price) & (entry.arrival == a_arrival);

  for (genvar slot = 0; slot < EXCLUDE_SLOTS; slot++) begin : g_exclude
    assign exclude_hit[slot] = a_exclude_valid[slot]
                             & (entry.lp == a_exclude_lp[slot*LP_W +: LP_W]);
  end
  assign excluded = |exclude_hit;

  assign has_qty = entry.valid & (entry.qty != '0);
  assign match_live = find_live & lp_tier_hit & ~entry.restored;
  assign match_primary = match_live
                       | (find_equal & equal_hit)
                       | (find_best & has_qty & ~excluded);
  assign match_fallback = find_pull & lp_tier_hit & entry.restored;

endmodule
