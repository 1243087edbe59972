// Serial reference model of the slice, one event at a time, as the interface specification states it
package llme_ref_pkg;

  import llme_pkg::*;

  typedef struct {
    bit restored;
    int unsigned price;
    longint unsigned arrival;
    int unsigned qty;
    int unsigned open_count;
    int unsigned lp;
    int unsigned tier;
  } ref_entry_t;

  typedef struct {
    int unsigned pending_id;
    int unsigned generation;
    int unsigned price;
    longint unsigned arrival;
    int unsigned qty;
    int unsigned lp;
    int unsigned tier;
    bit side;
    int unsigned order_id;
    longint deadline_lo;
    longint deadline_hi;
  } ref_record_t;

  typedef struct {
    int unsigned order_id;
    int unsigned limit;
    int unsigned qty;
    bit side;
    int unsigned remaining;
    int unsigned committed;
    int unsigned reserved;
    int unsigned open_count;
    bit sweeping;
    bit dry;
    int unsigned sweep_fills;
    int unsigned excluded[EXCLUDE_SLOTS];
    int unsigned excluded_count;
  } ref_order_t;

  // Expected report; every field is compared, those that a kind does not fill are 0
  typedef struct {
    report_kind_t kind;
    int unsigned pending_id;
    int unsigned order_id;
    int unsigned price;
    int unsigned qty;
    int unsigned lp;
    int unsigned tier;
    bit side;
    bit last;
  } ref_report_t;

  // Decoded port words
  typedef struct {
    int unsigned pending_id;
    int unsigned generation;
    int unsigned lp;
    int unsigned tier;
    bit side;
    int unsigned price;
    int unsigned qty;
    int unsigned order_id;
    int unsigned zero;
  } fill_fields_t;

  typedef struct {
    report_kind_t kind;
    int unsigned pending_id;
    int unsigned order_id;
    int unsigned price;
    int unsigned qty;
    int unsigned lp;
    int unsigned tier;
    bit side;
    bit last;
    int unsigned time_low;
  } report_fields_t;

  function automatic fill_fields_t decode_fill(logic [127:0] data);
    fill_fields_t f;
    f.pending_id = data[FILL_ID_LSB +: PENDING_ID_W];
    f.generation = data[FILL_GEN_LSB +: GEN_W];
    f.lp = data[FILL_LP_LSB +: LP_W];
    f.tier = data[FILL_TIER_LSB +: TIER_W];
    f.side = data[FILL_SIDE_BIT];
    f.price = data[FILL_PRICE_LSB +: PRICE_W];
    f.qty = data[FILL_QTY_LSB +: QTY_W];
    f.order_id = data[FILL_ORDER_ID_LSB +: ORDER_ID_W];
    f.zero = data[127:113];
    return f;
  endfunction

  function automatic report_fields_t decode_report(logic [127:0] data);
    report_fields_t r;
    r.kind = report_kind_t'(data[RPT_KIND_LSB +: 4]);
    r.pending_id = data[RPT_ID_LSB +: PENDING_ID_W];
    r.order_id = data[RPT_ORDER_ID_LSB +: ORDER_ID_W];
    r.price = data[RPT_PRICE_LSB +: PRICE_W];
    r.qty = data[RPT_QTY_LSB +: QTY_W];
    r.lp = data[RPT_LP_LSB +: LP_W];
    r.tier = data[RPT_TIER_LSB +: TIER_W];
    r.side = data[RPT_SIDE_BIT];
    r.last = data[RPT_LAST_BIT];
    r.time_low = data[RPT_TIME_LSB +: RPT_TIME_W];
    return r;
  endfunction

  function automatic logic [127:0] make_quote(int unsigned op, bit side, int unsigned lp, int unsigned tier,
                                              int unsigned price, int unsigned qty);
    logic [127:0] data = '0;
    data[QUOTE_OP_LSB +: 2] = op[1:0];
    data[QUOTE_SIDE_BIT] = side;
    data[QUOTE_LP_LSB +: LP_W] = lp[LP_W-1:0];
    data[QUOTE_TIER_LSB +: TIER_W] = tier[TIER_W-1:0];
    data[QUOTE_PRICE_LSB +: PRICE_W] = price[PRICE_W-1:0];
    data[QUOTE_QTY_LSB +: QTY_W] = qty[QTY_W-1:0];
    return data;
  endfunction

  function automatic logic [127:0] make_order(int unsigned order_id, bit side, int unsigned limit, int unsigned qty);
    logic [127:0] data = '0;
    data[TAKER_ORDER_ID_LSB +: ORDER_ID_W] = order_id;
    data[TAKER_LIMIT_LSB +: PRICE_W] = limit[PRICE_W-1:0];
    data[TAKER_QTY_LSB +: QTY_W] = qty[QTY_W-1:0];
    data[TAKER_SIDE_BIT] = side;
    return data;
  endfunction

  function automatic logic [63:0] make_response(bit accept, int unsigned pending_id, int unsigned generation,
                                                int unsigned lp);
    logic [63:0] data = '0;
    data[LPR_ACCEPT_BIT] = accept;
    data[LPR_ID_LSB +: PENDING_ID_W] = pending_id[PENDING_ID_W-1:0];
    data[LPR_GEN_LSB +: GEN_W] = generation[GEN_W-1:0];
    data[LPR_LP_LSB +: LP_W] = lp[LP_W-1:0];
    return data;
  endfunction

  function automatic string kind_name(report_kind_t kind);
    case (kind)
      RPT_FILL: return "FILL";
      RPT_ORDER_END: return "ORDER_END";
      RPT_QUOTE_REJECT: return "QUOTE_REJECT";
      RPT_EVICT: return "EVICT";
      RPT_RETURN_DROPPED: return "RETURN_DROPPED";
      RPT_STALE: return "STALE";
      RPT_ORDER_ERROR: return "ORDER_ERROR";
      RPT_QUOTE_ERROR: return "QUOTE_ERROR";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string report_text(report_fields_t r);
    return $sformatf("%s id=%0d order=%0d price=%0d qty=%0d lp=%0d tier=%0d side=%0d last=%0d",
                     kind_name(r.kind), r.pending_id, r.order_id, r.price, r.qty, r.lp, r.tier, r.side, r.last);
  endfunction

  function automatic string expected_text(ref_report_t r);
    return $sformatf("%s id=%0d order=%0d price=%0d qty=%0d lp=%0d tier=%0d side=%0d last=%0d",
                     kind_name(r.kind), r.pending_id, r.order_id, r.price, r.qty, r.lp, r.tier, r.side, r.last);
  endfunction

  class llme_ref_model;

    ref_entry_t window[2][$];
    ref_record_t records[int unsigned];
    int unsigned last_generation[int unsigned];
    ref_order_t orders[int unsigned];
    ref_report_t predicted[$];
    longint unsigned arrival_next;

    int unsigned stale_count;
    int unsigned quote_reject_count;
    int unsigned error_count;
    int unsigned timeout_count;
    int unsigned fill_count;

    int unsigned hold[NUM_LPS];
    int unsigned tick_shift;
    int depth = 24;

    function new();
      reset();
    endfunction

    function void reset();
      window[0].delete();
      window[1].delete();
      records.delete();
      last_generation.delete();
      orders.delete();
      predicted.delete();
      arrival_next = 0;
      stale_count = 0;
      quote_reject_count = 0;
      error_count = 0;
      timeout_count = 0;
      fill_count = 0;
      foreach (hold[lp]) hold[lp] = 16;
      tick_shift = 8;
    endfunction

    function llme_ref_model copy();
      llme_ref_model other = new();
      other.window[0] = window[0];
      other.window[1] = window[1];
      other.records = records;
      other.last_generation = last_generation;
      other.orders = orders;
      other.predicted = predicted;
      other.arrival_next = arrival_next;
      other.stale_count = stale_count;
      other.quote_reject_count = quote_reject_count;
      other.error_count = error_count;
      other.timeout_count = timeout_count;
      other.fill_count = fill_count;
      other.hold = hold;
      other.tick_shift = tick_shift;
      other.depth = depth;
      return other;
    endfunction

    // Window ranking

    function bit ranks_before(bit side, int unsigned price_a, longint unsigned arrival_a,
                              int unsigned price_b, longint unsigned arrival_b);
      if (price_a != price_b) return (side == SIDE_BID) ? (price_a > price_b) : (price_a < price_b);
      return arrival_a < arrival_b;
    endfunction

    function int find_live(bit side, int unsigned lp, int unsigned tier);
      for (int i = 0; i < window[side].size(); i++)
        if (!window[side][i].restored && window[side][i].lp == lp && window[side][i].tier == tier) return i;
      return -1;
    endfunction

    function int find_key(bit side, int unsigned price, longint unsigned arrival);
      for (int i = 0; i < window[side].size(); i++)
        if (window[side][i].price == price && window[side][i].arrival == arrival) return i;
      return -1;
    endfunction

    function int rank_of(bit side, int unsigned price, longint unsigned arrival);
      for (int i = 0; i < window[side].size(); i++)
        if (ranks_before(side, price, arrival, window[side][i].price, window[side][i].arrival)) return i;
      return window[side].size();
    endfunction

    function void push_report(report_kind_t kind, int unsigned pending_id, int unsigned order_id,
                              int unsigned price, int unsigned qty, int unsigned lp, int unsigned tier,
                              bit side, bit last);
      ref_report_t r;
      r.kind = kind;
      r.pending_id = pending_id;
      r.order_id = order_id;
      r.price = price;
      r.qty = qty;
      r.lp = lp;
      r.tier = tier;
      r.side = side;
      r.last = last;
      predicted.push_back(r);
    endfunction

    function void report_entry(report_kind_t kind, bit side, ref_entry_t entry);
      push_report(kind, 0, 0, entry.price, entry.qty, entry.lp, entry.tier, side, 0);
    endfunction

    // Insert at rank; into a full side it either drops the new entry or pushes the tail out
    function bit insert_entry(bit side, ref_entry_t entry, output bit evicted, output ref_entry_t tail);
      int position = rank_of(side, entry.price, entry.arrival);
      evicted = 0;
      tail = entry;
      if (window[side].size() >= depth) begin
        if (position >= window[side].size()) return 0;
        tail = window[side].pop_back();
        evicted = 1;
      end
      window[side].insert(position, entry);
      return 1;
    endfunction

    function bit eligible(ref_order_t order, ref_entry_t entry);
      bit price_ok = (order.side == SIDE_BID) ? (entry.price <= order.limit) : (entry.price >= order.limit);
      if (entry.qty == 0 || !price_ok) return 0;
      for (int slot = 0; slot < order.excluded_count; slot++)
        if (order.excluded[slot] == entry.lp) return 0;
      return 1;
    endfunction

    // A buy order (side 0) sweeps the ask side
    function int best_eligible(ref_order_t order);
      bit side = !order.side;
      for (int i = 0; i < window[side].size(); i++)
        if (eligible(order, window[side][i])) return i;
      return -1;
    endfunction

    function bit is_excluded(ref_order_t order, int unsigned lp);
      for (int slot = 0; slot < order.excluded_count; slot++)
        if (order.excluded[slot] == lp) return 1;
      return 0;
    endfunction

    // Order end: FILL of the last accept carries last when every lot was committed,
    // otherwise an ORDER_END with the unfilled lots closes the order.
    function void end_order_if_done(int unsigned order_id, bit after_accept);
      ref_order_t order;
      if (!orders.exists(order_id)) return;
      order = orders[order_id];
      if (order.sweeping || order.open_count != 0) return;
      if (order.committed == order.qty) begin
        if (after_accept && predicted.size() > 0) predicted[$].last = 1;
      end else begin
        push_report(RPT_ORDER_END, 0, order_id, 0, order.qty - order.committed, 0, 0, 0, 1);
      end
      orders.delete(order_id);
    endfunction

    // A running sweep that finds no eligible entry ends at its next step, which the slice takes
    // in a slot of its own. The model marks such a sweep dry and ends it when its ORDER_END is
    // seen or the bench settles, so that sweep ends of several orders may come in any order.
    function void mark_dry_sweeps();
      foreach (orders[order_id])
        if (orders[order_id].sweeping && !orders[order_id].dry && best_eligible(orders[order_id]) < 0)
          orders[order_id].dry = 1;
    endfunction

    function bit end_dry_sweep(int unsigned order_id);
      if (!orders.exists(order_id)) return 0;
      if (!orders[order_id].sweeping || !orders[order_id].dry) return 0;
      orders[order_id].sweeping = 0;
      orders[order_id].dry = 0;
      end_order_if_done(order_id, 0);
      return 1;
    endfunction

    function void end_all_dry_sweeps();
      int unsigned dry_orders[$];
      foreach (orders[order_id]) if (orders[order_id].sweeping && orders[order_id].dry) dry_orders.push_back(order_id);
      foreach (dry_orders[i]) void'(end_dry_sweep(dry_orders[i]));
    endfunction

    // Events

    function void quote(logic [127:0] data);
      int unsigned op = data[QUOTE_OP_LSB +: 2];
      bit side = data[QUOTE_SIDE_BIT];
      int unsigned lp = data[QUOTE_LP_LSB +: LP_W];
      int unsigned tier = data[QUOTE_TIER_LSB +: TIER_W];
      int unsigned price = data[QUOTE_PRICE_LSB +: PRICE_W];
      int unsigned qty = data[QUOTE_QTY_LSB +: QTY_W];
      int index;

      if (op > 1 || (op == QUOTE_OP_SET && (qty == 0 || price == 0))) begin
        push_report(RPT_QUOTE_ERROR, 0, 0, price, qty, lp, tier, side, 0);
        error_count++;
        return;
      end

      index = find_live(side, lp, tier);
      if (op == QUOTE_OP_PULL) begin
        if (index < 0) begin
          for (int i = 0; i < window[side].size(); i++)
            if (window[side][i].restored && window[side][i].lp == lp && window[side][i].tier == tier) begin
              index = i;
              break;
            end
        end
        if (index >= 0) window[side].delete(index);
      end else begin
        ref_entry_t entry;
        ref_entry_t tail;
        bit evicted;
        if (index >= 0) window[side].delete(index);
        entry.restored = 0;
        entry.price = price;
        entry.arrival = arrival_next;
        entry.qty = qty;
        entry.open_count = 0;
        entry.lp = lp;
        entry.tier = tier;
        arrival_next++;
        if (!insert_entry(side, entry, evicted, tail)) begin
          push_report(RPT_QUOTE_REJECT, 0, 0, price, qty, lp, tier, side, 0);
          quote_reject_count++;
        end else if (evicted) begin
          report_entry(RPT_EVICT, side, tail);
        end
      end
      mark_dry_sweeps();
    endfunction

    function void taker(logic [127:0] data);
      ref_order_t order;
      order.order_id = data[TAKER_ORDER_ID_LSB +: ORDER_ID_W];
      order.limit = data[TAKER_LIMIT_LSB +: PRICE_W];
      order.qty = data[TAKER_QTY_LSB +: QTY_W];
      order.side = data[TAKER_SIDE_BIT];
      if (order.qty == 0 || order.limit == 0 || data[127:TAKER_RESERVED_LSB] != '0) begin
        push_report(RPT_ORDER_ERROR, 0, order.order_id, 0, 0, 0, 0, 0, 1);
        error_count++;
        return;
      end
      order.remaining = order.qty;
      order.committed = 0;
      order.reserved = 0;
      order.open_count = 0;
      order.sweeping = 1;
      order.dry = 0;
      order.sweep_fills = 0;
      order.excluded_count = 0;
      foreach (order.excluded[slot]) order.excluded[slot] = 0;
      orders[order.order_id] = order;
      mark_dry_sweeps();
    endfunction

    // Returns an empty string when the fill is the legal next step of its order's sweep
    function string check_fill(logic [127:0] data);
      fill_fields_t f = decode_fill(data);
      ref_order_t order;
      ref_entry_t entry;
      int index;
      int unsigned expect_qty;
      bit swept;

      if (f.zero != 0) return "fill bits 127:113 are not zero";
      if (!orders.exists(f.order_id)) return $sformatf("fill for order %0d, which is not open", f.order_id);
      order = orders[f.order_id];
      if (!order.sweeping) return $sformatf("fill for order %0d, which has no sweep running", f.order_id);
      if (is_excluded(order, f.lp)) return $sformatf("fill to LP %0d, which is excluded for order %0d", f.lp, f.order_id);
      swept = !order.side;
      if (f.side != swept) return $sformatf("fill on side %0d, order %0d sweeps side %0d", f.side, f.order_id, swept);
      index = best_eligible(order);
      if (index < 0) return $sformatf("fill for order %0d with no eligible entry", f.order_id);
      entry = window[swept][index];
      if (entry.lp != f.lp || entry.tier != f.tier || entry.price != f.price)
        return $sformatf("fill from lp=%0d tier=%0d price=%0d, best eligible entry is lp=%0d tier=%0d price=%0d qty=%0d",
                         f.lp, f.tier, f.price, entry.lp, entry.tier, entry.price, entry.qty);
      expect_qty = (entry.qty < order.remaining) ? entry.qty : order.remaining;
      if (f.qty != expect_qty)
        return $sformatf("fill qty %0d, expected min(entry %0d, remaining %0d)", f.qty, entry.qty, order.remaining);
      if (order.reserved + order.committed + f.qty > order.qty)
        return $sformatf("order %0d would have %0d reserved and filled of %0d", f.order_id,
                         order.reserved + order.committed + f.qty, order.qty);
      if (records.exists(f.pending_id)) return $sformatf("fill reuses open pending id %0d", f.pending_id);
      if (records.size() >= NUM_PENDING) return "fill with every pending id open";
      if (last_generation.exists(f.pending_id))
        if (last_generation[f.pending_id] == f.generation)
          return $sformatf("pending id %0d reissued with its previous generation %0d", f.pending_id, f.generation);
      return "";
    endfunction

    function void apply_fill(logic [127:0] data, longint tick_lo, longint tick_hi);
      fill_fields_t f = decode_fill(data);
      bit swept = !orders[f.order_id].side;
      int index = best_eligible(orders[f.order_id]);
      ref_record_t record;

      record.pending_id = f.pending_id;
      record.generation = f.generation;
      record.price = window[swept][index].price;
      record.arrival = window[swept][index].arrival;
      record.qty = f.qty;
      record.lp = f.lp;
      record.tier = f.tier;
      record.side = swept;
      record.order_id = f.order_id;
      record.deadline_lo = tick_lo + hold[f.lp] + 1;
      record.deadline_hi = tick_hi + hold[f.lp] + 1;
      records[f.pending_id] = record;
      last_generation[f.pending_id] = f.generation;

      window[swept][index].qty -= f.qty;
      if (window[swept][index].restored) begin
        if (window[swept][index].qty == 0) window[swept].delete(index);
      end else begin
        window[swept][index].open_count++;
      end

      orders[f.order_id].remaining -= f.qty;
      orders[f.order_id].reserved += f.qty;
      orders[f.order_id].open_count++;
      orders[f.order_id].sweep_fills++;
      orders[f.order_id].dry = 0;
      if (orders[f.order_id].sweep_fills >= 4 || orders[f.order_id].remaining == 0) orders[f.order_id].sweeping = 0;
      fill_count++;
      mark_dry_sweeps();
    endfunction

    // The live entry that a record came from loses one open record
    function void release_entry(ref_record_t record, bit delete_if_empty);
      int index = find_key(record.side, record.price, record.arrival);
      if (index < 0 || window[record.side][index].restored) return;
      if (window[record.side][index].open_count > 0) window[record.side][index].open_count--;
      if (delete_if_empty && window[record.side][index].open_count == 0 && window[record.side][index].qty == 0)
        window[record.side].delete(index);
    endfunction

    function void accept_record(int unsigned pending_id);
      ref_record_t record = records[pending_id];
      records.delete(pending_id);
      release_entry(record, 1);
      if (orders.exists(record.order_id)) begin
        orders[record.order_id].open_count--;
        orders[record.order_id].reserved -= record.qty;
        orders[record.order_id].committed += record.qty;
      end
      push_report(RPT_FILL, pending_id, record.order_id, record.price, record.qty, record.lp, record.tier,
                  record.side, 0);
      end_order_if_done(record.order_id, 1);
      mark_dry_sweeps();
    endfunction

    // Reject or timeout: the lots go back to their entry, or in again at their old rank
    function void return_record(int unsigned pending_id);
      ref_record_t record = records[pending_id];
      int index;
      records.delete(pending_id);

      index = find_key(record.side, record.price, record.arrival);
      if (index >= 0) begin
        window[record.side][index].qty += record.qty;
        if (!window[record.side][index].restored && window[record.side][index].open_count > 0)
          window[record.side][index].open_count--;
      end else begin
        ref_entry_t entry;
        ref_entry_t tail;
        bit evicted;
        entry.restored = 1;
        entry.price = record.price;
        entry.arrival = record.arrival;
        entry.qty = record.qty;
        entry.open_count = 0;
        entry.lp = record.lp;
        entry.tier = record.tier;
        if (!insert_entry(record.side, entry, evicted, tail))
          push_report(RPT_RETURN_DROPPED, pending_id, record.order_id, record.price, record.qty, record.lp,
                      record.tier, record.side, 0);
        else if (evicted)
          report_entry(RPT_EVICT, record.side, tail);
      end

      if (orders.exists(record.order_id)) begin
        ref_order_t order = orders[record.order_id];
        bit cancel;
        order.open_count--;
        order.reserved -= record.qty;
        order.remaining += record.qty;
        // A second record of an excluded LP takes no new place. Once all four places are
        // taken, every later return is cancelled too, because the list cannot grow.
        if (!is_excluded(order, record.lp) && order.excluded_count < EXCLUDE_SLOTS) begin
          order.excluded[order.excluded_count] = record.lp;
          order.excluded_count++;
        end
        cancel = order.excluded_count >= EXCLUDE_SLOTS;
        if (cancel) begin
          order.remaining = 0;
          order.sweeping = 0;
        end else begin
          order.sweeping = 1;
          order.dry = 0;
          order.sweep_fills = 0;
        end
        orders[record.order_id] = order;
        end_order_if_done(record.order_id, 0);
      end
      mark_dry_sweeps();
    endfunction

    function void response(logic [63:0] data);
      bit accept = data[LPR_ACCEPT_BIT];
      int unsigned pending_id = data[LPR_ID_LSB +: PENDING_ID_W];
      int unsigned generation = data[LPR_GEN_LSB +: GEN_W];
      int unsigned lp = data[LPR_LP_LSB +: LP_W];
      bit stale;

      // Each read of a missing key is kept behind its own exists(), because Verilator
      // inserts a default entry on any read, even one that a short circuit skips.
      if (records.exists(pending_id)) stale = records[pending_id].generation != generation || records[pending_id].lp != lp;
      else stale = 1;
      if (stale) begin
        push_report(RPT_STALE, pending_id, 0, 0, 0, lp, 0, 0, 0);
        stale_count++;
        return;
      end
      if (accept) accept_record(pending_id);
      else return_record(pending_id);
    endfunction

    function void timeout(int unsigned pending_id);
      timeout_count++;
      return_record(pending_id);
    endfunction

    // Compares an observed report with the next expected one and takes that one off
    function string match_report(logic [127:0] data);
      report_fields_t seen = decode_report(data);
      ref_report_t expect_report;
      string problem = "";
      if (seen.kind == RPT_ORDER_END && predicted.size() == 0) void'(end_dry_sweep(seen.order_id));
      if (predicted.size() == 0) return $sformatf("unexpected report %s", report_text(seen));
      expect_report = predicted[0];
      if (seen.kind != expect_report.kind) problem = "kind";
      else if (seen.last != expect_report.last) problem = "last";
      else if (seen.pending_id != expect_report.pending_id) problem = "pending_id";
      else if (seen.order_id != expect_report.order_id) problem = "order_id";
      else if (seen.lp != expect_report.lp) problem = "lp";
      else if (seen.price != expect_report.price) problem = "price";
      else if (seen.qty != expect_report.qty) problem = "qty";
      else if (seen.tier != expect_report.tier) problem = "tier";
      else if (seen.side != expect_report.side) problem = "side";
      if (problem != "")
        return $sformatf("report %s differs in %s from expected %s", report_text(seen), problem,
                         expected_text(expect_report));
      void'(predicted.pop_front());
      return "";
    endfunction

    // Queries for the bench

    function int count_with_lots(bit side);
      int count = 0;
      for (int i = 0; i < window[side].size(); i++) if (window[side][i].qty > 0) count++;
      return count;
    endfunction

    // Price of the n-th entry with lots (0 is the best), or -1
    function longint price_of_nth_with_lots(bit side, int n);
      int seen = 0;
      for (int i = 0; i < window[side].size(); i++)
        if (window[side][i].qty > 0) begin
          if (seen == n) return window[side][i].price;
          seen++;
        end
      return -1;
    endfunction

    // Entries with lots ranked ahead of the live entry of lp and tier, or -1 without one
    function int lots_ahead_of_live(bit side, int unsigned lp, int unsigned tier);
      int count = 0;
      for (int i = 0; i < window[side].size(); i++) begin
        if (!window[side][i].restored && window[side][i].lp == lp && window[side][i].tier == tier) return count;
        if (window[side][i].qty > 0) count++;
      end
      return -1;
    endfunction

    function bit has_restored(bit side, int unsigned lp, int unsigned tier);
      for (int i = 0; i < window[side].size(); i++)
        if (window[side][i].restored && window[side][i].lp == lp && window[side][i].tier == tier) return 1;
      return 0;
    endfunction

    function int unsigned total_lots(bit side);
      int unsigned total = 0;
      for (int i = 0; i < window[side].size(); i++) total += window[side][i].qty;
      return total;
    endfunction

    function string window_text(bit side);
      string text = $sformatf("side %0d:", side);
      for (int i = 0; i < window[side].size(); i++)
        text = {text, $sformatf(" [%0d lp=%0d tier=%0d price=%0d arrival=%0d qty=%0d open=%0d%s]", i, window[side][i].lp,
                                window[side][i].tier, window[side][i].price, window[side][i].arrival,
                                window[side][i].qty, window[side][i].open_count, window[side][i].restored ? " restored" : "")};
      return text;
    endfunction

    // Every order still sweeping with an eligible entry owes a fill
    function string owed_fill();
      if (records.size() >= NUM_PENDING) return "";
      foreach (orders[order_id])
        if (orders[order_id].sweeping && !orders[order_id].dry && best_eligible(orders[order_id]) >= 0)
          return $sformatf("order %0d still has an eligible entry and no fill came", order_id);
      return "";
    endfunction

  endclass

endpackage
