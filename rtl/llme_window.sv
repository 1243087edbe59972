// One side of the sorted quote window, best entry at index 0, kept compacted at the low indexes.
// Work comes in two-cycle slots: phase A looks an entry up and may delete it, and phase B
// inserts, updates or deletes one entry. Phases strictly alternate, so phase A never shares a
// cycle with phase B, and each sees the window exactly as the other left it.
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

  // Whether a best lookup left another eligible entry, valid in the phase B cycle
  output logic r_more,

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

  localparam int ENTRY_W = $bits(window_entry_t);
  localparam int KEY_W = PRICE_W + ARRIVAL_W;

  window_entry_t entries [DEPTH];

  // Phase A decode
  // A best lookup never deletes: the fill that follows it takes lots in phase B. Leaving the
  // limit test out of the shift path keeps phase A well inside the cycle.
  logic find_live;
  logic find_pull;
  logic find_equal;
  logic find_best;
  logic a_shift_enable;

  assign find_live = a_valid & ((a_op == WIN_A_FIND_LIVE) | (a_op == WIN_A_FIND_PULL));
  assign find_pull = a_valid & (a_op == WIN_A_FIND_PULL);
  assign find_equal = a_valid & (a_op == WIN_A_FIND_EQUAL);
  assign find_best = a_valid & (a_op == WIN_A_FIND_BEST);
  assign a_shift_enable = a_valid & a_delete & (a_op != WIN_A_FIND_BEST);

  // Phase B decode
  logic insert;
  logic b_take;
  logic b_return;
  logic b_commit;
  logic b_delete;
  logic b_modify_op;

  assign insert = b_valid & (b_op == WIN_B_INSERT);
  assign b_take = b_valid & (b_op == WIN_B_TAKE);
  assign b_return = b_valid & (b_op == WIN_B_RETURN);
  assign b_commit = b_valid & (b_op == WIN_B_COMMIT);
  assign b_delete = b_valid & (b_op == WIN_B_DELETE);
  assign b_modify_op = b_take | b_return | b_commit;

  // Entry array clock
  // The synchronous reset opens the gate too, because the valid bits are cleared on the gated
  // clock. Every term of the enable is a flip-flop output, which leaves the gate's setup easy.
  logic array_clk;
  logic array_enable;

  assign array_enable = rst | (a_valid & a_delete) | b_valid;

  llme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(array_enable),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  // Insert key and entry
  logic [KEY_W-1:0] insert_key;
  window_entry_t insert_entry;

  if (SIDE == SIDE_BID) begin : g_bid_key
    assign insert_key = {~b_entry.price, b_entry.arrival};
  end else begin : g_ask_key
    assign insert_key = {b_entry.price, b_entry.arrival};
  end

  always_comb begin
    insert_entry = b_entry;
    insert_entry.valid = 1'b1;
  end

  // Entry selected by b_onehot
  logic [QTY_W-1:0] selected_qty;
  logic [OPEN_COUNT_W-1:0] selected_open_count;
  logic selected_restored;

  always_comb begin
    selected_qty = '0;
    selected_open_count = '0;
    selected_restored = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      selected_qty = selected_qty | ({QTY_W{b_onehot[index]}} & entries[index].qty);
      selected_open_count = selected_open_count
                          | ({OPEN_COUNT_W{b_onehot[index]}} & entries[index].open_count);
      selected_restored = selected_restored | (b_onehot[index] & entries[index].restored);
    end
  end

  // Quantity and open count update
  // A take subtracts through the same adder as a return adds, with the quantity inverted and a
  // carry in.
  logic [QTY_W-1:0] qty_addend;
  logic [QTY_W-1:0] modify_qty;
  logic [OPEN_COUNT_W-1:0] modify_open_count;

  assign qty_addend = b_take ? ~b_qty : (b_return ? b_qty : '0);
  assign modify_qty = selected_qty + qty_addend + {{(QTY_W-1){1'b0}}, b_take};

  always_comb begin
    if (b_take) begin
      modify_open_count = selected_open_count + 1'b1;
    end else if (selected_open_count == '0) begin
      modify_open_count = '0;
    end else begin
      modify_open_count = selected_open_count - 1'b1;
    end
  end

  // Phase B deletion
  // The emptied tests look at the old values, not at the adder's result, to keep the adder off
  // the shift path (a take empties the entry when b_qty equals its quantity).
  logic take_empties_restored;
  logic commit_empties_live;
  logic b_deleting;

  assign take_empties_restored = b_take & selected_restored & (selected_qty == b_qty);
  assign commit_empties_live = b_commit & ~selected_restored & (selected_open_count <= 1)
                             & (selected_qty == '0);
  assign b_deleting = b_delete | take_empties_restored | commit_empties_live;

  // Places
  logic [DEPTH-1:0] better;
  logic [DEPTH-1:0] shift_up;
  logic [DEPTH-1:0] match_live;
  logic [DEPTH-1:0] match_primary;
  logic [DEPTH-1:0] match_fallback;

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    window_entry_t prev_entry;
    window_entry_t next_entry;
    logic better_prev;

    if (place == 0) begin : g_first
      assign prev_entry = '0;
      assign better_prev = 1'b0;
    end else begin : g_inner_prev
      assign prev_entry = entries[place-1];
      assign better_prev = better[place-1];
    end

    if (place == DEPTH - 1) begin : g_last
      assign next_entry = '0;
    end else begin : g_inner_next
      assign next_entry = entries[place+1];
    end

    llme_window_entry #(
      .SIDE(SIDE)
    ) u_entry (
      .clk(array_clk),
      .rst(rst),
      .prev_entry(prev_entry),
      .next_entry(next_entry),
      .entry(entries[place]),
      .insert(insert),
      .insert_key(insert_key),
      .insert_entry(insert_entry),
      .better_prev(better_prev),
      .better(better[place]),
      .shift_up(shift_up[place]),
      .modify(b_modify_op & b_onehot[place]),
      .modify_qty(modify_qty),
      .modify_open_count(modify_open_count),
      .find_live(find_live),
      .find_pull(find_pull),
      .find_equal(find_equal),
      .find_best(find_best),
      .a_lp(a_lp),
      .a_tier(a_tier),
      .a_price(a_price),
      .a_arrival(a_arrival),
      .a_exclude_valid(a_exclude_valid),
      .a_exclude_lp(a_exclude_lp),
      .match_live(match_live[place]),
      .match_primary(match_primary[place]),
      .match_fallback(match_fallback[place])
    );
  end

  // Find first
  // Bit i of a prefix is set when some bit at or below i is set. The prefixes are built in
  // log2(DEPTH) OR stages rather than a chain across the window.
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [DEPTH-1:0] a_match;
  logic [DEPTH-1:0] a_prefix;
  logic [DEPTH-1:0] a_first;
  logic [DEPTH-1:0] b_prefix;

  assign a_match = match_primary | (match_fallback & {DEPTH{~(|match_primary)}});
  assign a_prefix = prefix_or(a_match);
  assign a_first = a_match & ~(a_prefix << 1);
  assign b_prefix = prefix_or(b_onehot);

  // Second match of a best lookup
  // The register is cleared at the end of every B cycle, because no lookup runs then, so it is
  // nonzero only in the B cycle after a best lookup.
  logic [DEPTH-1:0] a_rest;
  logic [DEPTH-1:0] a_second;
  logic [DEPTH-1:0] second_onehot;

  assign a_rest = a_match & (a_prefix << 1);
  assign a_second = a_rest & ~(prefix_or(a_rest) << 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_onehot <= '0;
    end else begin
      second_onehot <= a_second & {DEPTH{find_best}};
    end
  end

  // Delete shift
  // Only the live and pull lookups delete in phase A, so the delete has its own prefix built from
  // their matches alone. That keeps the record key and its equality compare off the shift path.
  logic [DEPTH-1:0] delete_match;
  logic [DEPTH-1:0] delete_prefix;

  assign delete_match = match_live | (match_fallback & {DEPTH{~(|match_live)}});
  assign delete_prefix = prefix_or(delete_match);
  assign shift_up = ({DEPTH{a_shift_enable}} & delete_prefix) | ({DEPTH{b_deleting}} & b_prefix);

  // Found entry, before any deletion
  // In the B cycle the price mux and the limit comparator are idle, so they test the second match
  // instead. That tells whether the sweep can go on after this fill.
  window_entry_t hit_entry;
  logic [DEPTH-1:0] price_select;

  assign price_select = a_first | second_onehot;

  always_comb begin
    hit_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      hit_entry = window_entry_t'(hit_entry | ({ENTRY_W{a_first[index]}} & entries[index]));
    end
    hit_entry.price = '0;
    for (int index = 0; index < DEPTH; index++) begin
      hit_entry.price = hit_entry.price | ({PRICE_W{price_select[index]}} & entries[index].price);
    end
  end

  // Limit of the best lookup
  // Prices fall in rank order, so only the first entry with lots whose LP is not excluded needs
  // the limit test. If it fails, every entry behind it fails too, and one comparator serves the
  // whole side.
  logic meets_limit;
  logic a_found;

  if (SIDE == SIDE_BID) begin : g_bid_limit
    assign meets_limit = hit_entry.price >= a_limit;
  end else begin : g_ask_limit
    assign meets_limit = hit_entry.price <= a_limit;
  end

  assign a_found = ~find_best | meets_limit;
  assign r_more = (|second_onehot) & meets_limit;

  // Phase A result
  always_ff @(posedge clk) begin
    if (rst) begin
      r_hit <= 1'b0;
    end else begin
      r_hit <= a_prefix[DEPTH-1] & a_found;
    end
  end

  always_ff @(posedge clk) begin
    r_hit_onehot <= a_first & {DEPTH{a_found}};
    r_hit_entry <= hit_entry;
  end

  // Taken straight from the last place, so in the phase B cycle it already counts a phase A
  // deletion.
  logic r_full;

  assign r_full = entries[DEPTH-1].valid;

  // Phase B result
  always_ff @(posedge clk) begin
    if (rst) begin
      r_dropped <= 1'b0;
      r_evicted <= 1'b0;
    end else begin
      r_dropped <= insert & r_full & ~better[DEPTH-1];
      r_evicted <= insert & r_full & better[DEPTH-1];
    end
  end

  // The last entry only changes on the gated clock, so its copy can use that clock too.
  always_ff @(posedge array_clk) begin
    r_evicted_entry <= entries[DEPTH-1];
  end

  // Engine rules
  a_and_b_apart: assert property (@(posedge clk) disable iff (rst) !(a_valid && b_valid));
  b_onehot_single: assert property (@(posedge clk) disable iff (rst)
                                    !b_valid || $onehot0(b_onehot));
  best_keeps_entry: assert property (@(posedge clk) disable iff (rst)
                                     !(a_valid && a_delete && (a_op == WIN_A_FIND_BEST)));

endmodule
