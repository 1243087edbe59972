`timescale 1ns / 1ps

// Stimulus, port monitor and the runs of the slice's testbench
package llme_bench_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import llme_pkg::*;
  import llme_ref_pkg::*;
  import llme_bench_pkg::*;

  class llme_bench;

    virtual llme_ports vif;
    real period_ns;

    // values driven at the next clk edge
    logic taker_valid_next = 1'b0;
    logic [127:0] taker_data_next = '0;
    logic quote_valid_next = 1'b0;
    logic [127:0] quote_data_next = '0;
    logic lpr_valid_next = 1'b0;
    logic [63:0] lpr_data_next = '0;
    logic fill_ready_next = 1'b1;
    logic rpt_ready_next = 1'b1;
    logic vt_valid_next = 1'b0;
    logic [63:0] vt_time_next = '0;

    // values the top drives when apply() signals it
    logic rst_n_value = 1'b0;
    logic presetn_value = 1'b0;
    logic apb_psel_value = 1'b0;
    logic apb_penable_value = 1'b0;
    logic apb_pwrite_value = 1'b0;
    logic [11:0] apb_paddr_value = '0;
    logic [31:0] apb_pwdata_value = '0;

    function void apply();
      -> vif.drive;
    endfunction

    function new(virtual llme_ports ports, real period);
      vif = ports;
      period_ns = period;
    endfunction

    // Bench state

    string test_name = "workload";
    llme_scoreboard sb = new();

    longint cycle = 0;
    longint flow = 0;
    longint watchdog_cycles = 200000;
    bit judging = 0;
    bit core_in_reset = 0;
    bit core_reset_seen = 0;
    longint release_cycle = -1;
    longint ready_cycle = -1;
    longint taker_ready_cycle = -1;
    longint quote_ready_cycle = -1;
    longint first_quote_cycle = -1;
    longint last_activity = 0;

    logic [127:0] taker_queue[$];
    logic [127:0] quote_queue[$];
    logic [63:0] lpr_queue[$];
    bit garbage_inputs = 0;

    // fill_budget < 0 takes every fill; otherwise that many more are taken, then ready stays low
    int fill_budget = -1;
    int fill_ready_percent = 100;
    int rpt_ready_percent = 100;

    bit venue_realtime = 0;
    longint venue_ns = 5000;
    longint venue_base = 0;
    int vt_skip_percent = 25;
    longint last_sample = 0;
    longint sample_ring[4096];
    longint tick_ring[256];
    bit fill_stall_ring[256];
    longint fill_offer_cycle = 0;

    fill_fields_t fills_seen[$];
    longint fill_cycles[$];
    report_fields_t reports_seen[$];
    longint order_taken_at[int unsigned];
    int first_fill_latency[int unsigned];
    longint taker_fires = 0;
    longint quote_fires = 0;
    longint lpr_fires = 0;
    longint fill_fires = 0;
    longint rpt_fires = 0;
    // taker orders the slice may still take; below 0 there is no limit
    int taker_room = -1;
    bit trace = 0;

    // The specification fixes 24 entries a side; +window_depth=N checks a trial build of another depth
    int window_depth = 24;

    bit fill_waiting = 0;
    logic [127:0] fill_held;
    bit rpt_waiting = 0;
    logic [127:0] rpt_held;

    // Responder: answers each fill once its order's sweep is over
    typedef struct {
      fill_fields_t fill;
      longint due;
    } answer_t;
    answer_t answers[$];
    bit auto_respond = 0;
    int accept_percent = 85;
    int duplicate_percent = 2;
    int wrong_lp_percent = 1;

    // Failure

    function void fail(string message);
      $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
      $fatal(1, "BENCH FAIL");
    endfunction

    function void check(bit condition, string message);
      if (!condition) fail(message);
    endfunction

    function int unsigned pick(int unsigned low, int unsigned high);
      return low + ($urandom % (high - low + 1));
    endfunction

    function longint current_tick();
      return last_sample >> sb.model.tick_shift;
    endfunction

    // Report time is bits 25:0 of a venue sample taken at most 4096 cycles earlier
    function bit time_plausible(int unsigned time_low);
      longint oldest = sample_ring[(cycle + 1) % 4096];
      longint span = last_sample - oldest;
      longint offset = (longint'(time_low) - (oldest & 64'h3ff_ffff)) & 64'h3ff_ffff;
      if (oldest > last_sample) return 1;
      return offset <= span;
    endfunction

    // Ticks that a fill can have taken its lots in. The take comes at most FILL_TAKE_CYCLES
    // before the fill is offered, unless fill_ready was low in that span and held the fill back
    // inside the slice, and then the span reaches back past that stall.
    localparam int FILL_TAKE_CYCLES = 16;

    // The ring entry of the present cycle is written at the end of the edge, so the span ends
    // in the cycle before the offer.
    function void fill_take_ticks(output longint tick_lo, output longint tick_hi);
      longint latest = (fill_offer_cycle > 1) ? fill_offer_cycle - 1 : 1;
      longint earliest = latest - FILL_TAKE_CYCLES;
      longint oldest = (cycle > 240) ? cycle - 240 : 1;
      for (longint c = latest; c >= earliest && c >= oldest; c--)
        if (fill_stall_ring[c % 256]) earliest = c - FILL_TAKE_CYCLES;
      if (earliest < oldest) earliest = oldest;
      tick_lo = tick_ring[earliest % 256];
      tick_hi = tick_lo;
      for (longint c = earliest; c <= latest; c++) begin
        if (tick_ring[c % 256] < tick_lo) tick_lo = tick_ring[c % 256];
        if (tick_ring[c % 256] > tick_hi) tick_hi = tick_ring[c % 256];
      end
    endfunction

    // Port monitor, scoreboard feed and input drivers, all on the same edge

    function void on_edge();
      bit taker_fire;
      bit quote_fire;
      bit lpr_fire;
      bit fill_fire;
      bit rpt_fire;
      string problem;

      cycle++;
      taker_fire = (vif.taker_valid === 1'b1) && (vif.taker_ready === 1'b1);
      quote_fire = (vif.quote_valid === 1'b1) && (vif.quote_ready === 1'b1);
      lpr_fire = (vif.lpr_valid === 1'b1) && (vif.lpr_ready === 1'b1);
      fill_fire = (vif.fill_valid === 1'b1) && (vif.fill_ready === 1'b1);
      rpt_fire = (vif.rpt_valid === 1'b1) && (vif.rpt_ready === 1'b1);

      if (vif.rst_n !== 1'b1) judging = 1;

      if (judging && (vif.rst_n !== 1'b1 || core_reset_seen)) begin
        // no transfer while the core is in reset
        check(vif.taker_ready === 1'b0 && vif.quote_ready === 1'b0 && vif.lpr_ready === 1'b0,
              "an input ready is not low while rst_n is asserted");
        check(vif.fill_valid === 1'b0 && vif.rpt_valid === 1'b0, "an output valid is not low while rst_n is asserted");
        sb.reset();
        answers.delete();
        fill_waiting = 0;
        rpt_waiting = 0;
        core_in_reset = 1;
        core_reset_seen = 0;
        release_cycle = -1;
        ready_cycle = -1;
        taker_ready_cycle = -1;
        quote_ready_cycle = -1;
        first_quote_cycle = -1;
      end else if (judging) begin
        if (core_in_reset) begin
          core_in_reset = 0;
          release_cycle = cycle;
        end

        check(!$isunknown({vif.taker_ready, vif.quote_ready, vif.lpr_ready, vif.fill_valid, vif.rpt_valid, vif.apb_pready}),
              "a control output is unknown after reset");
        if (taker_ready_cycle < 0 && vif.taker_ready === 1'b1) taker_ready_cycle = cycle;
        if (quote_ready_cycle < 0 && vif.quote_ready === 1'b1) quote_ready_cycle = cycle;
        if (ready_cycle < 0 && vif.taker_ready === 1'b1 && vif.quote_ready === 1'b1 && vif.lpr_ready === 1'b1)
          ready_cycle = cycle;
        if (ready_cycle < 0 && release_cycle >= 0 && cycle - release_cycle > 100)
          fail("readies still low 100 cycles after rst_n was released");

        if (vif.fill_valid === 1'b1 && !fill_waiting) fill_offer_cycle = cycle;

        // output handshake rules
        if (fill_waiting) begin
          check(vif.fill_valid === 1'b1, "fill_valid fell before its transfer");
          check(vif.fill_data === fill_held, "fill_data changed while waiting for fill_ready");
        end
        if (rpt_waiting) begin
          check(vif.rpt_valid === 1'b1, "rpt_valid fell before its transfer");
          check(vif.rpt_data === rpt_held, "rpt_data changed while waiting for rpt_ready");
        end
        fill_waiting = (vif.fill_valid === 1'b1) && !fill_fire;
        fill_held = vif.fill_data;
        rpt_waiting = (vif.rpt_valid === 1'b1) && !rpt_fire;
        rpt_held = vif.rpt_data;

        if (vif.fill_ready === 1'b1 && vif.rpt_ready === 1'b1) flow++;
        sb.max_tick = current_tick();
        sb.commit_older_than(flow, 96);

        // first fill latency
        if (vif.fill_valid === 1'b1) begin
          fill_fields_t offered = decode_fill(vif.fill_data);
          if (order_taken_at.exists(offered.order_id) && !first_fill_latency.exists(offered.order_id))
            first_fill_latency[offered.order_id] = cycle - order_taken_at[offered.order_id];
        end

        if (fill_fire) begin
          fill_fields_t seen = decode_fill(vif.fill_data);
          longint tick_lo;
          longint tick_hi;
          fill_take_ticks(tick_lo, tick_hi);
          fill_fires++;
          if (trace) $display("%0d fill %h", cycle, vif.fill_data);
          problem = sb.observe_fill(vif.fill_data, cycle, tick_lo, tick_hi);
          if (problem != "") begin
            $display("model window %s", sb.model.window_text(seen.side));
            foreach (sb.waiting[i]) $display("waiting input kind %0d taken at cycle %0d: %h", sb.waiting[i].kind, sb.waiting[i].cycle, sb.waiting[i].data);
          end
          if (problem != "")
            fail($sformatf("fill id=%0d gen=%0d lp=%0d tier=%0d side=%0d price=%0d qty=%0d order=%0d: %s",
                           seen.pending_id, seen.generation, seen.lp, seen.tier, seen.side, seen.price, seen.qty,
                           seen.order_id, problem));
          fills_seen.push_back(seen);
          fill_cycles.push_back(cycle);
          if (auto_respond) begin
            answer_t answer;
            answer.fill = seen;
            answer.due = cycle + pick(2, 24);
            answers.push_back(answer);
          end
        end

        if (rpt_fire) begin
          report_fields_t seen = decode_report(vif.rpt_data);
          rpt_fires++;
          if (trace) $display("%0d report %s", cycle, report_text(seen));
          if (!time_plausible(seen.time_low))
            fail($sformatf("report time %0d is not a recent venue time sample (last %0d)", seen.time_low,
                           last_sample & 64'h3ff_ffff));
          problem = sb.observe_report(vif.rpt_data, cycle);
          if (problem != "") fail(problem);
          reports_seen.push_back(seen);
        end

        if (taker_fire) begin
          check(taker_room != 0, "a third taker order was taken while two already waited for a context");
          if (taker_room > 0) taker_room--;
          taker_fires++;
          if (trace) $display("%0d order %h", cycle, vif.taker_data);
          order_taken_at[vif.taker_data[31:0]] = cycle;
          sb.take(EV_TAKER, vif.taker_data, cycle, flow);
        end
        if (quote_fire) begin
          quote_fires++;
          if (first_quote_cycle < 0) first_quote_cycle = cycle;
          if (trace) $display("%0d quote %h", cycle, vif.quote_data);
          sb.take(EV_QUOTE, vif.quote_data, cycle, flow);
        end
        if (lpr_fire) begin
          lpr_fires++;
          if (trace) $display("%0d response %h", cycle, vif.lpr_data);
          sb.take(EV_RESPONSE, {64'b0, vif.lpr_data}, cycle, flow);
        end
        if (taker_fire || quote_fire || lpr_fire || fill_fire || rpt_fire || vif.fill_valid === 1'b1 || vif.rpt_valid === 1'b1)
          last_activity = cycle;

        if (auto_respond) respond();

        if (measuring) begin
          span_inputs_full.push_back(vif.quote_valid === 1'b1 && vif.quote_ready === 1'b0 && vif.lpr_valid === 1'b1 &&
                                     vif.lpr_ready === 1'b0);
          span_fill.push_back(fill_fire);
          span_report.push_back(vif.rpt_valid === 1'b1);
          span_events.push_back(quote_fires + lpr_fires + fill_fires);
        end
      end

      // venue time samples
      if (vif.vt_valid === 1'b1) last_sample = vif.vt_time;
      sample_ring[cycle % 4096] = last_sample;
      tick_ring[cycle % 256] = current_tick();
      fill_stall_ring[cycle % 256] = vif.fill_ready !== 1'b1;

      // input drivers
      if (taker_fire) void'(taker_queue.pop_front());
      if (quote_fire) void'(quote_queue.pop_front());
      if (lpr_fire) void'(lpr_queue.pop_front());
      if (garbage_inputs) begin
        taker_valid_next = $urandom;
        quote_valid_next = $urandom;
        lpr_valid_next = $urandom;
      end else begin
        taker_valid_next = taker_queue.size() > 0;
        quote_valid_next = quote_queue.size() > 0;
        lpr_valid_next = lpr_queue.size() > 0;
      end
      taker_data_next = (taker_queue.size() > 0 && !garbage_inputs) ? taker_queue[0] : {$urandom, $urandom, $urandom, $urandom};
      quote_data_next = (quote_queue.size() > 0 && !garbage_inputs) ? quote_queue[0] : {$urandom, $urandom, $urandom, $urandom};
      lpr_data_next = (lpr_queue.size() > 0 && !garbage_inputs) ? lpr_queue[0] : {$urandom, $urandom};

      // output readies
      if (fill_fire && fill_budget > 0) fill_budget--;
      fill_ready_next = (fill_budget != 0) && (pick(1, 100) <= fill_ready_percent);
      rpt_ready_next = pick(1, 100) <= rpt_ready_percent;

      // workload generator
      if (generating) generate_traffic();

      // venue time
      if (venue_realtime) venue_ns = venue_base + longint'($realtime);
      if (pick(1, 100) > vt_skip_percent) begin
        vt_valid_next = 1'b1;
        vt_time_next = venue_ns;
      end else begin
        vt_valid_next = 1'b0;
        vt_time_next = {$urandom, $urandom};
      end
    endfunction



    function void respond();
      for (int i = 0; i < answers.size(); i++) begin
        answer_t answer = answers[i];
        bit sweep_over;
        if (answer.due > cycle) continue;
        sweep_over = 1;
        if (sb.model.orders.exists(answer.fill.order_id)) sweep_over = !sb.model.orders[answer.fill.order_id].sweeping;
        if (!sweep_over) continue;
        begin
          int roll = pick(1, 100);
          bit accept = pick(1, 100) <= accept_percent;
          logic [63:0] word = make_response(accept, answer.fill.pending_id, answer.fill.generation, answer.fill.lp);
          if (roll <= wrong_lp_percent)
            lpr_queue.push_back(make_response(accept, answer.fill.pending_id, answer.fill.generation,
                                              (answer.fill.lp + 1) % NUM_LPS));
          lpr_queue.push_back(word);
          if (roll > 100 - duplicate_percent) lpr_queue.push_back(word);
        end
        answers.delete(i);
        i--;
      end
    endfunction

    // Watchdog

    task watchdog();
      forever begin
        @(posedge vif.clk);
        if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end
    endtask

    // Stimulus

    function void send_quote(int unsigned op, bit side, int unsigned lp, int unsigned tier, int unsigned price,
                              int unsigned qty);
      quote_queue.push_back(make_quote(op, side, lp, tier, price, qty));
    endfunction

    function void send_order(int unsigned order_id, bit side, int unsigned limit, int unsigned qty);
      taker_queue.push_back(make_order(order_id, side, limit, qty));
    endfunction

    function void send_response(bit accept, fill_fields_t fill);
      lpr_queue.push_back(make_response(accept, fill.pending_id, fill.generation, fill.lp));
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_inputs_taken(int bound = 20000);
      longint start = cycle;
      while (taker_queue.size() > 0 || quote_queue.size() > 0 || lpr_queue.size() > 0) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail("inputs were not taken in time");
      end
    endtask

    // Waits until the ports are quiet, then every input must have been processed and nothing more owed
    task settle(bit timeouts_owed = 0, int quiet = 40, int bound = 20000);
      longint start = cycle;
      string problem;
      wait_inputs_taken(bound);
      while (cycle - last_activity < quiet) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail("outputs did not go quiet");
      end
      problem = sb.settle(timeouts_owed, current_tick() - 1);
      if (problem != "") fail(problem);
    endtask

    task wait_fill_count(int count, int bound = 4000);
      longint start = cycle;
      while (fills_seen.size() < count) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail($sformatf("expected %0d fills, saw %0d", count, fills_seen.size()));
      end
    endtask

    function int fills_of(int unsigned order_id);
      int count = 0;
      foreach (fills_seen[i]) if (fills_seen[i].order_id == order_id) count++;
      return count;
    endfunction

    function fill_fields_t fill_of(int unsigned order_id, int index);
      int seen = 0;
      foreach (fills_seen[i])
        if (fills_seen[i].order_id == order_id) begin
          if (seen == index) return fills_seen[i];
          seen++;
        end
      fail($sformatf("order %0d has no fill %0d", order_id, index));
      return fills_seen[0];
    endfunction

    task wait_order_fills(int unsigned order_id, int count, int bound = 4000);
      longint start = cycle;
      while (fills_of(order_id) < count) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail($sformatf("order %0d: expected %0d fills, saw %0d", order_id, count,
                                                  fills_of(order_id)));
      end
    endtask

    function int reports_of(report_kind_t kind, int unsigned order_id = 0, bit any_order = 1);
      int count = 0;
      foreach (reports_seen[i])
        if (reports_seen[i].kind == kind && (any_order || reports_seen[i].order_id == order_id)) count++;
      return count;
    endfunction

    task wait_report(report_kind_t kind, int unsigned order_id, int bound = 4000);
      longint start = cycle;
      while (reports_of(kind, order_id, 0) == 0) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail($sformatf("no %s report for order %0d", kind_name(kind), order_id));
      end
    endtask

    function void respond_all(int unsigned order_id, bit accept);
      for (int i = 0; i < fills_of(order_id); i++) send_response(accept, fill_of(order_id, i));
    endfunction

    // Accepts every fill of an order until it ends, including fills of later sweeps
    task close_order(int unsigned order_id);
      int answered = 0;
      for (int round = 0; round < 8 && sb.model.orders.exists(order_id); round++) begin
        for (int i = answered; i < fills_of(order_id); i++) send_response(1, fill_of(order_id, i));
        answered = fills_of(order_id);
        settle();
      end
      check(!sb.model.orders.exists(order_id), $sformatf("order %0d did not end", order_id));
    endtask

    function void set_venue_tick(longint tick);
      venue_realtime = 0;
      venue_ns = tick << sb.model.tick_shift;
    endfunction

    // Resets

    task wait_core_ready(int bound = 400);
      longint start = cycle;
      while (!(vif.taker_ready === 1'b1 && vif.quote_ready === 1'b1 && vif.lpr_ready === 1'b1)) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail("readies did not rise after reset");
      end
    endtask

    // Asserts rst_n a fraction of a cycle after an edge and releases it just after a later edge
    task pulse_core_reset(int cycles, real offset = 0.3);
      @(posedge vif.clk);
      #(period_ns * offset);
      rst_n_value = 1'b0;
      apply();
      repeat (cycles) @(posedge vif.clk);
      #(period_ns * 0.2);
      rst_n_value = 1'b1;
      apply();
    endtask

    task pulse_apb_reset(int cycles, real offset = 2.0);
      @(posedge vif.pclk);
      #(offset);
      presetn_value = 1'b0;
      apply();
      repeat (cycles) @(posedge vif.pclk);
      #1.0;
      presetn_value = 1'b1;
      apply();
    endtask

    task start_up();
      rst_n_value = 1'b0;
      presetn_value = 1'b0;
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      apb_pwrite_value = 1'b0;
      apb_paddr_value = '0;
      apb_pwdata_value = '0;
      apply();
      repeat (12) @(posedge vif.clk);
      @(posedge vif.pclk);
      #1.0;
      presetn_value = 1'b1;
      apply();
      @(posedge vif.clk);
      #(period_ns * 0.2);
      rst_n_value = 1'b1;
      apply();
      wait_core_ready();
    endtask

    // APB master

    // setup phase of the latest access
    realtime apb_setup_time;
    longint apb_setup_cycle;

    // Drives a little after each pclk edge and samples on the edge
    task apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr, output bit aborted);
      int waited = 0;
      aborted = 0;
      rdata = '0;
      slverr = 0;
      @(posedge vif.pclk);
      if (vif.presetn !== 1'b1) begin
        aborted = 1;
        return;
      end
      #0.5;
      apb_psel_value = 1'b1;
      apb_penable_value = 1'b0;
      apb_pwrite_value = write;
      apb_paddr_value = address;
      apb_pwdata_value = wdata;
      apply();
      apb_setup_time = $realtime;
      apb_setup_cycle = cycle;
      @(posedge vif.pclk);
      #0.5;
      apb_penable_value = 1'b1;
      apply();
      forever begin
        @(posedge vif.pclk);
        if (vif.presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (vif.apb_pready === 1'b1) begin
          rdata = vif.apb_prdata;
          slverr = vif.apb_pslverr;
          break;
        end
        waited++;
        if (waited > 2000) fail($sformatf("APB access to 0x%03x never completed", address));
      end
      #0.5;
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      apb_pwrite_value = 1'b0;
      apply();
    endtask

    // Expected outcome of an access with the core up and idle; updates the register copy on a write
    function bit apb_expect(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
      llme_ref_model m = sb.model;
      rdata = '0;
      if (address == 12'h000) begin
        if (!write) rdata = m.tick_shift;
        else if (wdata < 4 || wdata > 16) return 1;
        else m.tick_shift = wdata;
        return 0;
      end
      if (address >= 12'h100 && address <= 12'h1fc && address[1:0] == 2'b00) begin
        int unsigned lp = (address - 12'h100) >> 2;
        if (!write) rdata = m.hold[lp];
        else if (wdata > MAX_HOLD) return 1;
        else m.hold[lp] = wdata;
        return 0;
      end
      case (address)
        12'h004: rdata = 1;
        12'h010: rdata = m.stale_count;
        12'h014: rdata = m.quote_reject_count;
        12'h018: rdata = m.error_count;
        12'h01c: rdata = m.timeout_count;
        12'h020: rdata = m.fill_count;
        default: return 1;
      endcase
      if (write) begin
        rdata = '0;
        return 1;
      end
      return 0;
    endfunction

    // An access while the core is idle, checked against the register copy
    task apb_checked(bit write, logic [11:0] address, logic [31:0] wdata = 0);
      logic [31:0] rdata;
      logic [31:0] expect_data;
      bit slverr;
      bit aborted;
      bit expect_error;
      apb_access(write, address, wdata, rdata, slverr, aborted);
      check(!aborted, "APB access aborted with presetn high");
      expect_error = apb_expect(write, address, wdata, expect_data);
      check(slverr == expect_error, $sformatf("APB %s 0x%03x data 0x%0x: pslverr %0d, expected %0d",
                                              write ? "write" : "read", address, wdata, slverr, expect_error));
      if (!write)
        check(rdata == expect_data, $sformatf("APB read 0x%03x gave 0x%0x, expected 0x%0x", address, rdata, expect_data));
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] rdata, output bit slverr);
      bit aborted;
      apb_access(0, address, 0, rdata, slverr, aborted);
      check(!aborted, "APB read aborted with presetn high");
    endtask

    task check_counters();
      apb_checked(0, 12'h010);
      apb_checked(0, 12'h014);
      apb_checked(0, 12'h018);
      apb_checked(0, 12'h01c);
      apb_checked(0, 12'h020);
    endtask

    // Window building

    // Fills one side with count entries of lps first_lp.., tier, prices from base in steps of step
    function void build_side(bit side, int count, int unsigned first_lp, int unsigned tier, int unsigned base,
                              int step, int unsigned qty);
      for (int i = 0; i < count; i++)
        send_quote(QUOTE_OP_SET, side, (first_lp + i) % NUM_LPS, tier, base + i * step, qty);
    endfunction

    task clear_side(bit side);
      settle();
      // one pull per entry: each takes the live entry of its LP and tier, else the best restored one
      for (int round = 0; round < 3 && sb.model.window[side].size() > 0; round++) begin
        for (int i = 0; i < sb.model.window[side].size(); i++)
          send_quote(QUOTE_OP_PULL, side, sb.model.window[side][i].lp, sb.model.window[side][i].tier, 0, 0);
        settle();
      end
      check(sb.model.window[side].size() == 0, "side not cleared");

      // a sweep of the whole side must find nothing in the slice either
      begin
        int unsigned probe = new_order_id();
        send_order(probe, !side, side ? 24'hffffff : 1, 1);
        wait_report(RPT_ORDER_END, probe);
        settle();
      end
    endtask

    int unsigned next_order_id = 1;

    function int unsigned new_order_id();
      next_order_id++;
      return next_order_id;
    endfunction

    // Workload

    bit generating = 0;
    int active_order_target = 10;

    // per-cycle port state over the measured span
    bit measuring = 0;
    bit span_inputs_full[$];
    bit span_fill[$];
    bit span_report[$];
    longint span_events[$];

    function logic [127:0] workload_quote();
      bit side = (sb.model.window[0].size() < sb.model.window[1].size()) ? 0 :
                 (sb.model.window[1].size() < sb.model.window[0].size()) ? 1 : pick(0, 1);
      bit full = sb.model.window[side].size() >= window_depth;
      int roll = pick(1, 100);
      longint anchor = sb.model.price_of_nth_with_lots(side, 10);
      int unsigned lp = pick(0, NUM_LPS - 1);
      int unsigned tier = pick(0, 3);

      if (roll <= 1) return make_quote(pick(2, 3), side, lp, tier, 1000, 10);
      if (roll <= 2) return make_quote(QUOTE_OP_SET, side, lp, tier, 1000, 0);
      if (anchor < 0)
        anchor = (sb.model.window[side].size() > 0) ? sb.model.window[side][$].price : (side ? 8000000 : 7000000);

      // Only touch entries with ten entries with lots ahead, so no fill in flight can see the
      // change. A side that is not full gets new LP and tier pairs only, which add an entry.
      for (int attempt = 0; attempt < 32; attempt++) begin
        int ahead;
        lp = pick(0, NUM_LPS - 1);
        tier = pick(0, 3);
        ahead = sb.model.lots_ahead_of_live(side, lp, tier);
        if (ahead >= 0 && (ahead < 10 || !full)) continue;
        if (full && roll <= 8 && ahead >= 10) return make_quote(QUOTE_OP_PULL, side, lp, tier, 0, 0);
        return make_quote(QUOTE_OP_SET, side, lp, tier,
                          side ? (anchor + pick(0, 40)) : (anchor - pick(0, 40)), pick(100, 600));
      end
      return make_quote(pick(2, 3), side, lp, tier, 1000, 10);
    endfunction

    function int open_orders();
      int count = sb.model.orders.size() + taker_queue.size();
      foreach (sb.waiting[i]) if (sb.waiting[i].kind == EV_TAKER) count++;
      return count;
    endfunction

    function void generate_traffic();
        if (quote_queue.size() < 2) quote_queue.push_back(workload_quote());
        if (taker_queue.size() == 0 && open_orders() < active_order_target) begin
          bit side = pick(0, 1);
          if (sb.model.count_with_lots(!side) < 16) side = !side;
          if (sb.model.count_with_lots(!side) >= 16)
            send_order(new_order_id(), side, side ? 1 : 24'hffffff, pick(20, 160));
        end
    endfunction


    task fill_both_sides();
      for (int i = 0; i < window_depth; i++) begin
        send_quote(QUOTE_OP_SET, SIDE_ASK, i, 0, 8000000 + 16 * i, pick(200, 600));
        send_quote(QUOTE_OP_SET, SIDE_BID, i, 0, 7000000 - 16 * i, pick(200, 600));
      end
      settle();
    endtask

    task drain_traffic(int bound = 20000);
      longint start = cycle;
      generating = 0;
      while (sb.model.orders.size() > 0 || answers.size() > 0 || open_orders() > 0) begin
        @(posedge vif.clk);
        if (cycle - start > bound) fail($sformatf("%0d orders still open after the traffic stopped",
                                                  sb.model.orders.size()));
      end
      settle();
    endtask

    localparam int SPAN_CYCLES = 4400;
    localparam int END_RANGE = 400;
    localparam int FILL_MATCH = 16;

    function bit same_fills(int first, int second);
      for (int i = 0; i < FILL_MATCH; i++)
        if (span_fill[first + i] != span_fill[second + i]) return 0;
      return 1;
    endfunction

    task test_workload();
      longint full_samples[2] = '{0, 0};
      longint samples = 0;
      longint windows = 0;
      longint low_events = 0;
      longint low_cycles = 0;
      int rate = 0;

      venue_realtime = 1;
      venue_base = 5000;
      auto_respond = 1;
      fill_both_sides();
      generating = 1;
      wait_cycles(600);

      span_inputs_full.delete();
      span_fill.delete();
      span_report.delete();
      span_events.delete();
      measuring = 1;
      repeat (SPAN_CYCLES + FILL_MATCH) begin
        @(posedge vif.clk);
        samples++;
        for (int side = 0; side < 2; side++) if (sb.model.window[side].size() == window_depth) full_samples[side]++;
      end
      measuring = 0;

      // Inputs are counted when taken and fills when they leave, so a window whose buffers hold
      // more at one end than at the other miscounts by an event or two. We therefore only use
      // windows an even number of cycles long that start and end with both input ports offering
      // and not ready (skid buffers full, so an input is taken exactly when one enters the
      // engine) and with the same fill pattern over the next 16 cycles (so the fills in flight
      // behind the port are the same, however deep the fill path). Every such window then counts
      // exactly the events of its own slots, and the figure is the lowest of them.
      for (int first = 0; first < END_RANGE; first++) begin
        if (!span_inputs_full[first]) continue;
        for (int last = SPAN_CYCLES - END_RANGE; last < SPAN_CYCLES; last++) begin
          longint events;
          if ((last - first) % 2 != 0 || !span_inputs_full[last]) continue;
          if (span_report[first] != span_report[last] || !same_fills(first, last)) continue;
          events = span_events[last] - span_events[first];
          windows++;
          if (windows == 1 || events * low_cycles < low_events * (last - first)) begin
            low_events = events;
            low_cycles = last - first;
          end
        end
      end
      check(windows > 0, "no two cycles of the workload had the same buffer state at the ports");
      rate = (low_events * 1000) / low_cycles;

      drain_traffic();
      check_counters();
      $display("FIGURE events_per_kcycle %0d", rate);
      $display("workload: %0d fills, %0d responses, %0d quotes, %0d reports, bids full in %0d and asks in %0d of %0d cycles, %0d replays",
               fill_fires, lpr_fires, quote_fires, rpt_fires, full_samples[0], full_samples[1], samples, sb.backtracks);
      $display("workload: lowest of %0d windows is %0d events in %0d cycles", windows, low_events, low_cycles);
      check(full_samples[0] * 2 >= samples && full_samples[1] * 2 >= samples,
            "the workload did not keep each side of the window full for most of the run");
      check(rate >= 500, $sformatf("sustained rate %0d events per 1,000 cycles is below 500", rate));
    endtask

    // Latency from a taken order to fill_valid, with nothing else going on

    task test_latency();
      int worst = 0;
      send_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 1000, 1000);
      settle();
      for (int trial = 0; trial < 8; trial++) begin
        int unsigned order_id = new_order_id();
        wait_cycles(trial % 3 + 5);
        send_order(order_id, 0, 2000, 1 + trial);
        wait_order_fills(order_id, 1, 100);
        check(first_fill_latency.exists(order_id), "first fill latency not recorded");
        if (first_fill_latency[order_id] > worst) worst = first_fill_latency[order_id];
        send_response(1, fill_of(order_id, 0));
        settle();
      end
      $display("FIGURE taker_to_fill_cycles %0d", worst);
      check(worst <= 7, $sformatf("taker order to first fill took %0d cycles, the bound is 7", worst));
    endtask

    // Review findings R1 to R4 and R8

    task test_review();
      // R1: a stale tag offered in the slots around the fill that reuses its id
      send_quote(QUOTE_OP_SET, SIDE_ASK, 9, 0, 1000, 1000);
      settle();
      begin
        int unsigned order_id = new_order_id();
        fill_fields_t previous;
        send_order(order_id, 0, 1000, 1);
        wait_order_fills(order_id, 1);
        previous = fill_of(order_id, 0);
        send_response(1, previous);
        settle();
        for (int offset = 0; offset < 10; offset++) begin
          order_id = new_order_id();
          send_order(order_id, 0, 1000, 1);
          wait_inputs_taken();
          wait_cycles(offset);
          send_response(1, previous);
          wait_order_fills(order_id, 1);
          previous = fill_of(order_id, 0);
          send_response(1, previous);
          settle();
        end
        check(reports_of(RPT_STALE) == 10, "R1: every stale tag must give a STALE report");
      end

      // R1: an accept in the slots after a later fill of its own order
      send_quote(QUOTE_OP_PULL, SIDE_ASK, 9, 0, 0, 0);
      settle();
      for (int delay = 0; delay < 6; delay++) begin
        int unsigned order_id = new_order_id();
        for (int lp = 0; lp < 4; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, 10 + lp, 0, 1001 + lp, 10);
        settle();
        send_order(order_id, 0, 1100, 40);
        wait_order_fills(order_id, 1);
        wait_cycles(delay);
        send_response(1, fill_of(order_id, 0));
        wait_order_fills(order_id, 4);
        for (int i = 1; i < 4; i++) send_response(1, fill_of(order_id, i));
        settle();
      end

      // R2: two rejects for one order in back-to-back transfers
      for (int gap = 0; gap < 4; gap++) begin
        int unsigned order_id = new_order_id();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 21, 0, 2000, 10);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 22, 0, 2001, 10);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 23, 0, 2002, 30);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 24, 0, 2003, 30);
        settle();
        send_order(order_id, 0, 3000, 20);
        wait_order_fills(order_id, 2);
        settle();
        send_response(0, fill_of(order_id, 0));
        wait_cycles(gap);
        send_response(0, fill_of(order_id, 1));
        wait_order_fills(order_id, 3);
        settle();
        for (int i = 2; i < fills_of(order_id); i++) send_response(1, fill_of(order_id, i));
        settle();
        check(sb.model.orders.size() == 0, "R2: order still open");
      end
      clear_side(SIDE_ASK);

      // R3: a whole tier taken, rejected, refreshed, then pulled
      begin
        int unsigned order_id = new_order_id();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 5, 2, 3000, 10);
        settle();
        send_order(order_id, 0, 3000, 10);
        wait_order_fills(order_id, 1);
        settle();
        send_response(0, fill_of(order_id, 0));
        wait_report(RPT_ORDER_END, order_id);
        settle();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 5, 2, 3000, 10);
        settle();
        order_id = new_order_id();
        send_order(order_id, 0, 3000, 100);
        wait_order_fills(order_id, 1);
        settle();
        check(fills_of(order_id) == 1 && fill_of(order_id, 0).qty == 10, "R3: the refreshed tier must fill 10 once");
        send_response(0, fill_of(order_id, 0));
        settle();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 5, 2, 3000, 10);
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 5, 2, 0, 0);
        settle();
        check(sb.model.window[SIDE_ASK].size() == 0, "R3: window should be empty after the pull");
        order_id = new_order_id();
        send_order(order_id, 0, 3000, 100);
        wait_report(RPT_ORDER_END, order_id);
        settle();
        check(fills_of(order_id) == 0, "R3: nothing may fill after the pull");
      end

      // R4: responses race queued timeouts of the same tick, and their ids are reused at once
      begin
        int unsigned first_order = next_order_id + 1;
        longint start_tick;
        set_venue_tick(current_tick() + 2);
        wait_cycles(250);
        start_tick = current_tick();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 7, 0, 4000, 1000);
        settle();
        begin
          int previous_value = fills_seen.size();
          for (int i = 0; i < 40; i++) send_order(new_order_id(), 0, 4000, 1);
          wait_fill_count(previous_value + 40, 2000);
        end
        settle();
        set_venue_tick(start_tick + 17);
        wait_cycles(2);
        for (int i = 39; i >= 28; i--) send_response(1, fill_of(first_order + i, 0));
        for (int i = 0; i < 10; i++) send_order(new_order_id(), 0, 4000, 1);
        wait_cycles(300);
        set_venue_tick(start_tick + 18);
        wait_cycles(300);
        settle(1);
        for (int unsigned id = first_order + 40; id < first_order + 50; id++)
          if (sb.model.orders.exists(id)) respond_all(id, 1);
        settle();
        check(sb.model.orders.size() == 0, "R4: orders still open");
        check(reports_of(RPT_ORDER_END) >= 28, "R4: timed out orders must end");
      end
      clear_side(SIDE_ASK);

      // R1 with a timeout: the rematch reuses the freed id at once, and the old LP's accept is
      // offered in each cycle around the timeout. Either the accept or the timeout takes effect.
      for (int offset = 0; offset < 24; offset++) begin
        int unsigned order_id = new_order_id();
        fill_fields_t first;
        longint start_tick = current_tick() + 2;
        set_venue_tick(start_tick);
        wait_cycles(40);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 60, 0, 1000, 1);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 61, 0, 1001, 1);
        settle();
        send_order(order_id, 0, 1001, 1);
        wait_order_fills(order_id, 1);
        settle();
        first = fill_of(order_id, 0);
        set_venue_tick(start_tick + 17);
        wait_cycles(offset);
        send_response(1, first);
        wait_cycles(60);
        settle(1);
        for (int i = 1; i < fills_of(order_id); i++) send_response(1, fill_of(order_id, i));
        settle();
        check(!sb.model.orders.exists(order_id), "R1: the order did not end after its timeout or accept");
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 60, 0, 0, 0);
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 61, 0, 0, 0);
        settle();
      end
      clear_side(SIDE_ASK);

      // R2: a reject of an order's first fill in the slots after its second fill, while the
      // sweep still runs. The reject joins the sweep, and the LP gets no further fill.
      for (int delay = 0; delay < 6; delay++) begin
        int unsigned order_id = new_order_id();
        for (int lp = 0; lp < 6; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, 10 + lp, 0, 1001 + lp, 10);
        settle();
        send_order(order_id, 0, 1100, 40);
        wait_order_fills(order_id, 2);
        wait_cycles(delay);
        send_response(0, fill_of(order_id, 0));
        settle();
        for (int i = 1; i < fills_of(order_id); i++) send_response(1, fill_of(order_id, i));
        settle();
        check(!sb.model.orders.exists(order_id), "R2: the order did not end");
        clear_side(SIDE_ASK);
      end

      // R8: four rejects into a full window, every report in order. In the second variant the
      // side fills with better one-lot quotes that other orders then reserve, so the returns
      // rank below a full side and nothing is left for the rematch.
      for (int variant = 0; variant < 2; variant++) begin
        int unsigned order_id = new_order_id();
        int unsigned blockers[$];
        build_side(SIDE_ASK, window_depth, 0, 1, 5000, 1, 10);
        settle();
        send_order(order_id, 0, 5003, 40);
        wait_order_fills(order_id, 4);
        settle();
        for (int lp = 0; lp < 4; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, lp, 1, 6000 + lp, 10);
        settle();
        if (variant == 1) begin
          for (int lp = 32; lp < 64; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, lp, 1, 4000 + lp, 1);
          settle();
          for (int i = 0; i < window_depth / 4; i++) begin
            int unsigned blocker = new_order_id();
            send_order(blocker, 0, 5003, 4);
            wait_order_fills(blocker, 4);
            blockers.push_back(blocker);
          end
          settle();
        end
        for (int i = 0; i < 4; i++) send_response(0, fill_of(order_id, i));
        wait_report(RPT_ORDER_END, order_id);
        settle();
        foreach (blockers[i]) close_order(blockers[i]);
        check(reports_of(variant ? RPT_RETURN_DROPPED : RPT_EVICT) >= 4, "R8: the returns should all be reported");
        clear_side(SIDE_ASK);
      end
    endtask

    // Deadline cases: each record is the only one of its LP, and a canary one tick earlier
    // shows when the slice has processed the tick before the deadline. Venue time only moves
    // forward, so each case starts a little after the present tick, on a chosen residue of 64
    // where it tests a coarse boundary.

    task deadline_case(int unsigned shift, int unsigned hold, int residue = -1, int catch_up = 3000);
      int unsigned main_order;
      int unsigned canary_order;
      longint start_tick;
      longint deadline;
      int unsigned main_lp = 40;
      int unsigned canary_lp = 41;

      if (sb.model.tick_shift != shift) apb_checked(1, 12'h000, shift);
      apb_checked(1, 12'h100 + 4 * main_lp, hold);
      if (hold > 0) apb_checked(1, 12'h100 + 4 * canary_lp, hold - 1);
      start_tick = (venue_ns >> shift) + 10;
      if (residue >= 0) start_tick += (residue - start_tick % 64 + 64) % 64;
      set_venue_tick(start_tick);
      wait_cycles(250);

      send_quote(QUOTE_OP_SET, SIDE_ASK, main_lp, 0, 1000, 1);
      if (hold > 0) send_quote(QUOTE_OP_SET, SIDE_ASK, canary_lp, 0, 1001, 1);
      settle();
      main_order = new_order_id();
      send_order(main_order, 0, 1000, 1);
      wait_order_fills(main_order, 1);
      if (hold > 0) begin
        canary_order = new_order_id();
        send_order(canary_order, 0, 1001, 1);
        wait_order_fills(canary_order, 1);
      end
      settle();
      deadline = start_tick + hold + 1;

      // up to the tick before the deadline
      if (hold > 0) begin
        set_venue_tick(deadline - 1);
        wait_report(RPT_ORDER_END, canary_order, catch_up);
      end
      wait_cycles(200);
      check(reports_of(RPT_ORDER_END, main_order, 0) == 0,
            $sformatf("timeout before its deadline tick (shift %0d, hold %0d)", shift, hold));

      // the deadline tick, then one more
      set_venue_tick(deadline);
      wait_cycles(150);
      if (reports_of(RPT_ORDER_END, main_order, 0) == 0) begin
        set_venue_tick(deadline + 1);
        wait_report(RPT_ORDER_END, main_order, 300);
      end
      settle(1);
      send_quote(QUOTE_OP_PULL, SIDE_ASK, main_lp, 0, 0, 0);
      if (hold > 0) send_quote(QUOTE_OP_PULL, SIDE_ASK, canary_lp, 0, 0, 0);
      settle();
    endtask

    task test_timer();
      longint base;
      int unsigned jump_orders[$];

      // deadlines 63, 64 and 65 ticks after the fill, then across both wheels
      deadline_case(8, 62);
      deadline_case(8, 63);
      deadline_case(8, 64);
      deadline_case(8, 100);
      deadline_case(8, 200);
      // deadlines on a coarse boundary
      deadline_case(8, 40, 23);
      deadline_case(8, 63, 0);
      // hold 0, 1 and 2 at the shortest tick, the last ending on a coarse boundary
      deadline_case(4, 0);
      deadline_case(4, 1);
      deadline_case(4, 2, 61);
      // the largest hold, reached by a jump of venue time
      deadline_case(4, MAX_HOLD, -1, 60000);
      deadline_case(16, 5);

      // venue time at its own pace, so deadlines two and three coarse periods out are cascaded
      // tick by tick rather than during a catch-up
      apb_checked(1, 12'h000, 4);
      for (int i = 0; i < 3; i++) apb_checked(1, 12'h100 + 4 * (40 + i), 70 * (i + 1));
      venue_base = venue_ns - longint'($realtime) + 16;
      venue_realtime = 1;
      wait_cycles(4);
      for (int i = 0; i < 3; i++) send_quote(QUOTE_OP_SET, SIDE_ASK, 40 + i, 0, 1000 + i, 1);
      settle();
      base = current_tick();
      begin
        int unsigned first = next_order_id + 1;
        for (int i = 0; i < 3; i++) send_order(new_order_id(), 0, 1000 + i, 1);
        settle();
        while (current_tick() < base + 214) @(posedge vif.clk);
        settle(1);
        for (int i = 0; i < 3; i++) begin
          fill_fields_t fill = fill_of(first + i, 0);
          check(!(sb.model.records.exists(fill.pending_id) && sb.model.records[fill.pending_id].generation == fill.generation),
                $sformatf("the record of hold %0d is still open two ticks after its deadline", 70 * (i + 1)));
        end

        // the rematches after each timeout hold new records, which are accepted
        for (int i = 0; i < 3; i++)
          for (int k = 1; k < fills_of(first + i); k++) send_response(1, fill_of(first + i, k));
        settle();
        check(sb.model.records.size() == 0, "records still open after the rematches were accepted");
      end
      for (int i = 0; i < 3; i++) send_quote(QUOTE_OP_PULL, SIDE_ASK, 40 + i, 0, 0, 0);
      settle();

      // many inserts in one tick at shift 4, holds 0 to 7, three records each; each LP's
      // entry is pulled once its records have timed out, so no return feeds another order
      apb_checked(1, 12'h000, 4);
      for (int lp = 0; lp < 8; lp++) apb_checked(1, 12'h100 + 4 * (48 + lp), lp);
      base = (venue_ns >> 4) + 10;
      base += (60 - base % 64 + 64) % 64;
      set_venue_tick(base);
      wait_cycles(250);
      for (int lp = 0; lp < 8; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, 48 + lp, 0, 1000 + lp, 3);
      settle();
      begin
        int unsigned first = next_order_id + 1;
        for (int i = 0; i < 24; i++) send_order(new_order_id(), 0, 1010, 1);
        settle();
        for (int lp = 0; lp < 8; lp++) begin
          set_venue_tick(base + lp);
          wait_cycles(40);
          for (int i = 0; i < 3; i++)
            check(reports_of(RPT_ORDER_END, first + 3 * lp + i, 0) == 0,
                  $sformatf("shift 4: hold %0d timed out before its deadline", lp));
          set_venue_tick(base + lp + 1);
          for (int i = 0; i < 3; i++) wait_report(RPT_ORDER_END, first + 3 * lp + i, 300);
          send_quote(QUOTE_OP_PULL, SIDE_ASK, 48 + lp, 0, 0, 0);
          settle(1);
        end
      end
      check(sb.model.records.size() == 0, "records still open after all deadlines");
      clear_side(SIDE_ASK);

      // a jump of venue time far past open deadlines: each record times out exactly once
      apb_checked(1, 12'h000, 8);
      for (int lp = 48; lp < 56; lp++) apb_checked(1, 12'h100 + 4 * lp, 16);
      base = (venue_ns >> 8) + 10;
      set_venue_tick(base);
      wait_cycles(250);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 30, 0, 1000, 100);
      settle();
      for (int i = 0; i < 6; i++) send_order(new_order_id(), 0, 1000, 1);
      settle();
      set_venue_tick(base + 700);

      // records made just after the jump, while the timer still catches up, take their
      // deadline from the new time
      wait_cycles(20);
      for (int i = 0; i < 3; i++) send_order(new_order_id(), 0, 1000, 1);
      wait_cycles(3000);
      settle(1);
      check(sb.model.records.size() == 3, "the records made before the jump should have timed out, and only those");
      set_venue_tick(base + 700 + 16);
      wait_cycles(300);
      check(sb.model.records.size() == 3, "records made after the jump timed out early");
      set_venue_tick(base + 700 + 18);
      wait_cycles(300);
      settle(1);
      check(sb.model.records.size() == 0, "records made after the jump did not time out");
      check_counters();
      clear_side(SIDE_ASK);
    endtask

    // Catch-up after jumps of venue time

    function bit record_open(fill_fields_t fill);
      if (!sb.model.records.exists(fill.pending_id)) return 0;
      return sb.model.records[fill.pending_id].generation == fill.generation;
    endfunction

    // The timer works through about one tick a cycle when it is behind, so this is ample
    task jump_venue(longint tick);
      longint ticks = tick - current_tick();
      set_venue_tick(tick);
      wait_cycles(2 * (ticks > 0 ? ticks : 0) + 300);
    endtask

    // Hold windows and one-lot quotes for a set of records that are made in one tick. The
    // entries are priced so that a longer hold has a lower price, which keeps every return away
    // from the orders that are still open.
    function int hold_rank(int unsigned holds[$], int i);
      int rank = 0;
      foreach (holds[j]) if (holds[j] > holds[i] || (holds[j] == holds[i] && j > i)) rank++;
      return rank;
    endfunction

    task prepare_records(int unsigned lps[$], int unsigned holds[$]);
      foreach (lps[i]) begin
        apb_checked(1, 12'h100 + 4 * lps[i], holds[i]);
        send_quote(QUOTE_OP_SET, SIDE_ASK, lps[i], 0, 2000 + 10 * hold_rank(holds, i), 1);
      end
      settle();
    endtask

    // Orders that fill the prepared quotes in the present tick, longest hold first
    task make_records(int unsigned lps[$], int unsigned holds[$], output fill_fields_t fills[$],
                      output longint deadlines[$]);
      longint tick = current_tick();
      fills.delete();
      deadlines.delete();
      for (int rank = 0; rank < lps.size(); rank++)
        foreach (lps[i])
          if (hold_rank(holds, i) == rank) begin
            int unsigned order_id = new_order_id();
            send_order(order_id, 0, 2000 + 10 * rank, 1);
            wait_order_fills(order_id, 1);
          end
      foreach (lps[i]) begin
        fill_fields_t found;
        bit seen = 0;
        foreach (fills_seen[k])
          if (fills_seen[k].lp == lps[i] && record_open(fills_seen[k])) begin
            found = fills_seen[k];
            seen = 1;
          end
        check(seen, $sformatf("LP %0d has no open record", lps[i]));
        fills.push_back(found);
        deadlines.push_back(tick + holds[i] + 1);
        check(sb.model.records[found.pending_id].deadline_lo == deadlines[i] &&
              sb.model.records[found.pending_id].deadline_hi == deadlines[i],
              $sformatf("LP %0d: the fill was not made in tick %0d", lps[i], tick));
      end
    endtask

    // Drives venue time to each target in turn. Records due before the target must have timed
    // out, and records due after it must still be open.
    task walk_deadlines(fill_fields_t fills[$], longint deadlines[$], longint targets[$]);
      foreach (targets[t]) begin
        jump_venue(targets[t]);
        settle(1);
        foreach (fills[i]) begin
          if (deadlines[i] < targets[t])
            check(!record_open(fills[i]), $sformatf("the record due at tick %0d is open at tick %0d", deadlines[i],
                                                    targets[t]));
          if (deadlines[i] > targets[t])
            check(record_open(fills[i]), $sformatf("the record due at tick %0d timed out by tick %0d", deadlines[i],
                                                   targets[t]));
        end
      end
    endtask

    task pull_lps(int unsigned lps[$]);
      foreach (lps[i]) send_quote(QUOTE_OP_PULL, SIDE_ASK, lps[i], 0, 0, 0);
      settle();
    endtask

    task test_catch_up();
      int unsigned lps[$];
      int unsigned holds[$];
      longint deadlines[$];
      longint targets[$];
      fill_fields_t fills[$];
      longint base;
      int offsets[12] = '{-4, 2, 4, 6, 9, 0, 0, 0, 0, 1, 1, 1};
      int jump_cases = 12;

      watchdog_cycles = cycle + 400000;
      apb_checked(1, 12'h000, 4);

      // Records made in the last ticks of coarse period p, due in the first and last fine slots
      // of periods p + 1 to p + 3. The first jump crosses into p + 1 and ends just before
      // p + 2, whose coarse slot must have been cascaded on the way.
      lps = '{48, 49, 50, 51, 52, 53, 54, 55};
      holds = '{3, 66, 67, 68, 98, 130, 131, 194};
      prepare_records(lps, holds);
      base = (current_tick() / 64 + 2) * 64;
      jump_venue(base - 4);
      make_records(lps, holds, fills, deadlines);
      targets = '{base + 63, base + 64, base + 65, base + 95, base + 127, base + 128, base + 192};
      walk_deadlines(fills, deadlines, targets);
      pull_lps(lps);

      // One jump across two coarse boundaries into the middle of the deadlines
      lps = '{48, 49, 50, 51, 52};
      holds = '{65, 66, 67, 68, 128};
      prepare_records(lps, holds);
      base = (current_tick() / 64 + 2) * 64;
      jump_venue(base - 2);
      make_records(lps, holds, fills, deadlines);
      targets = '{base + 66, base + 67, base + 128};
      walk_deadlines(fills, deadlines, targets);
      pull_lps(lps);

      // Records made while the timer is still about 1,000 ticks behind venue time, in the last
      // tick of a coarse period
      lps = '{56, 57, 58, 59, 60, 61, 62};
      holds = '{0, 1, 5, 65, 128, 129, 199};
      prepare_records(lps, holds);
      base = (current_tick() / 64 + 2) * 64;
      jump_venue(base);
      set_venue_tick(base + 1023);
      wait_cycles(24);
      make_records(lps, holds, fills, deadlines);
      targets = '{base + 1025, base + 1029, base + 1089, base + 1152, base + 1153, base + 1223, base + 1224};
      walk_deadlines(fills, deadlines, targets);
      pull_lps(lps);

      // Venue time jumps 1500 ticks around the fill of a record with the longest hold. When the
      // jump comes first, the deadline lies 5532 ticks past the tick that the timer has reached,
      // more than a wheel turn. Offsets 0 and 1 put the new sample between the fill's grant and
      // its take, and come last so that +jump_cases=N can leave them out while debugging.
      apb_checked(1, 12'h100 + 4 * 44, MAX_HOLD);
      void'($value$plusargs("jump_cases=%d", jump_cases));
      foreach (offsets[k]) if (k < jump_cases) begin
        int unsigned order_id = new_order_id();
        fill_fields_t fill;
        longint start;
        longint early;
        longint late;
        jump_venue(current_tick() + 10 + 13 * k);
        start = current_tick();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 44, 0, 1000, 1);
        settle();
        if (offsets[k] < 0) begin
          set_venue_tick(start + 1500);
          wait_cycles(-offsets[k]);
          send_order(order_id, 0, 1000, 1);
        end else begin
          send_order(order_id, 0, 1000, 1);
          wait_inputs_taken();
          wait_cycles(offsets[k]);
          set_venue_tick(start + 1500);
        end
        wait_order_fills(order_id, 1);
        settle();
        fill = fill_of(order_id, 0);
        early = sb.model.records[fill.pending_id].deadline_lo;
        late = sb.model.records[fill.pending_id].deadline_hi;
        $display("jump of venue time at offset %0d: ticks %0d to %0d, order %0d, due at tick %0d to %0d", offsets[k],
                 start, start + 1500, order_id, early, late);
        jump_venue(early - 1);
        settle(1);
        check(record_open(fill), $sformatf("jump at offset %0d: the record timed out before tick %0d", offsets[k], early));
        jump_venue(late);
        if (record_open(fill)) jump_venue(late + 1);
        settle(1);
        check(!record_open(fill), $sformatf("jump at offset %0d: the record is open after tick %0d", offsets[k], late + 1));
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 44, 0, 0, 0);
        settle();
      end


      check(sb.model.records.size() == 0, "records still open after the last deadline");
      check_counters();
      clear_side(SIDE_ASK);
    endtask

    // LP 5's emptied live entry sits at place, behind entries held empty by blocker orders.
    // Accepts take its open count from records down to 7 and it must stay, so the reject after
    // them returns its lot to it and the LP's next set replaces both. An entry deleted too early
    // would come back as a restored entry, which the probe would fill from first.
    task emptied_live_case(bit side, int place, int records);
      int unsigned first;
      int accepts = records - 7;
      int unsigned probe;
      int unsigned limit = 1000;

      for (int i = 0; i < place; i++) send_quote(QUOTE_OP_SET, side, 20 + i, 1, side ? 900 + i : 1100 - i, 1);
      send_quote(QUOTE_OP_SET, side, 5, 0, limit, records);
      settle();
      for (int taken = 0; taken < place; taken += 4) begin
        int unsigned blocker = new_order_id();
        int count = (place - taken < 4) ? place - taken : 4;
        send_order(blocker, !side, side ? 900 + place - 1 : 1100 - place + 1, count);
        wait_order_fills(blocker, count);
      end
      settle();

      first = next_order_id + 1;
      for (int i = 0; i < records; i++) send_order(new_order_id(), !side, limit, 1);
      settle();
      check(sb.model.window[side].size() == place + 1 && sb.model.window[side][place].lp == 5 &&
            sb.model.window[side][place].open_count == records, "emptied entry: LP 5 is not at its place");

      for (int i = 0; i < accepts; i++) send_response(1, fill_of(first + i, 0));
      settle();
      send_response(0, fill_of(first + accepts, 0));
      settle();

      send_quote(QUOTE_OP_SET, side, 5, 0, limit, 5);
      settle();
      probe = new_order_id();
      send_order(probe, !side, limit, 6);
      wait_order_fills(probe, 1);
      settle();
      check(fills_of(probe) == 1 && fill_of(probe, 0).qty == 5,
            $sformatf("emptied entry at place %0d with %0d records: deleted before its open count reached 0",
                      place, records));
      accept_open_records();
      clear_side(side);
    endtask

    // Second review cases 2 to 6, and the excluded list

    task test_second_review();
      // 2: a pull with no live entry deletes the best restored entry of that LP, side and tier
      begin
        int unsigned first = new_order_id();
        int unsigned second = new_order_id();
        int unsigned third = new_order_id();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 9, 2, 1000, 10);
        settle();
        send_order(first, 0, 1000, 10);
        wait_order_fills(first, 1);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 9, 2, 1005, 10);
        settle();
        send_response(0, fill_of(first, 0));
        wait_report(RPT_ORDER_END, first);
        settle();
        send_order(second, 0, 1005, 20);
        wait_order_fills(second, 2);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 9, 2, 1010, 10);
        settle();
        respond_all(second, 0);
        wait_report(RPT_ORDER_END, second);
        settle();
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 9, 2, 0, 0);
        settle();
        send_quote(QUOTE_OP_PULL, SIDE_ASK, 9, 2, 0, 0);
        settle();
        send_order(third, 0, 2000, 100);
        wait_order_fills(third, 1);
        settle();
        close_order(third);
        check(fills_of(third) == 1 && fill_of(third, 0).price == 1005, "case 2: only the restored entry at 1005 may remain");
        clear_side(SIDE_ASK);
      end

      // 3: orders whose sweep finds nothing end and free their context, more than 128 of them
      begin
        int ends_before = reports_of(RPT_ORDER_END);
        for (int i = 0; i < 129; i++) send_order(new_order_id(), 1, 1, 5);
        settle(0, 40, 5000);
        check(reports_of(RPT_ORDER_END) - ends_before == 129, "case 3: all 129 orders must end");
      end

      // 4: a reject that joins a running sweep restarts its count of four fills
      begin
        int unsigned order_id = new_order_id();
        for (int lp = 0; lp < 5; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, 11 + lp, 0, 2000 + lp, 10);
        settle();
        fill_budget = 1;
        send_order(order_id, 0, 3000, 40);
        wait_order_fills(order_id, 1);
        send_response(0, fill_of(order_id, 0));
        wait_inputs_taken();
        wait_cycles(12);
        fill_budget = -1;
        wait_order_fills(order_id, 5);
        settle();
        for (int i = 1; i < 5; i++) send_response(1, fill_of(order_id, i));
        settle();
        check(reports_of(RPT_ORDER_END, order_id, 0) == 0, "case 4: all 40 lots should have filled");
        clear_side(SIDE_ASK);
      end

      // 5: an emptied live entry goes with its last accept, so a new quote takes its place
      begin
        int unsigned order_id = new_order_id();
        int rejects_before;
        build_side(SIDE_ASK, window_depth, 0, 3, 3000, 1, 10);
        settle();
        send_order(order_id, 0, 3000, 10);
        wait_order_fills(order_id, 1);
        settle();
        send_response(1, fill_of(order_id, 0));
        settle();
        rejects_before = reports_of(RPT_QUOTE_REJECT);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 40, 3, 3100, 10);
        settle();
        check(reports_of(RPT_QUOTE_REJECT) == rejects_before && reports_of(RPT_EVICT) == 0,
              "case 5: the quote must take the freed place");
        send_quote(QUOTE_OP_SET, SIDE_ASK, 41, 3, 3200, 10);
        settle();
        check(reports_of(RPT_QUOTE_REJECT) == rejects_before + 1, "case 5: the window is full again");
        clear_side(SIDE_ASK);
      end

      // 5, with more than eight records open on one emptied live entry: it stays until the
      // last of them is answered, so the two rejects add back to it and the LP's next set
      // replaces it
      begin
        int unsigned first = next_order_id + 1;
        int unsigned order_id;
        send_quote(QUOTE_OP_SET, SIDE_ASK, 50, 0, 6000, 12);
        settle();
        for (int i = 0; i < 12; i++) send_order(new_order_id(), 0, 6000, 1);
        settle();
        for (int i = 0; i < 10; i++) send_response(1, fill_of(first + i, 0));
        settle();
        for (int i = 10; i < 12; i++) send_response(0, fill_of(first + i, 0));
        settle();
        send_quote(QUOTE_OP_SET, SIDE_ASK, 50, 0, 6001, 5);
        settle();
        order_id = new_order_id();
        send_order(order_id, 0, 7000, 10);
        wait_order_fills(order_id, 1);
        settle();
        check(fills_of(order_id) == 1 && fill_of(order_id, 0).price == 6001, "case 5: the emptied live entry went early");
        close_order(order_id);
        clear_side(SIDE_ASK);
      end

      // 5, with 8 to 15 records on an emptied live entry at each place. LP 5 gets the longest
      // hold window, so that no record times out even if venue time moves.
      apb_checked(1, 12'h100 + 4 * 5, MAX_HOLD);
      for (int side = 1; side >= 0; side--)
        for (int place = 0; place < window_depth; place++) begin
          emptied_live_case(side, place, 8);
          emptied_live_case(side, place, 9 + place % 6);
          emptied_live_case(side, place, 15);
        end

      // 6: a response must match pending id, generation and LP
      // The 16-bit generation wrap needs 65,536 reuses of one id, which no run here reaches.
      begin
        int unsigned order_id = new_order_id();
        fill_fields_t fill;
        int stale_before = reports_of(RPT_STALE);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 20, 0, 4000, 10);
        settle();
        send_order(order_id, 0, 4000, 10);
        wait_order_fills(order_id, 1);
        fill = fill_of(order_id, 0);
        lpr_queue.push_back(make_response(1, fill.pending_id, fill.generation, 21));
        lpr_queue.push_back(make_response(1, fill.pending_id, fill.generation + 1, 20));
        lpr_queue.push_back(make_response(0, fill.pending_id ^ 1, fill.generation, 20));
        settle();
        check(reports_of(RPT_STALE) == stale_before + 3, "case 6: each mismatched response is stale");
        send_response(1, fill);
        send_response(1, fill);
        settle();
        check(reports_of(RPT_STALE) == stale_before + 4, "case 6: a duplicate accept is stale");
        check_counters();
      end
      clear_side(SIDE_ASK);

      // An LP that rejects twice holds one place on the excluded list. LP 11 fills two tiers,
      // and the first of them, LP 12 and LP 13 reject in turn. The second reject of LP 11 then
      // starts a sweep from a context that lists three LPs, which must reach LP 15. The reject of
      // LP 14 is the fourth exclusion, so the return from LP 15 after it is cancelled.
      begin
        int unsigned order_id = new_order_id();
        int reject_order[5] = '{0, 2, 3, 1, 4};
        send_quote(QUOTE_OP_SET, SIDE_ASK, 11, 0, 2000, 10);
        send_quote(QUOTE_OP_SET, SIDE_ASK, 11, 1, 2001, 10);
        for (int lp = 12; lp < 17; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, lp, 0, 1990 + lp, 10);
        settle();
        send_order(order_id, 0, 3000, 20);
        wait_order_fills(order_id, 2);
        settle();
        foreach (reject_order[i]) begin
          send_response(0, fill_of(order_id, reject_order[i]));
          if (i < 4) wait_order_fills(order_id, i + 3);
          settle();
        end
        check(fill_of(order_id, 5).lp == 15, "exclusions: LP 11 took a second place on the list");
        check(reports_of(RPT_ORDER_END, order_id, 0) == 0, "exclusions: the order ended with a record open");
        send_response(0, fill_of(order_id, 5));
        wait_report(RPT_ORDER_END, order_id);
        settle();
        check(fills_of(order_id) == 6, "exclusions: a return after the fourth exclusion was rematched");
        clear_side(SIDE_ASK);
      end

      // Four rejects: the first starts a sweep, which fill_ready low holds running, the next two
      // join it and the fourth stops it. A record of that sweep that is rejected later returns
      // nothing to the order.
      begin
        int unsigned order_id = new_order_id();
        int count;
        for (int lp = 21; lp < 25; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, lp, 0, 3000 + lp, 10);
        for (int lp = 25; lp < 37; lp++) send_quote(QUOTE_OP_SET, SIDE_ASK, lp, 0, 3100 + lp, 10);
        settle();
        send_order(order_id, 0, 4000, 200);
        wait_order_fills(order_id, 4);
        settle();
        fill_budget = 1;
        send_response(0, fill_of(order_id, 0));
        wait_order_fills(order_id, 5);
        for (int i = 1; i < 4; i++) send_response(0, fill_of(order_id, i));
        wait_inputs_taken();
        wait_cycles(12);
        fill_budget = -1;
        settle();
        count = fills_of(order_id);
        send_response(0, fill_of(order_id, 4));
        for (int i = 5; i < count; i++) send_response(1, fill_of(order_id, i));
        wait_report(RPT_ORDER_END, order_id);
        settle();
        check(fills_of(order_id) == count, "exclusions: the order was filled after its fourth exclusion");
        clear_side(SIDE_ASK);
      end
    endtask

    // Every window place

    task accept_open_records();
      int unsigned ids[$];
      foreach (sb.model.records[pending_id]) ids.push_back(pending_id);
      foreach (ids[i])
        lpr_queue.push_back(make_response(1, ids[i], sb.model.records[ids[i]].generation, sb.model.records[ids[i]].lp));
      settle();
    endtask

    // LP excluded sits at place, and the order's earlier fills from the LPs in front of it (or
    // behind it, near the top) are rejected first, so that the LP takes exclusion slot. The
    // places above are emptied by blocker orders whose records stay open. The return of the
    // excluded LP must find its own entry at that place, and the rematch must pass it over.
    task excluded_at_place(bit side, int place, int slot, int unsigned excluded);
      int unsigned others[2] = '{60, 61};
      int first_other = (place >= slot) ? place - slot : place + 1;
      int blocked = (place >= slot) ? place - slot : place;
      int sweep = (window_depth - blocked < 4) ? window_depth - blocked : 4;
      int unsigned order_id;
      fill_fields_t fills[$];

      for (int i = 0; i < window_depth; i++) begin
        int unsigned lp = 1 + i;
        if (i == place) lp = excluded;
        else if (i >= first_other && i < first_other + slot) lp = others[i - first_other];
        send_quote(QUOTE_OP_SET, side, lp, 0, side ? 5000 + i : 5000 - i, (i < blocked) ? 1 : 10);
      end
      settle();

      for (int taken = 0; taken < blocked; taken += 4) begin
        int unsigned blocker = new_order_id();
        send_order(blocker, !side, side ? 5000 + blocked - 1 : 5000 - blocked + 1, (blocked - taken < 4) ? blocked - taken : 4);
        wait_order_fills(blocker, (blocked - taken < 4) ? blocked - taken : 4);
      end
      settle();

      order_id = new_order_id();
      send_order(order_id, !side, side ? 24'hffffff : 1, 40);
      wait_order_fills(order_id, sweep);
      settle();
      for (int i = 0; i < sweep; i++) fills.push_back(fill_of(order_id, i));
      foreach (fills[i])
        if (fills[i].lp != excluded && (fills[i].lp == others[0] || fills[i].lp == others[1])) begin
          send_response(0, fills[i]);
          settle();
        end
      foreach (fills[i])
        if (fills[i].lp == excluded) begin
          send_response(0, fills[i]);
          settle();
        end
      accept_open_records();
      clear_side(side);
    endtask

    // One live entry holds so many records that its open count passes 8 or 16. The first
    // record is rejected while the count is high and its lot taken again. After the later
    // answers, the entry must still be the live one, so the LP's next set replaces it together
    // with the lots that came back to it.
    task open_count_case(bit side, int records);
      int unsigned first = next_order_id + 1;
      int unsigned again;
      int unsigned probe;
      send_quote(QUOTE_OP_SET, side, 50, 0, 6000, records);
      settle();
      for (int i = 0; i < records; i++) send_order(new_order_id(), !side, 6000, 1);
      settle();
      send_response(0, fill_of(first, 0));
      settle();
      again = new_order_id();
      send_order(again, !side, 6000, 1);
      wait_order_fills(again, 1);
      settle();
      for (int i = 1; i < records - 2; i++) send_response(1, fill_of(first + i, 0));
      settle();
      for (int i = records - 2; i < records; i++) send_response(0, fill_of(first + i, 0));
      settle();
      send_quote(QUOTE_OP_SET, side, 50, 0, side ? 6001 : 5999, 5);
      settle();
      probe = new_order_id();
      send_order(probe, !side, side ? 7000 : 5000, 10);
      wait_order_fills(probe, 1);
      settle();
      check(fill_of(probe, 0).qty == 5, "open count: lots returned to the replaced live entry are still in the window");
      accept_open_records();
      clear_side(side);
    endtask

    // Records of eight LPs time out in one tick while the other eight LPs' accepts arrive
    task timeouts_among_responses(int delay);
      int unsigned lps[$];
      int unsigned holds[$];
      fill_fields_t fills[$];
      longint deadlines[$];
      for (int i = 0; i < 16; i++) begin
        lps.push_back(20 + i);
        holds.push_back((i < 8) ? 2 : 60);
      end
      prepare_records(lps, holds);
      jump_venue(current_tick() + 5);
      make_records(lps, holds, fills, deadlines);
      settle();
      set_venue_tick(deadlines[0]);
      wait_cycles(delay);
      for (int i = 8; i < 16; i++) send_response(1, fills[i]);
      wait_cycles(100);
      set_venue_tick(deadlines[0] + 1);
      wait_cycles(100);
      settle(1);
      for (int i = 0; i < 8; i++) check(!record_open(fills[i]), "a timeout was lost among responses for other records");
      accept_open_records();
      pull_lps(lps);
      clear_side(SIDE_ASK);
    endtask

    task test_places();
      watchdog_cycles = cycle + 400000;
      for (int side = 0; side < 2; side++)
        for (int place = 0; place < window_depth; place++)
          for (int slot = 0; slot < EXCLUDE_SLOTS - 1; slot++) begin
            excluded_at_place(side, place, slot, 63);
            excluded_at_place(side, place, slot, 0);
          end
      for (int side = 0; side < 2; side++) begin
        open_count_case(side, 9);
        open_count_case(side, 12);
        open_count_case(side, 20);
      end
      for (int delay = 0; delay < 24; delay += 4) timeouts_among_responses(delay);
      check_counters();
    endtask

    // Window limits, on each side in turn

    task test_window();
      for (int side = 0; side < 2; side++) begin
        bit s = side;
        int unsigned base = s ? 1000 : 9000;
        int step = s ? 2 : -2;
        int unsigned worst = base + (window_depth - 1) * step;
        int unsigned order_id;

        // full side: below the window, a tie with the tail, and a better quote that evicts
        build_side(s, window_depth, 0, 0, base, step, 10);
        settle();
        send_quote(QUOTE_OP_SET, s, 40, 0, worst + step, 10);
        settle();
        send_quote(QUOTE_OP_SET, s, 41, 0, worst, 10);
        settle();
        send_quote(QUOTE_OP_SET, s, 42, 0, base + step / 2, 10);
        settle();
        // replacing a live entry of a full side needs no room, and a pull makes room for one
        send_quote(QUOTE_OP_SET, s, 5, 0, base, 20);
        settle();
        send_quote(QUOTE_OP_PULL, s, 6, 0, 0, 0);
        send_quote(QUOTE_OP_SET, s, 43, 1, worst + 5 * step, 7);
        settle();
        clear_side(s);

        // equal prices fill in arrival order, and the limit ends the sweep
        send_quote(QUOTE_OP_SET, s, 50, 2, base, 3);
        send_quote(QUOTE_OP_SET, s, 51, 2, base, 3);
        send_quote(QUOTE_OP_SET, s, 52, 2, base, 3);
        send_quote(QUOTE_OP_SET, s, 53, 2, base + step, 3);
        settle();
        order_id = new_order_id();
        send_order(order_id, !s, base, 12);
        wait_order_fills(order_id, 3);
        settle();
        close_order(order_id);
        check(reports_of(RPT_ORDER_END, order_id, 0) == 1, "the limit should have left 3 lots unfilled");
        clear_side(s);

        // a return into a full side after its LP moved evicts the tail
        build_side(s, window_depth, 0, 0, base, step, 10);
        settle();
        order_id = new_order_id();
        send_order(order_id, !s, base, 10);
        wait_order_fills(order_id, 1);
        settle();
        send_quote(QUOTE_OP_SET, s, 0, 0, worst + step, 10);
        settle();
        respond_all(order_id, 0);
        wait_report(RPT_ORDER_END, order_id);
        settle();
        clear_side(s);

        // a return that ranks below a full side is dropped, and the rematch fills elsewhere
        build_side(s, window_depth, 0, 0, base, step, 10);
        settle();
        order_id = new_order_id();
        send_order(order_id, !s, base, 10);
        wait_order_fills(order_id, 1);
        settle();
        send_quote(QUOTE_OP_SET, s, 0, 0, worst, 10);
        for (int lp = 32; lp < 64; lp++) send_quote(QUOTE_OP_SET, s, lp, 1, base - (lp - 31) * step, 1);
        settle();
        respond_all(order_id, 0);
        wait_order_fills(order_id, 5);
        settle();
        for (int i = 1; i < 5; i++) send_response(1, fill_of(order_id, i));
        wait_report(RPT_ORDER_END, order_id);
        settle();
        clear_side(s);
      end
      check(reports_of(RPT_QUOTE_REJECT) >= 4 && reports_of(RPT_EVICT) >= 4 && reports_of(RPT_RETURN_DROPPED) >= 2,
            "window limits: each kind of window report should have been made");

      // The report port held off while 80 quotes rank below a full side. The report queue fills
      // and the quote port must stop taking updates, and then every report arrives in order.
      begin
        int rejects_before = reports_of(RPT_QUOTE_REJECT);
        build_side(SIDE_ASK, window_depth, 0, 0, 1000, 2, 10);
        settle();
        rpt_ready_percent = 0;
        for (int i = 0; i < 80; i++) send_quote(QUOTE_OP_SET, SIDE_ASK, 40 + i / 4, i % 4, 5000 + i, 5);
        wait_cycles(400);
        check(quote_queue.size() > 0, "the quote port took 80 updates that make reports with rpt_ready low");
        rpt_ready_percent = 100;
        settle();
        check(reports_of(RPT_QUOTE_REJECT) == rejects_before + 80, "a stalled report was lost");
        clear_side(SIDE_ASK);
      end

      // invalid updates and orders
      send_quote(2, SIDE_ASK, 1, 0, 1000, 10);
      send_quote(3, SIDE_BID, 2, 1, 1000, 10);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 3, 2, 1000, 0);
      send_quote(QUOTE_OP_PULL, SIDE_ASK, 3, 2, 1000, 0);
      send_order(new_order_id(), 0, 1000, 0);
      begin
        logic [127:0] order = make_order(new_order_id(), 0, 1000, 5);
        order[127] = 1'b1;
        taker_queue.push_back(order);
      end
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == 3 && reports_of(RPT_ORDER_ERROR) == 2, "invalid inputs must be reported");
      check_counters();
    endtask

    // Pending ids and taker contexts run out

    task test_exhaust();
      int unsigned orders[$];
      int unsigned last_order;
      fill_fields_t freed;
      longint start_tick;
      int stale_before;

      start_tick = current_tick() + 2;
      set_venue_tick(start_tick);
      wait_cycles(250);

      // 256 open records, four one-lot fills per order
      for (int group = 0; group < 64; group++) begin
        int unsigned order_id = new_order_id();
        for (int i = 0; i < 4; i++) begin
          int combination = group * 4 + i;
          send_quote(QUOTE_OP_SET, SIDE_ASK, combination % NUM_LPS, combination / NUM_LPS, 100000 - combination, 1);
        end
        settle();
        send_order(order_id, 0, 200000, 4);
        wait_order_fills(order_id, 4);
        orders.push_back(order_id);
      end
      settle();
      check(sb.model.records.size() == NUM_PENDING, "all 256 pending ids should be open");

      // no fill while every id is open
      apb_checked(1, 12'h100, 40);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 0, 0, 50000, 1);
      last_order = new_order_id();
      send_order(last_order, 0, 200000, 1);
      wait_cycles(300);
      check(fills_of(last_order) == 0, "a fill went out with every pending id open");

      // one accept frees exactly one id, which the waiting order must take
      freed = fill_of(orders[10], 2);
      send_response(1, freed);
      wait_order_fills(last_order, 1);
      check(fill_of(last_order, 0).pending_id == freed.pending_id, "the waiting fill must take the freed id");
      settle();

      // second review case 1: the reused id keeps its new deadline, not its old wheel slot
      foreach (orders[i]) respond_all(orders[i], 1);
      settle(0, 40, 8000);
      set_venue_tick(start_tick + 17);
      wait_cycles(300);
      set_venue_tick(start_tick + 30);
      wait_cycles(300);
      check(reports_of(RPT_ORDER_END, last_order, 0) == 0, "case 1: the reused id timed out on its old deadline");
      set_venue_tick(start_tick + 41);
      wait_report(RPT_ORDER_END, last_order, 600);
      settle(1);
      clear_side(SIDE_ASK);
      apb_checked(1, 12'h100, 16);

      // 128 taker contexts in use: the port takes two more orders and holds them, then
      // taker_ready stays low until an order ends
      orders.delete();
      send_quote(QUOTE_OP_SET, SIDE_BID, 30, 0, 1000, 1000);
      settle();
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        int unsigned order_id = new_order_id();
        send_order(order_id, 1, 1, 1);
        orders.push_back(order_id);
      end
      wait_inputs_taken(4000);
      settle(0, 40, 6000);
      check(sb.model.orders.size() == NUM_CONTEXTS, "all contexts should be in use");
      begin
        int unsigned held[$];
        taker_room = 2;
        for (int i = 0; i < 3; i++) begin
          held.push_back(new_order_id());
          send_order(held[i], 1, 1, 1);
        end
        wait_cycles(300);
        check(taker_queue.size() == 1, $sformatf("the port should hold two orders while no context is free, %0d of 3 were taken",
                                                 3 - taker_queue.size()));
        foreach (held[i]) check(fills_of(held[i]) == 0, "an order without a context was filled");
        check(vif.taker_ready === 1'b0, "taker_ready must be low while two orders wait");
        taker_room = -1;

        // each accept ends one order and frees one context
        for (int i = 0; i < 3; i++) begin
          send_response(1, fill_of(orders[i], 0));
          wait_inputs_taken(1000);
        end
        foreach (held[i]) begin
          wait_order_fills(held[i], 1, 1000);
          orders.push_back(held[i]);
        end
      end
      for (int i = 3; i < orders.size(); i++) respond_all(orders[i], i % 3 != 0);
      settle(0, 40, 8000);

      // stale and duplicate responses
      stale_before = reports_of(RPT_STALE);
      lpr_queue.push_back(make_response(1, 200, 0, 1));
      send_response(1, fill_of(orders[0], 0));
      send_response(0, fill_of(orders[3], 0));
      settle();
      check(reports_of(RPT_STALE) == stale_before + 3, "responses to closed records must be stale");
      for (int i = 0; i < orders.size(); i++) if (sb.model.orders.exists(orders[i])) respond_all(orders[i], 1);
      settle();
      check_counters();
      clear_side(SIDE_BID);
    endtask

    // Light mixed traffic for the reset runs, starting from an empty window

    task start_traffic();
      auto_respond = 1;
      venue_realtime = 1;
      venue_base = 5000;
      fill_both_sides();
      generating = 1;
    endtask

    task stop_traffic();
      drain_traffic();
      auto_respond = 0;
    endtask

    // Holds one quote and one order on the ports through a core reset, so both are taken in
    // the first cycle that the readies rise; the buy order finds no asks and ends.
    task core_reset_in_traffic(int cycles, real offset);
      int unsigned order_id;
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      wait_cycles(300);
      generating = 0;
      wait_inputs_taken();
      order_id = new_order_id();
      fork
        pulse_core_reset(cycles, offset);
        begin
          wait_cycles(3);
          check(vif.rst_n === 1'b0, "rst_n should be asserted");
          send_quote(QUOTE_OP_SET, SIDE_BID, 1, 0, 5000, 10);
          send_order(order_id, 0, 24'hffffff, 10);
        end
      join
      // an APB access at once after release finds the core initialising
      apb_access(0, 12'h004, 0, rdata, slverr, aborted);
      check(!aborted && slverr && rdata == 0, "an APB access while the core initialises must fail with 0");
      wait_core_ready();
      wait_inputs_taken(50);
      check(order_taken_at.exists(order_id), "the held order was not taken");
      check(order_taken_at[order_id] == taker_ready_cycle,
            "the held order must be taken in the first cycle that taker_ready is high");
      wait_report(RPT_ORDER_END, order_id);
      settle();
      fill_both_sides();
      generating = 1;
    endtask

    task test_reset_traffic();
      logic [31:0] rdata;
      bit slverr;
      bit aborted;

      // random start: inputs toggle with no reset, then both resets at their minimum together
      rst_n_value = 1'b1;
      presetn_value = 1'b1;
      apply();
      garbage_inputs = 1;
      repeat (40) begin
        @(posedge vif.clk);
        #0.1;
        apb_psel_value = $urandom;
        apb_penable_value = $urandom;
        apb_pwrite_value = $urandom;
        apb_paddr_value = $urandom;
        apb_pwdata_value = $urandom;
        apply();
      end
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      apply();
      fork
        pulse_core_reset(8, 0.5);
        pulse_apb_reset(4, 1.5);
      join
      garbage_inputs = 0;
      wait_core_ready();
      apb_checked(0, 12'h000);
      apb_checked(0, 12'h100 + 4 * 17);

      start_traffic();
      apb_checked(1, 12'h100 + 4 * 3, 500);

      // outputs taken at random
      fill_ready_percent = 70;
      rpt_ready_percent = 70;
      wait_cycles(1500);
      rpt_ready_percent = 100;
      fill_ready_percent = 100;

      // rst_n alone, at several offsets in a cycle, at its minimum length and longer
      core_reset_in_traffic(8, 0.05);
      core_reset_in_traffic(8, 0.35);
      core_reset_in_traffic(8, 0.65);
      core_reset_in_traffic(8, 0.95);
      core_reset_in_traffic(30, 0.5);
      apb_checked(0, 12'h100 + 4 * 3);

      // presetn alone: the core keeps working, and an access right after release completes
      apb_checked(1, 12'h100 + 4 * 3, 600);
      wait_cycles(200);
      fork
        pulse_apb_reset(4, 3.0);
        begin
          apb_access(1, 12'h100 + 4 * 4, 700, rdata, slverr, aborted);
        end
      join
      apb_checked(0, 12'h100 + 4 * 3);
      apb_read(12'h100 + 4 * 4, rdata, slverr);
      check(!slverr && (rdata == 16 || rdata == 700), "an access cut by presetn may only have completed or vanished");
      sb.model.hold[4] = rdata;
      wait_cycles(300);
      apb_checked(0, 12'h100 + 4 * 4);

      // both together at their minimum, presetn longer
      wait_cycles(200);
      generating = 0;
      wait_inputs_taken();
      fork
        pulse_core_reset(8, 0.7);
        pulse_apb_reset(6, 0.5);
      join
      wait_core_ready();
      apb_checked(0, 12'h100 + 4 * 3);
      fill_both_sides();
      generating = 1;
      wait_cycles(400);
      stop_traffic();
      check_counters();
    endtask

    // rst_n or presetn asserted in each cycle of an APB write crossing

    task test_reset_apb();
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      logic [31:0] previous_value;
      int release_delays[8] = '{0, 1, 5, 20, 45, 100, 120, 56};
      realtime reset_at;
      realtime done_at;

      apb_checked(1, 12'h000, 9);
      apb_checked(1, 12'h100, 77);

      // rst_n: the write ends with an error, or the core had performed it and the reset clears it.
      // A write that the core performed had met a clk edge before rst_n fell, and its
      // acknowledgement comes back within four pclk cycles (two synchronizer stages, the ready
      // register and the master's sampling edge), so an error-free end outside these is a fault.
      for (int offset = 0; offset < 48; offset++) begin
        fork
          begin
            apb_access(1, 12'h100 + 4 * 5, 200 + offset, rdata, slverr, aborted);
            done_at = $realtime;
          end
          begin
            @(posedge vif.pclk);
            repeat (offset) @(posedge vif.clk);
            #(period_ns * 0.4);
            rst_n_value = 1'b0;
            apply();
            reset_at = $realtime;
            repeat (8) @(posedge vif.clk);
            #(period_ns * 0.2);
            rst_n_value = 1'b1;
            apply();
          end
        join
        check(!aborted, "APB access aborted without presetn");
        if (!slverr) begin
          check(reset_at - apb_setup_time >= period_ns,
                $sformatf("an APB write set up %0.1f ns before rst_n fell ended without an error", reset_at - apb_setup_time));
          check(done_at - reset_at <= 40.0 + period_ns,
                $sformatf("an APB write in progress when rst_n fell (offset %0d) ended without an error %0.1f ns later",
                          offset, done_at - reset_at));
        end
        wait_core_ready();
        apb_checked(0, 12'h100 + 4 * 5);
        apb_checked(0, 12'h000);
        apb_checked(0, 12'h100);
        wait_cycles(100);
        apb_checked(0, 12'h100 + 4 * 5);
      end

      // presetn: the write completes or vanishes, never lands later, and nothing else changes
      apb_checked(1, 12'h000, 9);
      apb_checked(1, 12'h100, 77);
      for (int offset = 0; offset < 10; offset++) begin
        apb_read(12'h100 + 4 * 6, previous_value, slverr);
        fork
          apb_access(1, 12'h100 + 4 * 6, 300 + offset, rdata, slverr, aborted);
          begin
            @(posedge vif.pclk);
            repeat (offset) @(posedge vif.pclk);
            #(3.0);
            presetn_value = 1'b0;
            apply();
            repeat (4) @(posedge vif.pclk);
            #1.0;
            presetn_value = 1'b1;
            apply();
          end
        join
        if (!aborted) check(!slverr, "a write that completed before presetn must not fail");
        apb_read(12'h100 + 4 * 6, rdata, slverr);
        check(!slverr && (rdata == previous_value || rdata == 300 + offset),
              $sformatf("HOLD[6] reads %0d after a write cut by presetn", rdata));
        sb.model.hold[6] = rdata;
        wait_cycles(300);
        apb_checked(0, 12'h100 + 4 * 6);
        apb_checked(0, 12'h000);
        apb_checked(0, 12'h100);
      end

      // rst_n alone, then a write started a chosen number of cycles after the release: from 100
      // cycles on it completes, and before that its outcome and effect agree
      foreach (release_delays[i]) begin
        longint started;
        pulse_core_reset(8, 0.5);
        wait_cycles(release_delays[i]);
        apb_access(1, 12'h100 + 4 * 7, 500 + i, rdata, slverr, aborted);
        started = apb_setup_cycle - release_cycle;
        check(!aborted, "APB access aborted without presetn");
        if (started < 0)
          check(slverr, $sformatf("a write started %0d cycles before rst_n was released ended without an error at cycle %0d, readies up at cycle %0d",
                                  -started, cycle - release_cycle, ready_cycle - release_cycle));
        if (started >= 100)
          check(!slverr, $sformatf("a write started %0d cycles after rst_n was released ended with an error", started));
        if (!slverr) sb.model.hold[7] = 500 + i;
        wait_core_ready();
        apb_checked(0, 12'h100 + 4 * 7);
        apb_checked(0, 12'h004);
      end

      // a write set up while rst_n is low never takes effect
      fork
        pulse_core_reset(60, 0.5);
        begin
          wait_cycles(10);
          apb_access(1, 12'h100 + 4 * 7, 900, rdata, slverr, aborted);
          check(!aborted, "APB access aborted without presetn");
          check(slverr, "a write set up while rst_n was low ended without an error");
        end
      join
      wait_core_ready();
      apb_checked(0, 12'h100 + 4 * 7);

      // both resets overlapping, presetn released last, while the core still initialises
      fork
        pulse_apb_reset(4, 1.0);
        begin
          wait_cycles(20);
          pulse_core_reset(12, 0.5);
        end
      join
      // Either outcome is allowed this early, but an error reads 0 and a completed read reads ready.
      apb_access(0, 12'h004, 0, rdata, slverr, aborted);
      check(apb_setup_cycle - release_cycle < 100, "the access after both resets should start within 100 cycles of the release");
      check(slverr ? rdata == 0 : rdata == 1, $sformatf("a STATUS read started %0d cycles after rst_n was released, with presetn released later, ended with pslverr %0d and data %0d at cycle %0d, readies up at cycle %0d",
                                            apb_setup_cycle - release_cycle, slverr, rdata, cycle - release_cycle,
                                            ready_cycle < 0 ? -1 : ready_cycle - release_cycle));
      wait_core_ready();
      apb_checked(0, 12'h004);
      apb_checked(0, 12'h000);
      apb_checked(0, 12'h100);
    endtask

    // Registers

    task test_apb();
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      logic [11:0] unmapped[15] = '{12'h008, 12'h00c, 12'h024, 12'h0fc, 12'h200, 12'h7fc, 12'hffc,
                                    12'h001, 12'h002, 12'h007, 12'h011, 12'h01e, 12'h101, 12'h106, 12'h1ff};
      longint start_tick;
      int unsigned first_order;
      int unsigned second_order;

      // reset values
      apb_checked(0, 12'h000);
      apb_checked(0, 12'h004);
      check_counters();
      for (int lp = 0; lp < NUM_LPS; lp++) apb_checked(0, 12'h100 + 4 * lp);

      // every hold window, written and read back
      for (int lp = 0; lp < NUM_LPS; lp++) apb_checked(1, 12'h100 + 4 * lp, (lp * 61 + 7) % (MAX_HOLD + 1));
      for (int lp = 0; lp < NUM_LPS; lp++) apb_checked(0, 12'h100 + 4 * lp);
      apb_checked(1, 12'h100 + 4 * 9, MAX_HOLD);
      apb_checked(1, 12'h100 + 4 * 9, MAX_HOLD + 1);
      apb_checked(1, 12'h100 + 4 * 9, 4095);
      apb_checked(1, 12'h100 + 4 * 9, 0);
      apb_checked(0, 12'h100 + 4 * 9);

      // a set bit above a field is out of range, even with a legal field value
      apb_checked(1, 12'h100 + 4 * 9, 32'h0000_1010);
      apb_checked(1, 12'h100 + 4 * 9, 32'h0001_0005);
      apb_checked(1, 12'h100 + 4 * 9, 32'h8000_0007);
      apb_checked(0, 12'h100 + 4 * 9);
      apb_checked(1, 12'h000, 32'h0000_0028);
      apb_checked(1, 12'h000, 32'h0000_0108);
      apb_checked(1, 12'h000, 32'h8000_0008);
      apb_checked(0, 12'h000);

      // tick shift range
      apb_checked(1, 12'h000, 4);
      apb_checked(0, 12'h000);
      apb_checked(1, 12'h000, 16);
      apb_checked(1, 12'h000, 3);
      apb_checked(1, 12'h000, 17);
      apb_checked(1, 12'h000, 0);
      apb_checked(1, 12'h000, 31);
      apb_checked(0, 12'h000);
      apb_checked(1, 12'h000, 8);

      // read-only and unmapped addresses
      apb_checked(1, 12'h004, 0);
      for (logic [11:0] address = 12'h010; address <= 12'h020; address += 4) apb_checked(1, address, 5);
      foreach (unmapped[i]) begin
        apb_checked(0, unmapped[i]);
        apb_checked(1, unmapped[i], 32'hffff_ffff);
        apb_checked(1, unmapped[i], 9);
      end
      apb_checked(0, 12'h000);
      for (int lp = 0; lp < 8; lp++) apb_checked(0, 12'h100 + 4 * lp);

      // counters follow the traffic
      for (int lp = 0; lp < NUM_LPS; lp++) apb_checked(1, 12'h100 + 4 * lp, 16);
      start_tick = current_tick() + 4;
      set_venue_tick(start_tick);
      wait_cycles(250);
      build_side(SIDE_ASK, window_depth, 0, 0, 2000, 1, 5);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 40, 0, 3000, 5);
      send_quote(2, SIDE_ASK, 40, 0, 3000, 5);
      send_order(new_order_id(), 0, 2000, 0);
      settle();
      first_order = new_order_id();
      send_order(first_order, 0, 2001, 10);
      wait_order_fills(first_order, 2);
      settle();
      send_response(1, fill_of(first_order, 0));
      send_response(1, fill_of(first_order, 0));
      settle();
      check_counters();

      // a hold set over APB applies to later fills only: LP 1 keeps 16, LP 2 gets 2
      apb_checked(1, 12'h100 + 4 * 1, 3);
      apb_checked(1, 12'h100 + 4 * 2, 2);
      set_venue_tick(start_tick + 4);
      wait_cycles(300);
      check(reports_of(RPT_ORDER_END, first_order, 0) == 0, "an open record took the hold written after its fill");
      second_order = new_order_id();
      send_order(second_order, 0, 2002, 5);
      wait_order_fills(second_order, 1);
      settle();
      check(fill_of(second_order, 0).lp == 2, "expected the fill from LP 2");
      set_venue_tick(start_tick + 4 + 2);
      wait_cycles(300);
      check(reports_of(RPT_ORDER_END, second_order, 0) == 0, "a record timed out previous_value its deadline");
      set_venue_tick(start_tick + 4 + 3);
      wait_report(RPT_ORDER_END, second_order, 400);
      set_venue_tick(start_tick + 18);
      wait_report(RPT_ORDER_END, first_order, 400);
      settle(1);
      check(sb.model.timeout_count == 2, "both records should have timed out");
      check_counters();
      clear_side(SIDE_ASK);

      // accesses while the core is in reset fail and read 0
      fork
        pulse_core_reset(40, 0.5);
        begin
          wait_cycles(5);
          apb_access(1, 12'h100, 99, rdata, slverr, aborted);
          check(slverr, "a write while rst_n is asserted must fail");
          apb_access(0, 12'h000, 0, rdata, slverr, aborted);
          check(slverr && rdata == 0, "a read while rst_n is asserted must fail and read 0");
        end
      join
      wait_core_ready();
      apb_checked(0, 12'h100);
      apb_checked(0, 12'h000);
      check_counters();
    endtask

    // Price guard: a quote set with price 0 and a taker order with limit 0 are errors

    // Two asks and two bids of 10 lots
    task guard_book();
      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 1000, 10);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 1001, 10);
      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 900, 10);
      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 899, 10);
      settle();
    endtask

    function bit fill_is(int unsigned order_id, int index, int unsigned lp, int unsigned price, int unsigned qty);
      fill_fields_t fill;
      if (fills_of(order_id) <= index) return 0;
      fill = fill_of(order_id, index);
      return fill.lp == lp && fill.price == price && fill.qty == qty;
    endfunction

    // A buy and a sell of 20 lots take the whole book at its own prices and leave it empty
    task probe_guard_book(string label);
      int unsigned buy = new_order_id();
      int unsigned sell = new_order_id();
      send_order(buy, 0, 1001, 20);
      send_order(sell, 1, 899, 20);
      wait_order_fills(buy, 2);
      wait_order_fills(sell, 2);
      settle();
      check(fills_of(buy) == 2 && fill_is(buy, 0, 1, 1000, 10) && fill_is(buy, 1, 2, 1001, 10),
            $sformatf("%s: the buy did not find the asks of LP 1 at 1000 and LP 2 at 1001", label));
      check(fills_of(sell) == 2 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10),
            $sformatf("%s: the sell did not find the bids of LP 4 at 900 and LP 5 at 899", label));
      close_order(buy);
      close_order(sell);
    endtask

    function report_fields_t nth_report(report_kind_t kind, int n);
      int seen = 0;
      foreach (reports_seen[i])
        if (reports_seen[i].kind == kind) begin
          if (seen == n) return reports_seen[i];
          seen++;
        end
      fail($sformatf("no %s report number %0d", kind_name(kind), n));
      return reports_seen[0];
    endfunction

    // QUOTE_ERROR number n carries the update as received
    function void check_quote_error(int n, bit side, int unsigned lp, int unsigned tier, int unsigned qty);
      report_fields_t seen = nth_report(RPT_QUOTE_ERROR, n);
      check(seen.side == side && seen.lp == lp && seen.tier == tier && seen.price == 0 && seen.qty == qty &&
            seen.pending_id == 0 && seen.order_id == 0 && seen.last == 0,
            $sformatf("price guard: QUOTE_ERROR %0d is %s, expected side %0d lp %0d tier %0d price 0 qty %0d", n,
                      report_text(seen), side, lp, tier, qty));
    endfunction

    // One ORDER_ERROR with last set, and nothing else for the order
    function void check_order_error(int unsigned order_id);
      check(reports_of(RPT_ORDER_ERROR, order_id, 0) == 1,
            $sformatf("price guard: order %0d with limit 0 has no ORDER_ERROR", order_id));
      foreach (reports_seen[i])
        if (reports_seen[i].order_id == order_id)
          check(reports_seen[i].kind == RPT_ORDER_ERROR && reports_seen[i].last && reports_seen[i].price == 0 &&
                reports_seen[i].qty == 0 && reports_seen[i].pending_id == 0 && reports_seen[i].lp == 0 &&
                reports_seen[i].tier == 0 && reports_seen[i].side == 0,
                $sformatf("price guard: order %0d with limit 0 has the report %s", order_id, report_text(reports_seen[i])));
      check(fills_of(order_id) == 0, $sformatf("price guard: order %0d with limit 0 was filled", order_id));
    endfunction

    function bit taken_back_to_back(int unsigned first, int unsigned second);
      if (!order_taken_at.exists(first) || !order_taken_at.exists(second)) return 0;
      return order_taken_at[second] == order_taken_at[first] + 1;
    endfunction

    // Inputs offered while rst_n is low, so the first of each port is taken in the first cycle
    // that its ready is high
    task guard_after_reset(logic [127:0] quotes[$], logic [127:0] orders[$], real offset);
      int unsigned first_order;
      settle();
      fork
        pulse_core_reset(8, offset);
        begin
          wait_cycles(3);
          check(vif.rst_n === 1'b0, "rst_n should be asserted");
          foreach (quotes[i]) quote_queue.push_back(quotes[i]);
          foreach (orders[i]) taker_queue.push_back(orders[i]);
        end
      join
      wait_core_ready();
      wait_inputs_taken(50);
      if (quotes.size() > 0)
        check(first_quote_cycle == quote_ready_cycle,
              "price guard: the first quote update after reset was not taken in the first cycle of quote_ready");
      if (orders.size() > 0) begin
        first_order = orders[0][31:0];
        check(order_taken_at.exists(first_order) && order_taken_at[first_order] == taker_ready_cycle,
              "price guard: the first order after reset was not taken in the first cycle of taker_ready");
      end
      settle();
    endtask

    task test_price_guard();
      int quote_errors;
      int order_errors;
      int unsigned buy;
      int unsigned sell;
      int unsigned first;
      int unsigned orders[$];
      int unsigned limit_zero[$];
      int unsigned held[$];
      int unsigned waiting_zero;
      int unsigned last_valid;
      logic [127:0] quotes[$];
      logic [127:0] takers[$];

      // a set with price 0 is dropped, whether it would replace a live entry or add one
      guard_book();
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 0, 7);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 3, 2, 0, 8);
      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 0, 7);
      send_quote(QUOTE_OP_SET, SIDE_BID, 6, 1, 0, 8);
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 4, "price guard: each set with price 0 must give QUOTE_ERROR");
      check_quote_error(quote_errors, SIDE_ASK, 1, 0, 7);
      check_quote_error(quote_errors + 1, SIDE_ASK, 3, 2, 8);
      check_quote_error(quote_errors + 2, SIDE_BID, 4, 0, 7);
      check_quote_error(quote_errors + 3, SIDE_BID, 6, 1, 8);
      check_counters();
      probe_guard_book("set with price 0");

      // into a full side, where it would otherwise evict the tail or be rejected
      for (int side = 0; side < 2; side++) begin
        int evicts = reports_of(RPT_EVICT);
        int rejects = reports_of(RPT_QUOTE_REJECT);
        quote_errors = reports_of(RPT_QUOTE_ERROR);
        build_side(side, window_depth, 0, 0, side ? 3000 : 2000, side ? 1 : -1, 10);
        settle();
        send_quote(QUOTE_OP_SET, side, 50, 0, 0, 10);
        settle();
        check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 1 && reports_of(RPT_EVICT) == evicts &&
              reports_of(RPT_QUOTE_REJECT) == rejects,
              "price guard: a set with price 0 into a full side must give QUOTE_ERROR alone");
        check_quote_error(quote_errors, side, 50, 0, 10);
        clear_side(side);
      end

      // a pull with price 0 still pulls, with quantity 0 or not
      guard_book();
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      send_quote(QUOTE_OP_PULL, SIDE_ASK, 1, 0, 0, 0);
      send_quote(QUOTE_OP_PULL, SIDE_BID, 4, 0, 0, 5);
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a pull with price 0 gave QUOTE_ERROR");
      buy = new_order_id();
      sell = new_order_id();
      send_order(buy, 0, 1001, 20);
      send_order(sell, 1, 899, 20);
      wait_order_fills(buy, 1);
      wait_order_fills(sell, 1);
      settle();
      check(fills_of(buy) == 1 && fill_is(buy, 0, 2, 1001, 10), "price guard: the ask of LP 1 was not pulled");
      check(fills_of(sell) == 1 && fill_is(sell, 0, 5, 899, 10), "price guard: the bid of LP 4 was not pulled");
      close_order(buy);
      close_order(sell);

      // a set with price 1 is taken: it replaces LP 1's ask and ranks first, and adds a last bid
      guard_book();
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 1, 6);
      send_quote(QUOTE_OP_SET, SIDE_BID, 7, 3, 1, 6);
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a set with price 1 gave QUOTE_ERROR");
      buy = new_order_id();
      sell = new_order_id();
      send_order(buy, 0, 1, 10);
      send_order(sell, 1, 1, 30);
      wait_order_fills(buy, 1);
      wait_order_fills(sell, 3);
      settle();
      check(fills_of(buy) == 1 && fill_is(buy, 0, 1, 1, 6), "price guard: the ask at price 1 was not filled");
      check(fills_of(sell) == 3 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10) && fill_is(sell, 2, 7, 1, 6),
            "price guard: the bids did not fill down to the one at price 1");
      close_order(buy);
      close_order(sell);
      clear_side(SIDE_ASK);

      // one ask at each single-bit price, so that every bit of the price check is seen alone
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      for (int position = 0; position < PRICE_W; position++)
        send_quote(QUOTE_OP_SET, SIDE_ASK, 8 + position, 1, 1 << position, 1);
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a set with a single-bit price gave QUOTE_ERROR");
      for (int group = 0; group < PRICE_W / 4; group++) begin
        buy = new_order_id();
        send_order(buy, 0, 24'hffffff, 4);
        wait_order_fills(buy, 4);
        settle();
        for (int i = 0; i < 4; i++)
          check(fill_is(buy, i, 8 + 4 * group + i, 1 << (4 * group + i), 1),
                $sformatf("price guard: the ask at price %0d was not filled in its place", 1 << (4 * group + i)));
        close_order(buy);
      end
      clear_side(SIDE_ASK);

      // orders with limit 0 end with ORDER_ERROR, and the book is as it was
      guard_book();
      order_errors = reports_of(RPT_ORDER_ERROR);
      buy = new_order_id();
      sell = new_order_id();
      send_order(buy, 0, 0, 10);
      send_order(sell, 1, 0, 10);
      settle();
      check(reports_of(RPT_ORDER_ERROR) == order_errors + 2, "price guard: each order with limit 0 must give ORDER_ERROR");
      check_order_error(buy);
      check_order_error(sell);
      check(vif.taker_ready === 1'b1, "price guard: taker_ready is low after orders with limit 0");
      check_counters();
      probe_guard_book("orders with limit 0");

      // limit 1: a buy finds no ask, a sell takes every bid
      guard_book();
      buy = new_order_id();
      sell = new_order_id();
      send_order(buy, 0, 1, 5);
      send_order(sell, 1, 1, 20);
      wait_report(RPT_ORDER_END, buy);
      wait_order_fills(sell, 2);
      settle();
      check(fills_of(buy) == 0 && reports_of(RPT_ORDER_ERROR, buy, 0) == 0,
            "price guard: a buy with limit 1 must end unfilled without an error");
      check(fills_of(sell) == 2 && fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 899, 10),
            "price guard: a sell with limit 1 must take every bid");
      close_order(sell);
      clear_side(SIDE_ASK);

      // every single-bit limit is matched, on both sides
      send_quote(QUOTE_OP_SET, SIDE_ASK, 40, 0, 1, 100);
      send_quote(QUOTE_OP_SET, SIDE_BID, 41, 0, 24'hffffff, 100);
      settle();
      first = next_order_id + 1;
      for (int position = 0; position < PRICE_W; position++) begin
        send_order(new_order_id(), 0, 1 << position, 1);
        send_order(new_order_id(), 1, 1 << position, 1);
      end
      settle();
      for (int i = 0; i < 2 * PRICE_W; i++) begin
        check(fills_of(first + i) == 1 && reports_of(RPT_ORDER_ERROR, first + i, 0) == 0,
              $sformatf("price guard: the %s with limit %0d was not matched", (i % 2) ? "sell" : "buy", 1 << (i / 2)));
        respond_all(first + i, 1);
      end
      settle();
      clear_side(SIDE_ASK);
      clear_side(SIDE_BID);

      // a limit-0 order taken in the cycle before or after a valid one, on each side
      guard_book();
      first = next_order_id + 1;
      send_order(new_order_id(), 0, 1001, 10);
      send_order(new_order_id(), 1, 0, 10);
      wait_inputs_taken();
      wait_cycles(4);
      send_order(new_order_id(), 0, 0, 10);
      send_order(new_order_id(), 1, 899, 10);
      wait_inputs_taken();
      wait_cycles(4);
      send_order(new_order_id(), 1, 0, 10);
      send_order(new_order_id(), 0, 1001, 10);
      wait_inputs_taken();
      wait_cycles(4);
      send_order(new_order_id(), 1, 899, 10);
      send_order(new_order_id(), 0, 0, 10);
      settle();
      for (int pair = 0; pair < 4; pair++)
        check(taken_back_to_back(first + 2 * pair, first + 2 * pair + 1),
              $sformatf("price guard: the orders of pair %0d were not taken in adjacent cycles", pair));
      check_order_error(first + 1);
      check_order_error(first + 2);
      check_order_error(first + 4);
      check_order_error(first + 7);
      check(fills_of(first) == 1 && fill_is(first, 0, 1, 1000, 10), "price guard: the buy before a limit-0 order");
      check(fills_of(first + 3) == 1 && fill_is(first + 3, 0, 4, 900, 10), "price guard: the sell after a limit-0 order");
      check(fills_of(first + 5) == 1 && fill_is(first + 5, 0, 2, 1001, 10), "price guard: the buy after a limit-0 order");
      check(fills_of(first + 6) == 1 && fill_is(first + 6, 0, 5, 899, 10), "price guard: the sell before a limit-0 order");
      for (int i = 0; i < 8; i++) respond_all(first + i, 1);
      settle();
      check(sb.model.orders.size() == 0, "price guard: orders still open");

      // quote updates with price 0 between valid ones
      guard_book();
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 1, 0, 0, 3);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 1002, 10);
      send_quote(QUOTE_OP_SET, SIDE_ASK, 2, 0, 0, 3);
      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 898, 10);
      send_quote(QUOTE_OP_SET, SIDE_BID, 4, 0, 0, 3);
      send_quote(QUOTE_OP_SET, SIDE_BID, 5, 0, 0, 3);
      settle();
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors + 4, "price guard: sets with price 0 among valid ones");
      check_quote_error(quote_errors, SIDE_ASK, 1, 0, 3);
      check_quote_error(quote_errors + 1, SIDE_ASK, 2, 0, 3);
      check_quote_error(quote_errors + 2, SIDE_BID, 4, 0, 3);
      check_quote_error(quote_errors + 3, SIDE_BID, 5, 0, 3);
      buy = new_order_id();
      sell = new_order_id();
      send_order(buy, 0, 1002, 20);
      send_order(sell, 1, 898, 20);
      wait_order_fills(buy, 2);
      wait_order_fills(sell, 2);
      settle();
      check(fill_is(buy, 0, 1, 1000, 10) && fill_is(buy, 1, 2, 1002, 10), "price guard: asks after sets with price 0");
      check(fill_is(sell, 0, 4, 900, 10) && fill_is(sell, 1, 5, 898, 10), "price guard: bids after sets with price 0");
      close_order(buy);
      close_order(sell);

      // every taker context in use, each order holding a record of LP 30's bid
      send_quote(QUOTE_OP_SET, SIDE_BID, 30, 0, 1000, 1000);
      settle();
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        orders.push_back(new_order_id());
        send_order(orders[i], 1, 1000, 1);
      end
      wait_inputs_taken(4000);
      settle(0, 40, 6000);
      check(sb.model.orders.size() == NUM_CONTEXTS, "price guard: all contexts should be in use");

      // limit-0 orders still end at once, one after another, and keep no place at the port
      for (int i = 0; i < 4; i++) begin
        limit_zero.push_back(new_order_id());
        send_order(limit_zero[i], i % 2, 0, 1 + i);
      end
      wait_inputs_taken(40);
      settle();
      foreach (limit_zero[i]) check_order_error(limit_zero[i]);
      check(vif.taker_ready === 1'b1, "price guard: taker_ready is low after limit-0 orders with every context in use");

      // two valid orders fill both holding places, so the limit-0 order behind them waits at the port
      taker_room = 2;
      for (int i = 0; i < 2; i++) begin
        held.push_back(new_order_id());
        send_order(held[i], 1, 1000, 1);
      end
      waiting_zero = new_order_id();
      send_order(waiting_zero, 0, 0, 1);
      last_valid = new_order_id();
      send_order(last_valid, 1, 1000, 1);
      wait_cycles(300);
      check(taker_queue.size() == 2, $sformatf("price guard: %0d of 4 orders were taken with both holding places full",
                                               4 - taker_queue.size()));
      check(vif.taker_ready === 1'b0, "price guard: taker_ready must be low while two orders wait");
      foreach (held[i]) check(fills_of(held[i]) == 0, "price guard: an order without a context was filled");
      taker_room = -1;

      // each accept ends one order and frees its context
      for (int i = 0; i < 3; i++) begin
        send_response(1, fill_of(orders[i], 0));
        wait_cycles(50);
      end
      foreach (held[i]) wait_order_fills(held[i], 1, 1000);
      wait_order_fills(last_valid, 1, 1000);
      wait_report(RPT_ORDER_ERROR, waiting_zero, 1000);
      settle();
      check_order_error(waiting_zero);
      foreach (held[i]) orders.push_back(held[i]);
      orders.push_back(last_valid);
      for (int i = 3; i < orders.size(); i++) respond_all(orders[i], 1);
      settle(0, 40, 8000);
      check(sb.model.orders.size() == 0, "price guard: orders still open after every accept");
      check_counters();
      clear_side(SIDE_BID);

      // fill_ready low: one sweep fills the fill path and holds its place, and limit-0 orders
      // behind it still end at once
      build_side(SIDE_ASK, 8, 40, 0, 2000, 1, 10);
      settle();
      fill_budget = 0;
      buy = new_order_id();
      send_order(buy, 0, 3000, 40);
      wait_inputs_taken();
      wait_cycles(60);
      check(vif.fill_valid === 1'b1, "price guard: the held fill is not offered");
      limit_zero.delete();
      for (int i = 0; i < 2; i++) begin
        limit_zero.push_back(new_order_id());
        send_order(limit_zero[i], i % 2, 0, 5);
      end
      foreach (limit_zero[i]) wait_report(RPT_ORDER_ERROR, limit_zero[i], 200);
      check(vif.fill_valid === 1'b1 && fills_of(buy) == 0, "price guard: fill_ready low should still hold the sweep");
      fill_budget = -1;
      wait_order_fills(buy, 4);
      settle();
      foreach (limit_zero[i]) check_order_error(limit_zero[i]);
      close_order(buy);
      clear_side(SIDE_ASK);
      check_counters();

      // each case in the first cycle after a core reset, with the reset asserted at several
      // points of the cycle
      quotes = '{make_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 0, 9)};
      takers = '{make_order(new_order_id(), 0, 0, 5)};
      guard_after_reset(quotes, takers, 0.1);
      check_quote_error(reports_of(RPT_QUOTE_ERROR) - 1, SIDE_ASK, 3, 1, 9);
      check_order_error(takers[0][31:0]);
      check_counters();
      buy = new_order_id();
      send_order(buy, 0, 24'hffffff, 1);
      wait_report(RPT_ORDER_END, buy);
      settle();
      check(fills_of(buy) == 0, "price guard: a set with price 0 after reset reached the window");

      quotes = '{make_quote(QUOTE_OP_SET, SIDE_BID, 6, 2, 0, 9)};
      takers = '{make_order(new_order_id(), 1, 0, 5)};
      guard_after_reset(quotes, takers, 0.5);
      check_quote_error(reports_of(RPT_QUOTE_ERROR) - 1, SIDE_BID, 6, 2, 9);
      check_order_error(takers[0][31:0]);
      check_counters();
      sell = new_order_id();
      send_order(sell, 1, 1, 1);
      wait_report(RPT_ORDER_END, sell);
      settle();
      check(fills_of(sell) == 0, "price guard: a set with price 0 after reset reached the window");

      // a set with price 1, then a pull with price 0 of a set
      quote_errors = reports_of(RPT_QUOTE_ERROR);
      quotes = '{make_quote(QUOTE_OP_SET, SIDE_ASK, 3, 1, 1, 4)};
      takers.delete();
      guard_after_reset(quotes, takers, 0.9);
      buy = new_order_id();
      send_order(buy, 0, 1, 4);
      wait_order_fills(buy, 1);
      settle();
      check(fill_is(buy, 0, 3, 1, 4), "price guard: a set with price 1 after reset was not taken");
      close_order(buy);
      quotes = '{make_quote(QUOTE_OP_PULL, SIDE_ASK, 3, 1, 0, 4), make_quote(QUOTE_OP_SET, SIDE_BID, 6, 2, 900, 4),
                 make_quote(QUOTE_OP_PULL, SIDE_BID, 6, 2, 0, 0)};
      guard_after_reset(quotes, takers, 0.3);
      check(reports_of(RPT_QUOTE_ERROR) == quote_errors, "price guard: a pull with price 0 after reset gave QUOTE_ERROR");
      sell = new_order_id();
      send_order(sell, 1, 1, 1);
      wait_report(RPT_ORDER_END, sell);
      settle();
      check(fills_of(sell) == 0, "price guard: a pull with price 0 after reset did not pull");

      // orders after reset: limit 1, and limit 0 back to back with valid ones
      quotes.delete();
      takers = '{make_order(new_order_id(), 0, 1, 2)};
      guard_after_reset(quotes, takers, 0.7);
      check(reports_of(RPT_ORDER_END, takers[0][31:0], 0) == 1 && reports_of(RPT_ORDER_ERROR, takers[0][31:0], 0) == 0,
            "price guard: a buy with limit 1 after reset must end without an error");
      takers = '{make_order(new_order_id(), 1, 0, 2), make_order(new_order_id(), 0, 24'hffffff, 2),
                 make_order(new_order_id(), 0, 0, 2)};
      guard_after_reset(quotes, takers, 0.2);
      check(taken_back_to_back(takers[0][31:0], takers[1][31:0]), "price guard: the orders after reset were not taken back to back");
      check_order_error(takers[0][31:0]);
      check_order_error(takers[2][31:0]);
      check(reports_of(RPT_ORDER_END, takers[1][31:0], 0) == 1, "price guard: the valid order after reset did not end");
      check_counters();
    endtask

    // Run

    task run();
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      trace = $test$plusargs("trace");
      void'($value$plusargs("window_depth=%d", window_depth));
      sb.model.depth = window_depth;
      fork
        watchdog();
      join_none

      taker_queue.delete();
      if (test_name != "reset_traffic") start_up();

      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "review": test_review();
        "timer": begin
          test_timer();
          test_catch_up();
        end
        "second_review": test_second_review();
        "window": begin
          test_window();
          test_places();
        end
        "exhaust": test_exhaust();
        "reset_traffic": test_reset_traffic();
        "reset_apb": test_reset_apb();
        "apb": test_apb();
        "price_guard": test_price_guard();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      settle();
      $display("test=%s done at cycle %0d: %0d fills, %0d reports, %0d orders taken, %0d replays", test_name, cycle,
               fill_fires, rpt_fires, taker_fires, sb.backtracks);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
