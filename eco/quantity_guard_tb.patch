Release 1.5 quantity guard: the reference model drops a quote set or taker order of 2^20 lots or more,
and the bench run quantity_guard checks the guard on both ports. Applied by make to a copy of tb/.

--- a/tb/llme_bench.sv
+++ b/tb/llme_bench.sv
@@ -2491,7 +2491,7 @@
 
     // Inputs offered while rst_n is low, so the first of each port is taken in the first cycle
     // that its ready is high
-    task guard_after_reset(logic [127:0] quotes[$], logic [127:0] orders[$], real offset);
+    task guard_after_reset(logic [127:0] quotes[$], logic [127:0] orders[$], real offset, string label = "price guard");
       int unsigned first_order;
       settle();
       fork
@@ -2507,11 +2507,11 @@
       wait_inputs_taken(50);
       if (quotes.size() > 0)
         check(first_quote_cycle == quote_ready_cycle,
-              "price guard: the first quote update after reset was not taken in the first cycle of quote_ready");
+              {label, ": the first quote update after reset was not taken in the first cycle of quote_ready"});
       if (orders.size() > 0) begin
         first_order = orders[0][31:0];
         check(order_taken_at.exists(first_order) && order_taken_at[first_order] == taker_ready_cycle,
-              "price guard: the first order after reset was not taken in the first cycle of taker_ready");
+              {label, ": the first order after reset was not taken in the first cycle of taker_ready"});
       end
       settle();
     endtask
@@ -2874,6 +2874,490 @@
       check_counters();
     endtask
 
+    // Quantity guard: a quote set or taker order of 2^20 lots or more is an error
+
+    // Error inputs that the quantity guard run sends, its own count for ERROR_COUNT
+    int unsigned errors_sent = 0;
+
+    function void send_error_quote(int unsigned op, bit side, int unsigned lp, int unsigned tier, int unsigned price,
+                                   int unsigned qty);
+      send_quote(op, side, lp, tier, price, qty);
+      errors_sent++;
+    endfunction
+
+    function int unsigned send_error_order(bit side, int unsigned limit, int unsigned qty, bit reserved = 0);
+      int unsigned order_id = new_order_id();
+      logic [127:0] order = make_order(order_id, side, limit, qty);
+      order[127] = reserved;
+      taker_queue.push_back(order);
+      errors_sent++;
+      return order_id;
+    endfunction
+
+    // QUOTE_ERROR number n carries the update as received
+    function void check_quote_fields(int n, bit side, int unsigned lp, int unsigned tier, int unsigned price,
+                                     int unsigned qty);
+      report_fields_t seen = nth_report(RPT_QUOTE_ERROR, n);
+      check(seen.side == side && seen.lp == lp && seen.tier == tier && seen.price == price && seen.qty == qty &&
+            seen.pending_id == 0 && seen.order_id == 0 && seen.last == 0,
+            $sformatf("quantity guard: QUOTE_ERROR %0d is %s, expected side %0d lp %0d tier %0d price %0d qty %0d", n,
+                      report_text(seen), side, lp, tier, price, qty));
+    endfunction
+
+    // One report for the order, an ORDER_ERROR with last set, and no fill
+    function void check_rejected_order(int unsigned order_id);
+      check(reports_of(RPT_ORDER_ERROR, order_id, 0) == 1,
+            $sformatf("quantity guard: order %0d has %0d ORDER_ERROR reports, expected one", order_id,
+                      reports_of(RPT_ORDER_ERROR, order_id, 0)));
+      foreach (reports_seen[i])
+        if (reports_seen[i].order_id == order_id)
+          check(reports_seen[i].kind == RPT_ORDER_ERROR && reports_seen[i].last && reports_seen[i].price == 0 &&
+                reports_seen[i].qty == 0 && reports_seen[i].pending_id == 0 && reports_seen[i].lp == 0 &&
+                reports_seen[i].tier == 0 && reports_seen[i].side == 0,
+                $sformatf("quantity guard: order %0d has the report %s", order_id, report_text(reports_seen[i])));
+      check(fills_of(order_id) == 0, $sformatf("quantity guard: order %0d was filled", order_id));
+    endfunction
+
+    function report_fields_t final_report(int unsigned order_id);
+      report_fields_t found;
+      bit seen = 0;
+      foreach (reports_seen[i])
+        if (reports_seen[i].order_id == order_id) begin
+          found = reports_seen[i];
+          seen = 1;
+        end
+      if (!seen) fail($sformatf("quantity guard: order %0d has no report", order_id));
+      return found;
+    endfunction
+
+    // Read over APB and compared with the run's own count, not with the model's
+    task check_error_count(int unsigned expected, string label);
+      logic [31:0] rdata;
+      bit slverr;
+      apb_read(12'h018, rdata, slverr);
+      check(!slverr && rdata == expected, $sformatf("quantity guard, %s: ERROR_COUNT reads %0d with pslverr %0d, expected %0d",
+                                                    label, rdata, slverr, expected));
+    endtask
+
+    task test_quantity_guard();
+      int unsigned guarded_lots = LARGEST_LOTS + 1;
+      int unsigned values[$];
+      int unsigned orders[$];
+      int unsigned guarded[$];
+      int unsigned held[$];
+      int unsigned sweeps[$];
+      int quote_errors;
+      int order_errors;
+      int fills_before;
+      int unsigned buy;
+      int unsigned sell;
+      int unsigned first;
+      int unsigned waiting_guarded;
+      int unsigned last_valid;
+      int unsigned error_base;
+      logic [31:0] rdata;
+      bit slverr;
+      logic [127:0] quotes[$];
+      logic [127:0] takers[$];
+      report_fields_t last_report;
+
+      apb_read(12'h018, rdata, slverr);
+      check(!slverr, "quantity guard: ERROR_COUNT read failed");
+      error_base = rdata;
+      errors_sent = 0;
+
+      // 1,048,575 lots is taken on both ports, matched and reported in full
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      order_errors = reports_of(RPT_ORDER_ERROR);
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 1002, LARGEST_LOTS);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 6, 1, 898, LARGEST_LOTS);
+      settle();
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1002, LARGEST_LOTS);
+      send_order(sell, 1, 898, LARGEST_LOTS);
+      wait_order_fills(buy, 3);
+      wait_order_fills(sell, 3);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors && reports_of(RPT_ORDER_ERROR) == order_errors,
+            "quantity guard: 1,048,575 lots gave an error report");
+      check(fills_of(buy) == 3 && fill_is(buy, 0, 1, 1000, 10) && fill_is(buy, 1, 2, 1001, 10) &&
+            fill_is(buy, 2, 3, 1002, LARGEST_LOTS - 20),
+            "quantity guard: the buy of 1,048,575 lots did not take 10, 10 and 1,048,555 lots from LP 1, 2 and 3");
+      check(fills_of(sell) == 3 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10) &&
+            fill_is(sell, 2, 6, 898, LARGEST_LOTS - 20),
+            "quantity guard: the sell of 1,048,575 lots did not take 10, 10 and 1,048,555 lots from LP 4, 5 and 6");
+
+      // the large fills are rejected, so each order ends with 1,048,555 lots unfilled
+      for (int i = 0; i < 3; i++) begin
+        send_response(i < 2, fill_of(buy, i));
+        send_response(i < 2, fill_of(sell, i));
+      end
+      wait_report(RPT_ORDER_END, buy);
+      wait_report(RPT_ORDER_END, sell);
+      settle();
+      last_report = final_report(buy);
+      check(last_report.kind == RPT_ORDER_END && last_report.qty == LARGEST_LOTS - 20 && last_report.last,
+            $sformatf("quantity guard: the buy of 1,048,575 lots ended with %s", report_text(last_report)));
+      last_report = final_report(sell);
+      check(last_report.kind == RPT_ORDER_END && last_report.qty == LARGEST_LOTS - 20 && last_report.last,
+            $sformatf("quantity guard: the sell of 1,048,575 lots ended with %s", report_text(last_report)));
+
+      // the returned lots make LP 3 and LP 6 whole again, and one fill takes each
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1002, LARGEST_LOTS);
+      send_order(sell, 1, 898, LARGEST_LOTS);
+      wait_order_fills(buy, 1);
+      wait_order_fills(sell, 1);
+      settle();
+      check(fills_of(buy) == 1 && fill_is(buy, 0, 3, 1002, LARGEST_LOTS),
+            "quantity guard: the ask of 1,048,575 lots was not filled whole");
+      check(fills_of(sell) == 1 && fill_is(sell, 0, 6, 898, LARGEST_LOTS),
+            "quantity guard: the bid of 1,048,575 lots was not filled whole");
+      close_order(buy);
+      close_order(sell);
+      last_report = final_report(buy);
+      check(last_report.kind == RPT_FILL && last_report.qty == LARGEST_LOTS && last_report.last,
+            $sformatf("quantity guard: the whole buy ended with %s", report_text(last_report)));
+      last_report = final_report(sell);
+      check(last_report.kind == RPT_FILL && last_report.qty == LARGEST_LOTS && last_report.last,
+            $sformatf("quantity guard: the whole sell ended with %s", report_text(last_report)));
+      check_counters();
+
+      // 1,048,576 lots: a set is dropped whether it would replace a live entry or add one
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_error_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 999, guarded_lots);
+      send_error_quote(QUOTE_OP_SET, SIDE_ASK, 3, 2, 1000, guarded_lots);
+      send_error_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 901, guarded_lots);
+      send_error_quote(QUOTE_OP_SET, SIDE_BID, 6, 1, 900, guarded_lots);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 4, "quantity guard: each set of 1,048,576 lots must give QUOTE_ERROR");
+      check_quote_fields(quote_errors, SIDE_ASK, 1, 0, 999, guarded_lots);
+      check_quote_fields(quote_errors + 1, SIDE_ASK, 3, 2, 1000, guarded_lots);
+      check_quote_fields(quote_errors + 2, SIDE_BID, 4, 0, 901, guarded_lots);
+      check_quote_fields(quote_errors + 3, SIDE_BID, 6, 1, 900, guarded_lots);
+      check_counters();
+      probe_guard_book("sets of 1,048,576 lots");
+
+      // into a full side, where it would otherwise evict the tail or be rejected
+      for (int side = 0; side < 2; side++) begin
+        int evicts = reports_of(RPT_EVICT);
+        int rejects = reports_of(RPT_QUOTE_REJECT);
+        quote_errors = reports_of(RPT_QUOTE_ERROR);
+        build_side(side, window_depth, 0, 0, side ? 3000 : 2000, side ? 1 : -1, 10);
+        settle();
+        send_error_quote(QUOTE_OP_SET, side, 50, 0, side ? 2999 : 2001, guarded_lots);
+        send_error_quote(QUOTE_OP_SET, side, 51, 0, side ? 4000 : 1000, 24'hffffff);
+        settle();
+        check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 2 && reports_of(RPT_EVICT) == evicts &&
+              reports_of(RPT_QUOTE_REJECT) == rejects,
+              "quantity guard: a large set into a full side must give QUOTE_ERROR alone");
+        check_quote_fields(quote_errors, side, 50, 0, side ? 2999 : 2001, guarded_lots);
+        check_quote_fields(quote_errors + 1, side, 51, 0, side ? 4000 : 1000, 24'hffffff);
+        clear_side(side);
+      end
+
+      // orders of 1,048,576 lots end with ORDER_ERROR, and the book is as it was
+      guard_book();
+      order_errors = reports_of(RPT_ORDER_ERROR);
+      buy = send_error_order(0, 1001, guarded_lots);
+      sell = send_error_order(1, 899, guarded_lots);
+      settle();
+      check(reports_of(RPT_ORDER_ERROR) == order_errors + 2, "quantity guard: each order of 1,048,576 lots must give ORDER_ERROR");
+      check_rejected_order(buy);
+      check_rejected_order(sell);
+      check(vif.taker_ready === 1'b1, "quantity guard: taker_ready is low after orders of 1,048,576 lots");
+      check_counters();
+      probe_guard_book("orders of 1,048,576 lots");
+
+      // each of quantity bits 20 to 23 alone, with low bits set, and the largest 24-bit value; the
+      // sets would replace the best entry of a side or add a new best one
+      values = '{32'h10_0000, 32'h20_0000, 32'h40_0000, 32'h80_0000, 32'hff_ffff, 32'h10_0001, 32'h8f_ffff};
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      foreach (values[i]) begin
+        send_error_quote(QUOTE_OP_SET, i % 2 ? SIDE_BID : SIDE_ASK, i % 2 ? 4 : 1, 0, i % 2 ? 905 : 995, values[i]);
+        send_error_quote(QUOTE_OP_SET, i % 2 ? SIDE_ASK : SIDE_BID, 20 + i, 3, i % 2 ? 990 : 910, values[i]);
+      end
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 2 * values.size(),
+            "quantity guard: each set with a quantity bit of 20 to 23 must give QUOTE_ERROR");
+      foreach (values[i]) begin
+        check_quote_fields(quote_errors + 2 * i, i % 2 ? SIDE_BID : SIDE_ASK, i % 2 ? 4 : 1, 0, i % 2 ? 905 : 995, values[i]);
+        check_quote_fields(quote_errors + 2 * i + 1, i % 2 ? SIDE_ASK : SIDE_BID, 20 + i, 3, i % 2 ? 990 : 910, values[i]);
+      end
+      check_counters();
+      probe_guard_book("sets with a quantity bit of 20 to 23");
+
+      guard_book();
+      first = next_order_id + 1;
+      foreach (values[i]) begin
+        void'(send_error_order(0, 1001, values[i]));
+        void'(send_error_order(1, 899, values[i]));
+      end
+      settle();
+      for (int i = 0; i < 2 * values.size(); i++) check_rejected_order(first + i);
+      check(vif.taker_ready === 1'b1, "quantity guard: taker_ready is low after orders with a quantity bit of 20 to 23");
+      check_counters();
+      probe_guard_book("orders with a quantity bit of 20 to 23");
+
+      // bit 19 alone is an ordinary quantity
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 7, 0, 1003, 32'h8_0000);
+      send_quote(QUOTE_OP_SET, SIDE_BID, 8, 0, 897, 32'h8_0001);
+      settle();
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1003, 32'h8_0000);
+      send_order(sell, 1, 897, 32'h8_0001);
+      wait_order_fills(buy, 1);
+      wait_order_fills(sell, 1);
+      settle();
+      check(fill_is(buy, 0, 7, 1003, 32'h8_0000) && fill_is(sell, 0, 8, 897, 32'h8_0001),
+            "quantity guard: a quote or order with quantity bit 19 was not matched whole");
+      close_order(buy);
+      close_order(sell);
+
+      // the guard with a zero price, an invalid op, a zero limit or a reserved bit gives one error
+      // report; a zero quantity comes next to a large one, and two large ones have their low 20 bits zero
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      order_errors = reports_of(RPT_ORDER_ERROR);
+      send_error_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 0, guarded_lots);
+      send_error_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 0, 24'hffffff);
+      send_error_quote(2, SIDE_ASK, 2, 1, 1000, guarded_lots);
+      send_error_quote(3, SIDE_BID, 5, 2, 0, 32'h80_0000);
+      send_error_quote(QUOTE_OP_SET, SIDE_ASK, 3, 3, 995, 0);
+      send_error_quote(QUOTE_OP_SET, SIDE_ASK, 3, 3, 995, 32'h30_0000);
+      send_error_quote(QUOTE_OP_SET, SIDE_BID, 6, 3, 905, 32'hf0_0000);
+      send_error_quote(QUOTE_OP_SET, SIDE_BID, 6, 3, 905, 0);
+      first = next_order_id + 1;
+      void'(send_error_order(0, 0, guarded_lots));
+      void'(send_error_order(1, 0, 24'hffffff));
+      void'(send_error_order(0, 1001, 32'h20_0000, 1));
+      void'(send_error_order(1, 0, 32'h40_0000, 1));
+      void'(send_error_order(0, 1001, 0));
+      void'(send_error_order(0, 1001, 32'h30_0000));
+      void'(send_error_order(1, 899, 32'hf0_0000));
+      void'(send_error_order(1, 899, 0));
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 8,
+            $sformatf("quantity guard: 8 erroneous updates gave %0d QUOTE_ERROR reports", reports_of(RPT_QUOTE_ERROR) - quote_errors));
+      check(reports_of(RPT_ORDER_ERROR) == order_errors + 8,
+            $sformatf("quantity guard: 8 erroneous orders gave %0d ORDER_ERROR reports", reports_of(RPT_ORDER_ERROR) - order_errors));
+      check_quote_fields(quote_errors, SIDE_ASK, 1, 0, 0, guarded_lots);
+      check_quote_fields(quote_errors + 1, SIDE_BID, 4, 0, 0, 24'hffffff);
+      check_quote_fields(quote_errors + 2, SIDE_ASK, 2, 1, 1000, guarded_lots);
+      check_quote_fields(quote_errors + 3, SIDE_BID, 5, 2, 0, 32'h80_0000);
+      check_quote_fields(quote_errors + 4, SIDE_ASK, 3, 3, 995, 0);
+      check_quote_fields(quote_errors + 5, SIDE_ASK, 3, 3, 995, 32'h30_0000);
+      check_quote_fields(quote_errors + 6, SIDE_BID, 6, 3, 905, 32'hf0_0000);
+      check_quote_fields(quote_errors + 7, SIDE_BID, 6, 3, 905, 0);
+      for (int i = 0; i < 8; i++) check_rejected_order(first + i);
+      check_counters();
+      probe_guard_book("the guard with other errors");
+
+      // a pull is not checked: with a large quantity it takes effect and gives no report
+      guard_book();
+      quote_errors = reports_of(RPT_QUOTE_ERROR);
+      send_quote(QUOTE_OP_PULL, SIDE_ASK, 1, 0, 1000, guarded_lots);
+      send_quote(QUOTE_OP_PULL, SIDE_BID, 4, 0, 0, 24'hffffff);
+      send_quote(QUOTE_OP_PULL, SIDE_ASK, 9, 0, 1000, 32'h80_0000);
+      settle();
+      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "quantity guard: a pull with a large quantity gave QUOTE_ERROR");
+      buy = new_order_id();
+      sell = new_order_id();
+      send_order(buy, 0, 1001, 20);
+      send_order(sell, 1, 899, 20);
+      wait_order_fills(buy, 1);
+      wait_order_fills(sell, 1);
+      settle();
+      check(fills_of(buy) == 1 && fill_is(buy, 0, 2, 1001, 10), "quantity guard: a pull of 1,048,576 lots did not pull the ask of LP 1");
+      check(fills_of(sell) == 1 && fill_is(sell, 0, 5, 899, 10), "quantity guard: a pull of 16,777,215 lots did not pull the bid of LP 4");
+      close_order(buy);
+      close_order(sell);
+
+      // guarded orders taken in the cycle before or after an order that sweeps, while earlier
+      // sweeps still run, on both sides
+      build_side(SIDE_ASK, 8, 10, 0, 2000, 1, 10);
+      build_side(SIDE_BID, 8, 20, 0, 1900, -1, 10);
+      settle();
+      first = next_order_id + 1;
+      send_order(new_order_id(), 0, 2007, 40);
+      void'(send_error_order(0, 2007, guarded_lots));
+      wait_inputs_taken();
+      wait_cycles(4);
+      void'(send_error_order(1, 1893, 24'hffffff));
+      send_order(new_order_id(), 1, 1893, 40);
+      wait_inputs_taken();
+      wait_cycles(4);
+      send_order(new_order_id(), 0, 2007, 40);
+      void'(send_error_order(1, 1893, 32'h40_0000));
+      wait_inputs_taken();
+      wait_cycles(4);
+      void'(send_error_order(0, 2007, 32'h80_0001));
+      send_order(new_order_id(), 1, 1893, 40);
+      settle();
+      for (int pair = 0; pair < 4; pair++)
+        check(taken_back_to_back(first + 2 * pair, first + 2 * pair + 1),
+              $sformatf("quantity guard: the orders of pair %0d were not taken in adjacent cycles", pair));
+      sweeps = '{first, first + 3, first + 4, first + 7};
+      guarded = '{first + 1, first + 2, first + 5, first + 6};
+      foreach (sweeps[i])
+        check(fills_of(sweeps[i]) == 4, $sformatf("quantity guard: the sweeping order %0d has %0d fills, expected 4",
+                                                  sweeps[i], fills_of(sweeps[i])));
+      foreach (guarded[i]) check_rejected_order(guarded[i]);
+      foreach (sweeps[i]) respond_all(sweeps[i], 1);
+      settle();
+      check(sb.model.orders.size() == 0, "quantity guard: orders still open after the sweeps");
+      sweeps.delete();
+      guarded.delete();
+
+      // a guarded order at each place in a burst of six, so that it meets the port's holding
+      // places in every state; the others each take one lot of LP 30's ask
+      send_quote(QUOTE_OP_SET, SIDE_ASK, 30, 0, 1000, 1000);
+      settle();
+      for (int place = 0; place < 6; place++) begin
+        first = next_order_id + 1;
+        for (int i = 0; i < 6; i++)
+          if (i == place) void'(send_error_order(place % 2, 1000, guarded_lots << (place % 4)));
+          else send_order(new_order_id(), 0, 1000, 1);
+        settle();
+        for (int i = 0; i < 6; i++)
+          if (i == place) check_rejected_order(first + i);
+          else check(fills_of(first + i) == 1, $sformatf("quantity guard: order %0d of a burst with a guarded order at %0d has no fill",
+                                                      i, place));
+        for (int i = 0; i < 6; i++) if (i != place) respond_all(first + i, 1);
+        settle();
+      end
+      clear_side(SIDE_ASK);
+
+      // a guarded set at each place in a burst of eight; priced best, it would take the first fill
+      for (int place = 0; place < 8; place++) begin
+        int best = (place == 0) ? 1 : 0;
+        quote_errors = reports_of(RPT_QUOTE_ERROR);
+        for (int i = 0; i < 8; i++)
+          if (i == place) send_error_quote(QUOTE_OP_SET, SIDE_ASK, 40 + i, 0, 1000 - i, guarded_lots << (i % 4));
+          else send_quote(QUOTE_OP_SET, SIDE_ASK, 40 + i, 0, 1000 + i, 5);
+        settle();
+        check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 1,
+              $sformatf("quantity guard: a burst with a guarded set at %0d gave %0d QUOTE_ERROR reports", place,
+                        reports_of(RPT_QUOTE_ERROR) - quote_errors));
+        check_quote_fields(quote_errors, SIDE_ASK, 40 + place, 0, 1000 - place, guarded_lots << (place % 4));
+        buy = new_order_id();
+        send_order(buy, 0, 24'hffffff, 35);
+        wait_order_fills(buy, 4);
+        settle();
+        check(fill_is(buy, 0, 40 + best, 1000 + best, 5),
+              $sformatf("quantity guard: the guarded set at %0d of a burst reached the window", place));
+        close_order(buy);
+        clear_side(SIDE_ASK);
+      end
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
+      check(sb.model.orders.size() == NUM_CONTEXTS, "quantity guard: all contexts should be in use");
+
+      // guarded orders still end at once and keep no place at the port
+      for (int i = 0; i < 4; i++) guarded.push_back(send_error_order(i % 2, 1000, guarded_lots << i));
+      wait_inputs_taken(40);
+      settle();
+      foreach (guarded[i]) check_rejected_order(guarded[i]);
+      check(vif.taker_ready === 1'b1, "quantity guard: taker_ready is low after guarded orders with every context in use");
+
+      // two valid orders fill both holding places, so the guarded order behind them waits at the port
+      taker_room = 2;
+      for (int i = 0; i < 2; i++) begin
+        held.push_back(new_order_id());
+        send_order(held[i], 1, 1000, 1);
+      end
+      waiting_guarded = send_error_order(0, 1000, 24'hffffff);
+      last_valid = new_order_id();
+      send_order(last_valid, 1, 1000, 1);
+      wait_cycles(300);
+      check(taker_queue.size() == 2, $sformatf("quantity guard: %0d of 4 orders were taken with both holding places full",
+                                               4 - taker_queue.size()));
+      check(vif.taker_ready === 1'b0, "quantity guard: taker_ready must be low while two orders wait");
+      foreach (held[i]) check(fills_of(held[i]) == 0, "quantity guard: an order without a context was filled");
+      taker_room = -1;
+
+      // each accept ends one order and frees its context
+      for (int i = 0; i < 3; i++) begin
+        send_response(1, fill_of(orders[i], 0));
+        wait_cycles(50);
+      end
+      foreach (held[i]) wait_order_fills(held[i], 1, 1000);
+      wait_order_fills(last_valid, 1, 1000);
+      wait_report(RPT_ORDER_ERROR, waiting_guarded, 1000);
+      settle();
+      check_rejected_order(waiting_guarded);
+      foreach (held[i]) orders.push_back(held[i]);
+      orders.push_back(last_valid);
+      for (int i = 3; i < orders.size(); i++) respond_all(orders[i], 1);
+      settle(0, 40, 8000);
+      check(sb.model.orders.size() == 0, "quantity guard: orders still open after every accept");
+      check_counters();
+      clear_side(SIDE_BID);
+
+      // fill_ready low holds two sweeps, and guarded orders still end at once. Three or more held
+      // sweeps stop the taker port until a fill goes, so a guarded order would only wait there.
+      build_side(SIDE_ASK, window_depth, 40, 0, 2000, 1, 10);
+      settle();
+      fill_budget = 0;
+      for (int i = 0; i < 2; i++) begin
+        sweeps.push_back(new_order_id());
+        send_order(sweeps[i], 0, 3000, 40);
+      end
+      wait_inputs_taken();
+      wait_cycles(60);
+      check(vif.fill_valid === 1'b1, "quantity guard: the held fill is not offered");
+      fills_before = fills_seen.size();
+      guarded.delete();
+      for (int i = 0; i < 2; i++) guarded.push_back(send_error_order(i % 2, 3000, guarded_lots | i));
+      foreach (guarded[i]) wait_report(RPT_ORDER_ERROR, guarded[i], 200);
+      check(vif.fill_valid === 1'b1 && fills_seen.size() == fills_before,
+            "quantity guard: fill_ready low should still hold the sweeps");
+      fill_budget = -1;
+      foreach (sweeps[i]) wait_order_fills(sweeps[i], 4);
+      settle();
+      foreach (guarded[i]) check_rejected_order(guarded[i]);
+      foreach (sweeps[i]) close_order(sweeps[i]);
+      clear_side(SIDE_ASK);
+      check_counters();
+
+      // ERROR_COUNT over APB counts every erroneous update and order that was sent
+      check_error_count(error_base + errors_sent, "after the guarded inputs");
+
+      // a guarded set and order in the first cycle after a core reset, then a valid order of
+      // 1,048,575 lots in the next cycle
+      quotes = '{make_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 1000, guarded_lots)};
+      takers = '{make_order(new_order_id(), 0, 24'hffffff, 24'hffffff),
+                 make_order(new_order_id(), 0, 24'hffffff, LARGEST_LOTS)};
+      guard_after_reset(quotes, takers, 0.4, "quantity guard");
+      check_quote_fields(reports_of(RPT_QUOTE_ERROR) - 1, SIDE_ASK, 3, 1, 1000, guarded_lots);
+      check_rejected_order(takers[0][31:0]);
+      check(taken_back_to_back(takers[0][31:0], takers[1][31:0]),
+            "quantity guard: the orders after reset were not taken back to back");
+      check(reports_of(RPT_ORDER_END, takers[1][31:0], 0) == 1 && reports_of(RPT_ORDER_ERROR, takers[1][31:0], 0) == 0,
+            "quantity guard: the order of 1,048,575 lots after reset must end without an error");
+      check_error_count(2, "after a core reset");
+      check_counters();
+      buy = new_order_id();
+      send_order(buy, 0, 24'hffffff, 1);
+      wait_report(RPT_ORDER_END, buy);
+      settle();
+      check(fills_of(buy) == 0, "quantity guard: the guarded set after reset reached the window");
+    endtask
+
     // Run
 
     task run();
@@ -2910,6 +3394,7 @@
         "reset_apb": test_reset_apb();
         "apb": test_apb();
         "price_guard": test_price_guard();
+        "quantity_guard": test_quantity_guard();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tb/llme_ref_model.sv
+++ b/tb/llme_ref_model.sv
@@ -3,6 +3,9 @@
 
   import llme_pkg::*;
 
+  // A quote set or taker order of 2^20 lots or more is a keying error
+  localparam int unsigned LARGEST_LOTS = 1048575;
+
   typedef struct {
     bit restored;
     int unsigned price;
@@ -358,7 +361,7 @@
       int unsigned qty = data[QUOTE_QTY_LSB +: QTY_W];
       int index;
 
-      if (op > 1 || (op == QUOTE_OP_SET && (qty == 0 || price == 0))) begin
+      if (op > 1 || (op == QUOTE_OP_SET && (qty == 0 || qty > LARGEST_LOTS || price == 0))) begin
         push_report(RPT_QUOTE_ERROR, 0, 0, price, qty, lp, tier, side, 0);
         error_count++;
         return;
@@ -403,7 +406,7 @@
       order.limit = data[TAKER_LIMIT_LSB +: PRICE_W];
       order.qty = data[TAKER_QTY_LSB +: QTY_W];
       order.side = data[TAKER_SIDE_BIT];
-      if (order.qty == 0 || order.limit == 0 || data[127:TAKER_RESERVED_LSB] != '0) begin
+      if (order.qty == 0 || order.qty > LARGEST_LOTS || order.limit == 0 || data[127:TAKER_RESERVED_LSB] != '0) begin
         push_report(RPT_ORDER_ERROR, 0, order.order_id, 0, 0, 0, 0, 0, 1);
         error_count++;
         return;
