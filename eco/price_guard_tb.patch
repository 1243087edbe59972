--- a/tb/llme_bench.sv
+++ b/tb/llme_bench.sv
@@ -59,6 +59,8 @@
     longint release_cycle = -1;
     longint ready_cycle = -1;
     longint taker_ready_cycle = -1;
+    longint quote_ready_cycle = -1;
+    longint first_quote_cycle = -1;
     longint last_activity = 0;
 
     logic [127:0] taker_queue[$];
@@ -197,6 +199,8 @@
         release_cycle = -1;
         ready_cycle = -1;
         taker_ready_cycle = -1;
+        quote_ready_cycle = -1;
+        first_quote_cycle = -1;
       end else if (judging) begin
         if (core_in_reset) begin
           core_in_reset = 0;
@@ -206,6 +210,7 @@
         check(!$isunknown({vif.taker_ready, vif.quote_ready, vif.lpr_ready, vif.fill_valid, vif.rpt_valid, vif.apb_pready}),
               "a control output is unknown after reset");
         if (taker_ready_cycle < 0 && vif.taker_ready === 1'b1) taker_ready_cycle = cycle;
+        if (quote_ready_cycle < 0 && vif.quote_ready === 1'b1) quote_ready_cycle = cycle;
         if (ready_cycle < 0 && vif.taker_ready === 1'b1 && vif.quote_ready === 1'b1 && vif.lpr_ready === 1'b1)
           ready_cycle = cycle;
         if (ready_cycle < 0 && release_cycle >= 0 && cycle - release_cycle > 100)
@@ -286,6 +291,7 @@
         end
         if (quote_fire) begin
           quote_fires++;
+          if (first_quote_cycle < 0) first_quote_cycle = cycle;
           if (trace) $display("%0d quote %h", cycle, vif.quote_data);
           sb.take(EV_QUOTE, vif.quote_data, cycle, flow);
         end
@@ -684,7 +690,7 @@
       // a sweep of the whole side must find nothing in the slice either
       begin
         int unsigned probe = new_order_id();
-        send_order(probe, !side, side ? 24'hffffff : 0, 1);
+        send_order(probe, !side, side ? 24'hffffff : 1, 1);
         wait_report(RPT_ORDER_END, probe);
         settle();
       end
@@ -750,7 +756,7 @@
           bit side = pick(0, 1);
           if (sb.model.count_with_lots(!side) < 16) side = !side;
           if (sb.model.count_with_lots(!side) >= 16)
-            send_order(new_order_id(), side, side ? 0 : 24'hffffff, pick(20, 160));
+            send_order(new_order_id(), side, side ? 1 : 24'hffffff, pick(20, 160));
         end
     endfunction
 
@@ -1509,7 +1515,7 @@
       // 3: orders whose sweep finds nothing end and free their context, more than 128 of them
       begin
         int ends_before = reports_of(RPT_ORDER_END);
-        for (int i = 0; i < 129; i++) send_order(new_order_id(), 1, 0, 5);
+        for (int i = 0; i < 129; i++) send_order(new_order_id(), 1, 1, 5);
         settle(0, 40, 5000);
         check(reports_of(RPT_ORDER_END) - ends_before == 129, "case 3: all 129 orders must end");
       end
@@ -1711,7 +1717,7 @@
       settle();
 
       order_id = new_order_id();
-      send_order(order_id, !side, side ? 24'hffffff : 0, 40);
+      send_order(order_id, !side, side ? 24'hffffff : 1, 40);
       wait_order_fills(order_id, sweep);
       settle();
       for (int i = 0; i < sweep; i++) fills.push_back(fill_of(order_id, i));
@@ -1978,7 +1984,7 @@
       settle();
       for (int i = 0; i < NUM_CONTEXTS; i++) begin
         int unsigned order_id = new_order_id();
-        send_order(order_id, 1, 0, 1);
+        send_order(order_id, 1, 1, 1);
         orders.push_back(order_id);
       end
       wait_inputs_taken(4000);
@@ -1989,7 +1995,7 @@
         taker_room = 2;
         for (int i = 0; i < 3; i++) begin
           held.push_back(new_order_id());
-          send_order(held[i], 1, 0, 1);
+          send_order(held[i], 1, 1, 1);
         end
         wait_cycles(300);
         check(taker_queue.size() == 1, $sformatf("the port should hold two orders while no context is free, %0d of 3 were taken",
@@ -2410,6 +2416,464 @@
       check_counters();
     endtask
 
+    // Price guard: a quote set with price 0 and a taker order with limit 0 are errors
+
+    // Two asks and two bids of 10 lots
+    task guard_book();
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 1000, 10);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 1001, 10);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 900, 10);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 899, 10);
+      settle();
+    endtask
+
+    function bit fill_is(int unsigned order_id, int index, int unsigned lp, int unsigned price, int unsigned qty);
+      fill_fields_t fill;
+      if (fills_of(order_id) <= index) return 0;
+      fill = fill_of(order_id, index);
+      return fill.lp == lp && fill.price == price && fill.qty == qty;
+    endfunction
+
+    // A buy and a sell of 20 lots take the whole book at its own prices and leave it empty
+    task probe_guard_book(string label);
+      int unsigned buy = new_order_id();
+      int unsigned sell = new_order_id();
+      send_order(buy, 0, 1001, 20);
+      send_order(sell, 1, 899, 20);
+      wait_order_fills(buy, 2);
+      wait_order_fills(sell, 2);
+      settle();
+      check(fills_of(buy) == 2 && fill_is(buy, 0, 1, 1000, 10) && fill_is(buy, 1, 2, 1001, 10),
+            $sformatf("%s: the buy did not find the asks of LP 1 at 1000 and LP 2 at 1001", label));
+      check(fills_of(sell) == 2 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10),
+            $sformatf("%s: the sell did not find the bids of LP 4 at 900 and LP 5 at 899", label));
+      close_order(buy);
+      close_order(sell);
+    endtask
+
+    function report_fields_t nth_report(report_kind_t kind, int n);
+      int seen = 0;
+      foreach (reports_seen[i])
+        if (reports_seen[i].kind == kind) begin
+          if (seen == n) return reports_seen[i];
+          seen++;
+        end
+      fail($sformatf("no %s report number %0d", kind_name(kind), n));
+      return reports_seen[0];
+    endfunction
+
+    // QUOTE_ERROR number n carries the update as received
+    function void check_quote_error(int n, bit side, int unsigned lp, int unsigned tier, int unsigned qty);
+      report_fields_t seen = nth_report(RPT_QUOTE_ERROR, n);
+      check(seen.side == side && seen.lp == lp && seen.tier == tier && seen.price == 0 && seen.qty == qty &&
+            seen.pending_id == 0 && seen.order_id == 0 && seen.last == 0,
+            $sformatf("price guard: QUOTE_ERROR %0d is %s, expected side %0d lp %0d tier %0d price 0 qty %0d", n,
+                      report_text(seen), side, lp, tier, qty));
+    endfunction
+
+    // One ORDER_ERROR with last set, and nothing else for the order
+    function void check_order_error(int unsigned order_id);
+      check(reports_of(RPT_ORDER_ERROR, order_id, 0) == 1,
+            $sformatf("price guard: order %0d with limit 0 has no ORDER_ERROR", order_id));
+      foreach (reports_seen[i])
+        if (reports_seen[i].order_id == order_id)
+          check(reports_seen[i].kind == RPT_ORDER_ERROR && reports_seen[i].last && reports_seen[i].price == 0 &&
+                reports_seen[i].qty == 0 && reports_seen[i].pending_id == 0 && reports_seen[i].lp == 0 &&
+                reports_seen[i].tier == 0 && reports_seen[i].side == 0,
+                $sformatf("price guard: order %0d with limit 0 has the report %s", order_id, report_text(reports_seen[i])));
+      check(fills_of(order_id) == 0, $sformatf("price guard: order %0d with limit 0 was filled", order_id));
+    endfunction
+
+    function bit taken_back_to_back(int unsigned first, int unsigned second);
+      if (!order_taken_at.exists(first) || !order_taken_at.exists(second)) return 0;
+      return order_taken_at[second] == order_taken_at[first] + 1;
+    endfunction
+
+    // Inputs offered while rst_n is low, so the first of each port is taken in the first cycle
+    // that its ready is high
+    task guard_after_reset(logic [127:0] quotes[$], logic [127:0] orders[$], real offset);
+      int unsigned first_order;
+      settle();
+      fork
+        pulse_core_reset(8, offset);
+        begin
+          wait_cycles(3);
+          check(vif.rst_n === 1'b0, "rst_n should be asserted");
+          foreach (quotes[i]) quote_queue.push_back(quotes[i]);
+          foreach (orders[i]) taker_queue.push_back(orders[i]);
+        end
+      join
+      wait_core_ready();
+      wait_inputs_taken(50);
+      if (quotes.size() > 0)
+        check(first_quote_cycle == quote_ready_cycle,
+              "price guard: the first quote update after reset was not taken in the first cycle of quote_ready");
+      if (orders.size() > 0) begin
+        first_order = orders[0][31:0];
+        check(order_taken_at.exists(first_order) && order_taken_at[first_order] == taker_ready_cycle,
+              "price guard: the first order after reset was not taken in the first cycle of taker_ready");
+      end
+      settle();
+    endtask
+
+    task test_price_guard();
+      int quote_errors;
+      int order_errors;
+      int unsigned buy;
+      int unsigned sell;
+      int unsigned first;
+      int unsigned orders[$];
+      int unsigned limit_zero[$];
+      int unsigned held[$];
+      int unsigned waiting_zero;
+      int unsigned last_valid;
+      logic [127:0] quotes[$];
+      logic [127:0] takers[$];
+
+      // a set with price 0 is dropped, whether it would replace a live entry or add one
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 0, 7);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 3, 2, 0, 8);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 0, 7);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 6, 1, 0, 8);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 4, "price guard: each set with price 0 must give QUOTE_ERROR");
+      check_quote_error(quote_errors, SIDE_ASK, 1, 0, 7);
+      check_quote_error(quote_errors + 1, SIDE_ASK, 3, 2, 8);
+      check_quote_error(quote_errors + 2, SIDE_BID, 4, 0, 7);
+      check_quote_error(quote_errors + 3, SIDE_BID, 6, 1, 8);
+      check_counters();
+      probe_guard_book("set with price 0");
+
+      // into a full side, where it would otherwise evict the tail or be rejected
+      for (int side = 0; side < 2; side++) begin
+        int evicts = reports_of(RPT_EVICT);
+        int rejects = reports_of(RPT_QUOTE_REJECT);
+        quote_errors = reports_of(RPT_QUOTE_ERROR);
+        build_side(side, window_depth, 0, 0, side ? 3000 : 2000, side ? 1 : -1, 10);
+        settle();
+        send_quote(QUOTE_OP_SET, side, 50, 0, 0, 10);
+        settle();
+        check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 1 && reports_of(RPT_EVICT) == evicts &&
+              reports_of(RPT_QUOTE_REJECT) == rejects,
+              "price guard: a set with price 0 into a full side must give QUOTE_ERROR alone");
+        check_quote_error(quote_errors, side, 50, 0, 10);
+        clear_side(side);
+      end
+
+      // a pull with price 0 still pulls, with quantity 0 or not
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_quote(QUOTE_OP_PULL, SIDE_ASK, 1, 0, 0, 0);
+      send_quote(QUOTE_OP_PULL, SIDE_BID, 4, 0, 0, 5);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a pull with price 0 gave QUOTE_ERROR");
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1001, 20);
+      send_order(sell, 1, 899, 20);
+      wait_order_fills(buy, 1);
+      wait_order_fills(sell, 1);
+      settle();
+      check(fills_of(buy) == 1 && fill_is(buy, 0, 2, 1001, 10), "price guard: the ask of LP 1 was not pulled");
+      check(fills_of(sell) == 1 && fill_is(sell, 0, 5, 899, 10), "price guard: the bid of LP 4 was not pulled");
+      close_order(buy);
+      close_order(sell);
+
+      // a set with price 1 is taken: it replaces LP 1's ask and ranks first, and adds a last bid
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 1, 6);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 7, 3, 1, 6);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a set with price 1 gave QUOTE_ERROR");
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1, 10);
+      send_order(sell, 1, 1, 30);
+      wait_order_fills(buy, 1);
+      wait_order_fills(sell, 3);
+      settle();
+      check(fills_of(buy) == 1 && fill_is(buy, 0, 1, 1, 6), "price guard: the ask at price 1 was not filled");
+      check(fills_of(sell) == 3 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10) && fill_is(sell, 2, 7, 1, 6),
+            "price guard: the bids did not fill down to the one at price 1");
+      close_order(buy);
+      close_order(sell);
+      clear_side(SIDE_ASK);
+
+      // one ask at each single-bit price, so that every bit of the price check is seen alone
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      for (int position = 0; position < PRICE_W; position++)
+        send_quote(QUOTE_OP_SET, SIDE_ASK, 8 + position, 1, 1 << position, 1);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a set with a single-bit price gave QUOTE_ERROR");
+      for (int group = 0; group < PRICE_W / 4; group++) begin
+        buy = new_order_id();
+        send_order(buy, 0, 24'hffffff, 4);
+        wait_order_fills(buy, 4);
+        settle();
+        for (int i = 0; i < 4; i++)
+          check(fill_is(buy, i, 8 + 4 * group + i, 1 << (4 * group + i), 1),
+                $sformatf("price guard: the ask at price %0d was not filled in its place", 1 << (4 * group + i)));
+        close_order(buy);
+      end
+      clear_side(SIDE_ASK);
+
+      // orders with limit 0 end with ORDER_ERROR, and the book is as it was
+      guard_book();
+      order_errors = reports_of(RPT_ORDER_ERROR);
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 0, 10);
+      send_order(sell, 1, 0, 10);
+      settle();
+      check(reports_of(RPT_ORDER_ERROR) == order_errors + 2, "price guard: each order with limit 0 must give ORDER_ERROR");
+      check_order_error(buy);
+      check_order_error(sell);
+      check(vif.taker_ready === 1'b1, "price guard: taker_ready is low after orders with limit 0");
+      check_counters();
+      probe_guard_book("orders with limit 0");
+
+      // limit 1: a buy finds no ask, a sell takes every bid
+      guard_book();
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1, 5);
+      send_order(sell, 1, 1, 20);
+      wait_report(RPT_ORDER_END, buy);
+      wait_order_fills(sell, 2);
+      settle();
+      check(fills_of(buy) == 0 && reports_of(RPT_ORDER_ERROR, buy, 0) == 0,
+            "price guard: a buy with limit 1 must end unfilled without an error");
+      check(fills_of(sell) == 2 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10),
+            "price guard: a sell with limit 1 must take every bid");
+      close_order(sell);
+      clear_side(SIDE_ASK);
+
+      // every single-bit limit is matched, on both sides
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 40, 0, 1, 100);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 41, 0, 24'hffffff, 100);
+      settle();
+      first = next_order_id + 1;
+      for (int position = 0; position < PRICE_W; position++) begin
+        send_order(new_order_id(), 0, 1 << position, 1);
+        send_order(new_order_id(), 1, 1 << position, 1);
+      end
+      settle();
+      for (int i = 0; i < 2 * PRICE_W; i++) begin
+        check(fills_of(first + i) == 1 && reports_of(RPT_ORDER_ERROR, first + i, 0) == 0,
+              $sformatf("price guard: the %s with limit %0d was not matched", (i % 2) ? "sell" : "buy", 1 << (i / 2)));
+        respond_all(first + i, 1);
+      end
+      settle();
+      clear_side(SIDE_ASK);
+      clear_side(SIDE_BID);
+
+      // a limit-0 order taken in the cycle before or after a valid one, on each side
+      guard_book();
+      first = next_order_id + 1;
+      send_order(new_order_id(), 0, 1001, 10);
+      send_order(new_order_id(), 1, 0, 10);
+      wait_inputs_taken();
+      wait_cycles(4);
+      send_order(new_order_id(), 0, 0, 10);
+      send_order(new_order_id(), 1, 899, 10);
+      wait_inputs_taken();
+      wait_cycles(4);
+      send_order(new_order_id(), 1, 0, 10);
+      send_order(new_order_id(), 0, 1001, 10);
+      wait_inputs_taken();
+      wait_cycles(4);
+      send_order(new_order_id(), 1, 899, 10);
+      send_order(new_order_id(), 0, 0, 10);
+      settle();
+      for (int pair = 0; pair < 4; pair++)
+        check(taken_back_to_back(first + 2 * pair, first + 2 * pair + 1),
+              $sformatf("price guard: the orders of pair %0d were not taken in adjacent cycles", pair));
+      check_order_error(first + 1);
+      check_order_error(first + 2);
+      check_order_error(first + 4);
+      check_order_error(first + 7);
+      check(fills_of(first) == 1 && fill_is(first, 0, 1, 1000, 10), "price guard: the buy before a limit-0 order");
+      check(fills_of(first + 3) == 1 && fill_is(first + 3, 0, 4, 900, 10), "price guard: the sell after a limit-0 order");
+      check(fills_of(first + 5) == 1 && fill_is(first + 5, 0, 2, 1001, 10), "price guard: the buy after a limit-0 order");
+      check(fills_of(first + 6) == 1 && fill_is(first + 6, 0, 5, 899, 10), "price guard: the sell before a limit-0 order");
+      for (int i = 0; i < 8; i++) respond_all(first + i, 1);
+      settle();
+      check(sb.model.orders.size() == 0, "price guard: orders still open");
+
+      // quote updates with price 0 between valid ones
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 0, 3);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 1002, 10);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 0, 3);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 898, 10);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 0, 3);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 0, 3);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 4, "price guard: sets with price 0 among valid ones");
+      check_quote_error(quote_errors, SIDE_ASK, 1, 0, 3);
+      check_quote_error(quote_errors + 1, SIDE_ASK, 2, 0, 3);
+      check_quote_error(quote_errors + 2, SIDE_BID, 4, 0, 3);
+      check_quote_error(quote_errors + 3, SIDE_BID, 5, 0, 3);
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1002, 20);
+      send_order(sell, 1, 898, 20);
+      wait_order_fills(buy, 2);
+      wait_order_fills(sell, 2);
+      settle();
+      check(fill_is(buy, 0, 1, 1000, 10) && fill_is(buy, 1, 2, 1002, 10), "price guard: asks after sets with price 0");
+      check(fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 898, 10), "price guard: bids after sets with price 0");
+      close_order(buy);
+      close_order(sell);
+
+      // every taker context in use, each order holding a record of LP 30's bid
+      send_quote(QUOTE_OP_SET, SIDE_BID, 30, 0, 1000, 1000);
+      settle();
+      for (int i = 0; i < NUM_CONTEXTS; i++) begin
+        orders.push_back(new_order_id());
+        send_order(orders[i], 1, 1000, 1);
+      end
+      wait_inputs_taken(4000);
+      settle(0, 40, 6000);
+      check(sb.model.orders.size() == NUM_CONTEXTS, "price guard: all contexts should be in use");
+
+      // limit-0 orders still end at once, one after another, and keep no place at the port
+      for (int i = 0; i < 4; i++) begin
+        limit_zero.push_back(new_order_id());
+        send_order(limit_zero[i], i % 2, 0, 1 + i);
+      end
+      wait_inputs_taken(40);
+      settle();
+      foreach (limit_zero[i]) check_order_error(limit_zero[i]);
+      check(vif.taker_ready === 1'b1, "price guard: taker_ready is low after limit-0 orders with every context in use");
+
+      // two valid orders fill both holding places, so the limit-0 order behind them waits at the port
+      taker_room = 2;
+      for (int i = 0; i < 2; i++) begin
+        held.push_back(new_order_id());
+        send_order(held[i], 1, 1000, 1);
+      end
+      waiting_zero = new_order_id();
+      send_order(waiting_zero, 0, 0, 1);
+      last_valid = new_order_id();
+      send_order(last_valid, 1, 1000, 1);
+      wait_cycles(300);
+      check(taker_queue.size() == 2, $sformatf("price guard: %0d of 4 orders were taken with both holding places full",
+                                               4 - taker_queue.size()));
+      check(vif.taker_ready === 1'b0, "price guard: taker_ready must be low while two orders wait");
+      foreach (held[i]) check(fills_of(held[i]) == 0, "price guard: an order without a context was filled");
+      taker_room = -1;
+
+      // each accept ends one order and frees its context
+      for (int i = 0; i < 3; i++) begin
+        send_response(1, fill_of(orders[i], 0));
+        wait_cycles(50);
+      end
+      foreach (held[i]) wait_order_fills(held[i], 1, 1000);
+      wait_order_fills(last_valid, 1, 1000);
+      wait_report(RPT_ORDER_ERROR, waiting_zero, 1000);
+      settle();
+      check_order_error(waiting_zero);
+      foreach (held[i]) orders.push_back(held[i]);
+      orders.push_back(last_valid);
+      for (int i = 3; i < orders.size(); i++) respond_all(orders[i], 1);
+      settle(0, 40, 8000);
+      check(sb.model.orders.size() == 0, "price guard: orders still open after every accept");
+      check_counters();
+      clear_side(SIDE_BID);
+
+      // fill_ready low: one sweep fills the fill path and holds its place, and limit-0 orders
+      // behind it still end at once
+      build_side(SIDE_ASK, 8, 40, 0, 2000, 1, 10);
+      settle();
+      fill_budget = 0;
+      buy = new_order_id();
+      send_order(buy, 0, 3000, 40);
+      wait_inputs_taken();
+      wait_cycles(60);
+      check(vif.fill_valid === 1'b1, "price guard: the held fill is not offered");
+      limit_zero.delete();
+      for (int i = 0; i < 2; i++) begin
+        limit_zero.push_back(new_order_id());
+        send_order(limit_zero[i], i % 2, 0, 5);
+      end
+      foreach (limit_zero[i]) wait_report(RPT_ORDER_ERROR, limit_zero[i], 200);
+      check(vif.fill_valid === 1'b1 && fills_of(buy) == 0, "price guard: fill_ready low should still hold the sweep");
+      fill_budget = -1;
+      wait_order_fills(buy, 4);
+      settle();
+      foreach (limit_zero[i]) check_order_error(limit_zero[i]);
+      close_order(buy);
+      clear_side(SIDE_ASK);
+      check_counters();
+
+      // each case in the first cycle after a core reset, with the reset asserted at several
+      // points of the cycle
+      quotes = '{make_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 0, 9)};
+      takers = '{make_order(new_order_id(), 0, 0, 5)};
+      guard_after_reset(quotes, takers, 0.1);
+      check_quote_error(reports_of(RPT_QUOTE_ERROR) - 1, SIDE_ASK, 3, 1, 9);
+      check_order_error(takers[0][31:0]);
+      check_counters();
+      buy = new_order_id();
+      send_order(buy, 0, 24'hffffff, 1);
+      wait_report(RPT_ORDER_END, buy);
+      settle();
+      check(fills_of(buy) == 0, "price guard: a set with price 0 after reset reached the window");
+
+      quotes = '{make_quote(QUOTE_OP_SET, SIDE_BID, 6, 2, 0, 9)};
+      takers = '{make_order(new_order_id(), 1, 0, 5)};
+      guard_after_reset(quotes, takers, 0.5);
+      check_quote_error(reports_of(RPT_QUOTE_ERROR) - 1, SIDE_BID, 6, 2, 9);
+      check_order_error(takers[0][31:0]);
+      check_counters();
+      sell = new_order_id();
+      send_order(sell, 1, 1, 1);
+      wait_report(RPT_ORDER_END, sell);
+      settle();
+      check(fills_of(sell) == 0, "price guard: a set with price 0 after reset reached the window");
+
+      // a set with price 1, then a pull with price 0 of a set
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      quotes = '{make_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 1, 4)};
+      takers.delete();
+      guard_after_reset(quotes, takers, 0.9);
+      buy = new_order_id();
+      send_order(buy, 0, 1, 4);
+      wait_order_fills(buy, 1);
+      settle();
+      check(fill_is(buy, 0, 3, 1, 4), "price guard: a set with price 1 after reset was not taken");
+      close_order(buy);
+      quotes = '{make_quote(QUOTE_OP_PULL, SIDE_ASK, 3, 1, 0, 4), make_quote(QUOTE_OP_SET, SIDE_BID, 6, 2, 900, 4),
+                 make_quote(QUOTE_OP_PULL, SIDE_BID, 6, 2, 0, 0)};
+      guard_after_reset(quotes, takers, 0.3);
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a pull with price 0 after reset gave QUOTE_ERROR");
+      sell = new_order_id();
+      send_order(sell, 1, 1, 1);
+      wait_report(RPT_ORDER_END, sell);
+      settle();
+      check(fills_of(sell) == 0, "price guard: a pull with price 0 after reset did not pull");
+
+      // orders after reset: limit 1, and limit 0 back to back with valid ones
+      quotes.delete();
+      takers = '{make_order(new_order_id(), 0, 1, 2)};
+      guard_after_reset(quotes, takers, 0.7);
+      check(reports_of(RPT_ORDER_END, takers[0][31:0], 0) == 1 && reports_of(RPT_ORDER_ERROR, takers[0][31:0], 0) == 0,
+            "price guard: a buy with limit 1 after reset must end without an error");
+      takers = '{make_order(new_order_id(), 1, 0, 2), make_order(new_order_id(), 0, 24'hffffff, 2),
+                 make_order(new_order_id(), 0, 0, 2)};
+      guard_after_reset(quotes, takers, 0.2);
+      check(taken_back_to_back(takers[0][31:0], takers[1][31:0]), "price guard: the orders after reset were not taken back to back");
+      check_order_error(takers[0][31:0]);
+      check_order_error(takers[2][31:0]);
+      check(reports_of(RPT_ORDER_END, takers[1][31:0], 0) == 1, "price guard: the valid order after reset did not end");
+      check_counters();
+    endtask
+
     // Run
 
     task run();
@@ -2445,6 +2909,7 @@
         "reset_traffic": test_reset_traffic();
         "reset_apb": test_reset_apb();
         "apb": test_apb();
+        "price_guard": test_price_guard();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tb/llme_ref_model.sv
+++ b/tb/llme_ref_model.sv
@@ -358,7 +358,7 @@
       int unsigned qty = data[QUOTE_QTY_LSB +: QTY_W];
       int index;
 
-      if (op > 1 || (op == QUOTE_OP_SET && qty == 0)) begin
+      if (op > 1 || (op == QUOTE_OP_SET && (qty == 0 || price == 0))) begin
         push_report(RPT_QUOTE_ERROR, 0, 0, price, qty, lp, tier, side, 0);
         error_count++;
         return;
@@ -403,7 +403,7 @@
       order.limit = data[TAKER_LIMIT_LSB +: PRICE_W];
       order.qty = data[TAKER_QTY_LSB +: QTY_W];
       order.side = data[TAKER_SIDE_BIT];
-      if (order.qty == 0 || data[127:TAKER_RESERVED_LSB] != '0) begin
+      if (order.qty == 0 || order.limit == 0 || data[127:TAKER_RESERVED_LSB] != '0) begin
         push_report(RPT_ORDER_ERROR, 0, order.order_id, 0, 0, 0, 0, 0, 1);
         error_count++;
         return;
