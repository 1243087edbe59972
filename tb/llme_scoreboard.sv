// Serial order of the slice's events that explains what is seen at its outputs
package llme_bench_pkg;

  import llme_pkg::*;
  import llme_ref_pkg::*;

  typedef enum int {
    EV_QUOTE,
    EV_RESPONSE,
    EV_TAKER,
    EV_TIMEOUT,
    EV_FILL,
    EV_REPORT
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [127:0] data;
    longint cycle;
    longint flow;
    longint tick_lo;
    longint tick_hi;
  } bench_event_t;

  class llme_scoreboard;

    llme_ref_model model;
    bench_event_t waiting[$];
    bench_event_t history[$];
    llme_ref_model snapshots[$];
    longint max_tick;

    int unsigned backtracks;
    int unsigned explained;

    localparam int HISTORY_KEPT = 96;
    localparam int BACKTRACK_DEPTH = 16;
    localparam int DEEP_INPUTS = 2;
    localparam int DEEP_PREFIX = 6;
    localparam int PORT_PREFIX_CAP = 5;
    localparam int TIMEOUT_CAP = 6;

    function new();
      model = new();
      max_tick = 0;
      backtracks = 0;
      explained = 0;
    endfunction

    function void reset();
      llme_ref_model fresh = new();
      // register values set over APB are lost with the core reset too
      fresh.depth = model.depth;
      model = fresh;
      waiting.delete();
      history.delete();
      snapshots.delete();
    endfunction

    function void take(event_kind_t kind, logic [127:0] data, longint cycle, longint flow);
      bench_event_t item;
      item.kind = kind;
      item.data = data;
      item.cycle = cycle;
      item.flow = flow;
      item.tick_lo = 0;
      item.tick_hi = 0;
      waiting.push_back(item);
    endfunction

    function string apply_event(llme_ref_model m, bench_event_t item);
      case (item.kind)
        EV_QUOTE: m.quote(item.data);
        EV_RESPONSE: m.response(item.data[63:0]);
        EV_TAKER: m.taker(item.data);
        EV_TIMEOUT: begin
          if (!m.records.exists(item.data[7:0])) return $sformatf("timeout of pending id %0d, not open", item.data[7:0]);
          m.timeout(item.data[7:0]);
        end
        EV_FILL: begin
          string problem = m.check_fill(item.data);
          if (problem != "") return problem;
          m.apply_fill(item.data, item.tick_lo, item.tick_hi);
        end
        EV_REPORT: return m.match_report(item.data);
        default: return "unknown event";
      endcase
      return "";
    endfunction

    function void record_history(bench_event_t item);
      snapshots.push_back(model.copy());
      history.push_back(item);
      while (history.size() > HISTORY_KEPT) begin
        void'(history.pop_front());
        void'(snapshots.pop_front());
      end
    endfunction

    // Commits inputs in the order taken, for settling and for inputs past any plausible wait
    function void commit_waiting(int count);
      for (int i = 0; i < count; i++) begin
        bench_event_t item = waiting.pop_front();
        record_history(item);
        void'(apply_event(model, item));
      end
    endfunction

    function void commit_older_than(longint flow_now, longint age);
      int count = 0;
      while (count < waiting.size() && flow_now - waiting[count].flow > age) count++;
      commit_waiting(count);
    endfunction

    // Records whose deadline the bench has driven, earliest first
    function void due_timeouts(llme_ref_model m, output int unsigned ids[$]);
      longint deadlines[$];
      ids.delete();
      foreach (m.records[pending_id])
        if (m.records[pending_id].deadline_lo <= max_tick) begin
          int position = 0;
          while (position < ids.size() && deadlines[position] <= m.records[pending_id].deadline_lo) position++;
          ids.insert(position, pending_id);
          deadlines.insert(position, m.records[pending_id].deadline_lo);
        end
    endfunction

    // Timeout sets to try: none, each due record alone, ordered pairs where one record belongs
    // to the order or LP that the output names, then the earliest two, three and so on
    function void timeout_sets(int unsigned due[$], bench_event_t observed, output int set_first[$],
                               output int set_second[$], output int set_prefix[$]);
      int unsigned order_id = (observed.kind == EV_FILL) ? observed.data[112:81] : observed.data[43:12];
      int unsigned lp = (observed.kind == EV_FILL) ? observed.data[29:24] : observed.data[97:92];
      bit relevant[$];
      int prefixes = (due.size() < TIMEOUT_CAP) ? due.size() : TIMEOUT_CAP;
      set_first.delete();
      set_second.delete();
      set_prefix.delete();
      foreach (due[i]) relevant.push_back(model.records[due[i]].order_id == order_id || model.records[due[i]].lp == lp);

      set_first.push_back(-1);
      set_second.push_back(-1);
      set_prefix.push_back(0);
      foreach (due[i]) begin
        set_first.push_back(due[i]);
        set_second.push_back(-1);
        set_prefix.push_back(0);
      end
      foreach (due[i])
        foreach (due[j])
          if (i != j && (relevant[i] || relevant[j]) && set_first.size() < 400) begin
            set_first.push_back(due[i]);
            set_second.push_back(due[j]);
            set_prefix.push_back(0);
          end
      for (int count = 3; count <= prefixes; count++) begin
        set_first.push_back(-1);
        set_second.push_back(-1);
        set_prefix.push_back(count);
      end
    endfunction

    function void timeout_set(int unsigned due[$], int first, int second, int prefix, output int unsigned ids[$]);
      ids.delete();
      if (first >= 0) ids.push_back(first);
      if (second >= 0) ids.push_back(second);
      for (int i = 0; i < prefix; i++) ids.push_back(due[i]);
    endfunction

    // One candidate: the chosen timeouts, then the waiting inputs chosen by a prefix length per
    // port, in the order they were taken
    function void build_candidate(int unsigned timeouts[$], int quote_count, int response_count, int taker_count,
                                  output bench_event_t steps[$], output int used[$]);
      int taken[3] = '{0, 0, 0};
      int limit[3];
      limit[0] = quote_count;
      limit[1] = response_count;
      limit[2] = taker_count;
      steps.delete();
      used.delete();
      foreach (timeouts[i]) begin
        bench_event_t item;
        item.kind = EV_TIMEOUT;
        item.data = timeouts[i];
        item.cycle = 0;
        item.flow = 0;
        item.tick_lo = 0;
        item.tick_hi = 0;
        steps.push_back(item);
      end
      foreach (waiting[i]) begin
        int port = (waiting[i].kind == EV_QUOTE) ? 0 : (waiting[i].kind == EV_RESPONSE) ? 1 : 2;
        if (taken[port] < limit[port]) begin
          taken[port]++;
          steps.push_back(waiting[i]);
          used.push_back(i);
        end
      end
    endfunction

    // A serial order must keep each port's inputs in the order taken, and no input may come
    // before an output that was seen by the time it was taken
    function bit causal(bench_event_t steps[$]);
      longint port_cycle[3] = '{-1, -1, -1};
      longint latest_output = -1;
      for (int i = steps.size() - 1; i >= 0; i--) begin
        case (steps[i].kind)
          EV_FILL, EV_REPORT: if (latest_output < 0 || steps[i].cycle < latest_output) latest_output = steps[i].cycle;
          EV_QUOTE, EV_RESPONSE, EV_TAKER: begin
            int port = (steps[i].kind == EV_QUOTE) ? 0 : (steps[i].kind == EV_RESPONSE) ? 1 : 2;
            if (latest_output >= 0 && steps[i].cycle >= latest_output) return 0;
            if (port_cycle[port] >= 0 && steps[i].cycle > port_cycle[port]) return 0;
            port_cycle[port] = steps[i].cycle;
          end
          default: ;
        endcase
      end
      return 1;
    endfunction

    function bit run_sequence(llme_ref_model start, bench_event_t steps[$], output llme_ref_model result,
                              output string problem);
      result = start.copy();
      foreach (steps[i]) begin
        problem = apply_event(result, steps[i]);
        if (problem != "") return 0;
      end
      problem = "";
      return 1;
    endfunction

    // Prefix lengths per port to try, fewest inputs first; at equal counts whole prefixes in
    // take order come before other mixes
    function void candidate_list(output int quote_counts[$], output int response_counts[$], output int taker_counts[$]);
      int ports[3] = '{0, 0, 0};
      int port_total[3] = '{0, 0, 0};
      int totals[$];
      quote_counts.delete();
      response_counts.delete();
      taker_counts.delete();

      quote_counts.push_back(0);
      response_counts.push_back(0);
      taker_counts.push_back(0);
      foreach (waiting[i]) begin
        int port = (waiting[i].kind == EV_QUOTE) ? 0 : (waiting[i].kind == EV_RESPONSE) ? 1 : 2;
        port_total[port]++;
        ports[port]++;
        quote_counts.push_back(ports[0]);
        response_counts.push_back(ports[1]);
        taker_counts.push_back(ports[2]);
      end

      for (int q = 0; q <= port_total[0] && q <= PORT_PREFIX_CAP; q++)
        for (int r = 0; r <= port_total[1] && r <= PORT_PREFIX_CAP; r++)
          for (int t = 0; t <= port_total[2] && t <= PORT_PREFIX_CAP; t++) begin
            bit listed = 0;
            foreach (quote_counts[k])
              if (quote_counts[k] == q && response_counts[k] == r && taker_counts[k] == t) listed = 1;
            if (!listed) begin
              quote_counts.push_back(q);
              response_counts.push_back(r);
              taker_counts.push_back(t);
            end
          end

      // stable insertion sort by the number of inputs applied
      foreach (quote_counts[k]) totals.push_back(quote_counts[k] + response_counts[k] + taker_counts[k]);
      for (int i = 1; i < totals.size(); i++)
        for (int j = i; j > 0 && totals[j - 1] > totals[j]; j--) begin
          int swap_total = totals[j];
          int swap_q = quote_counts[j];
          int swap_r = response_counts[j];
          int swap_t = taker_counts[j];
          totals[j] = totals[j - 1];
          quote_counts[j] = quote_counts[j - 1];
          response_counts[j] = response_counts[j - 1];
          taker_counts[j] = taker_counts[j - 1];
          totals[j - 1] = swap_total;
          quote_counts[j - 1] = swap_q;
          response_counts[j - 1] = swap_r;
          taker_counts[j - 1] = swap_t;
        end
    endfunction

    // True when the counts per port are those of the first n waiting inputs, n at most limit
    function bit take_order_prefix(int quote_count, int response_count, int taker_count, int limit);
      int counts[3] = '{0, 0, 0};
      for (int n = 0; n < waiting.size() && n < limit; n++) begin
        counts[(waiting[n].kind == EV_QUOTE) ? 0 : (waiting[n].kind == EV_RESPONSE) ? 1 : 2]++;
        if (counts[0] == quote_count && counts[1] == response_count && counts[2] == taker_count) return 1;
      end
      return 0;
    endfunction

    function void drop_used(int used[$]);
      for (int i = used.size() - 1; i >= 0; i--) waiting.delete(used[i]);
    endfunction

    function int waiting_of(int port);
      int count = 0;
      foreach (waiting[i]) if (((waiting[i].kind == EV_QUOTE) ? 0 : (waiting[i].kind == EV_RESPONSE) ? 1 : 2) == port) count++;
      return count;
    endfunction

    // One replay from history position base: the chosen inputs and timeouts, then the observed
    // output before or after the rest of history
    function bit replay(int base, int unsigned timeouts[$], int quote_count, int response_count, int taker_count,
                        bench_event_t observed);
      bench_event_t tail[$] = history[base:$];
      bench_event_t steps[$];
      int used[$];
      llme_ref_model result;
      string problem;
      build_candidate(timeouts, quote_count, response_count, taker_count, steps, used);
      for (int placement = 0; placement < 2; placement++) begin
        bench_event_t attempt[$] = steps;
        if (steps.size() == 0 && placement == 1) continue;
        if (placement == 0) begin
          attempt.push_back(observed);
          foreach (tail[i]) attempt.push_back(tail[i]);
        end else begin
          foreach (tail[i]) attempt.push_back(tail[i]);
          attempt.push_back(observed);
        end
        if (!causal(attempt)) continue;
        if (run_sequence(snapshots[base], attempt, result, problem)) begin
          replace_history(base, attempt);
          model = result;
          drop_used(used);
          backtracks++;
          explained++;
          return 1;
        end
      end
      return 0;
    endfunction

    // Explains one output; returns an empty string, or what the model expected instead.
    // The slice may process inputs of different ports in any order and in any slot after it
    // takes them, so we look for the fewest waiting inputs (and due timeouts) after which the
    // model makes exactly this output. If none do, the recent history is replayed with the new
    // events placed earlier, because an output can be seen later than events it came before.
    function string explain(bench_event_t observed);
      int quote_counts[$];
      int response_counts[$];
      int taker_counts[$];
      int unsigned due[$];
      int unsigned timeouts[$];
      bench_event_t steps[$];
      int used[$];
      llme_ref_model result;
      string problem;
      string first_problem = "";
      int set_first[$];
      int set_second[$];
      int set_prefix[$];

      candidate_list(quote_counts, response_counts, taker_counts);
      due_timeouts(model, due);
      timeout_sets(due, observed, set_first, set_second, set_prefix);

      // Straight on from the present state
      foreach (set_first[set]) begin
        timeout_set(due, set_first[set], set_second[set], set_prefix[set], timeouts);
        foreach (quote_counts[k]) begin
          build_candidate(timeouts, quote_counts[k], response_counts[k], taker_counts[k], steps, used);
          steps.push_back(observed);
          if (run_sequence(model, steps, result, problem)) begin
            foreach (steps[i]) begin
              record_history(steps[i]);
              void'(apply_event(model, steps[i]));
            end
            drop_used(used);
            explained++;
            return "";
          end
          if (first_problem == "") first_problem = problem;
        end
      end

      // Replays with the new events placed before recent history, with every timeout set
      for (int back = 1; back <= BACKTRACK_DEPTH && back <= history.size(); back++)
        // replays try single timeouts only, to bound the work on a real failure
        for (int set = 0; set < set_first.size() && set <= 8; set++) begin
          timeout_set(due, set_first[set], set_second[set], set_prefix[set], timeouts);
          foreach (quote_counts[k])
            if (replay(history.size() - back, timeouts, quote_counts[k], response_counts[k], taker_counts[k], observed))
              return "";
        end

      // A stalled report port can leave reports far behind the fills, and the inputs that made
      // them far back in history. These deeper replays try no timeouts, and only small sets of
      // inputs, the first few in take order, or a run of one port's inputs.
      timeouts.delete();
      for (int back = 1; back <= history.size(); back++) begin
        bit deep = back > BACKTRACK_DEPTH;
        if (deep)
          foreach (quote_counts[k]) begin
            int total = quote_counts[k] + response_counts[k] + taker_counts[k];
            if (total > DEEP_INPUTS && !take_order_prefix(quote_counts[k], response_counts[k], taker_counts[k], DEEP_PREFIX))
              continue;
            if (replay(history.size() - back, timeouts, quote_counts[k], response_counts[k], taker_counts[k], observed))
              return "";
          end
        for (int port = 0; port < 3; port++)
          for (int count = deep ? 1 : PORT_PREFIX_CAP + 1; count <= waiting_of(port); count++)
            if (replay(history.size() - back, timeouts, port == 0 ? count : 0, port == 1 ? count : 0,
                       port == 2 ? count : 0, observed))
              return "";
      end
      return first_problem;
    endfunction

    function void replace_history(int base, bench_event_t steps[$]);
      llme_ref_model state = snapshots[base].copy();
      while (history.size() > base) begin
        void'(history.pop_back());
        void'(snapshots.pop_back());
      end
      foreach (steps[i]) begin
        snapshots.push_back(state.copy());
        history.push_back(steps[i]);
        void'(apply_event(state, steps[i]));
      end
      while (history.size() > HISTORY_KEPT) begin
        void'(history.pop_front());
        void'(snapshots.pop_front());
      end
    endfunction

    function string observe_fill(logic [127:0] data, longint cycle, longint tick_lo, longint tick_hi);
      bench_event_t item;
      item.kind = EV_FILL;
      item.data = data;
      item.cycle = cycle;
      item.flow = 0;
      item.tick_lo = tick_lo;
      item.tick_hi = tick_hi;
      return explain(item);
    endfunction

    function string observe_report(logic [127:0] data, longint cycle);
      bench_event_t item;
      item.kind = EV_REPORT;
      item.data = data;
      item.cycle = cycle;
      item.flow = 0;
      item.tick_lo = 0;
      item.tick_hi = 0;
      return explain(item);
    endfunction

    // After the outputs have been quiet: every input has been processed, timeouts whose deadline
    // lies at least one tick behind the driven time have fired, and nothing more is owed.
    function string settle(bit timeouts_owed, longint owed_before_tick);
      string problem;
      commit_waiting(waiting.size());
      if (timeouts_owed) begin
        int unsigned due[$];
        due_timeouts(model, due);
        foreach (due[i])
          if (model.records[due[i]].deadline_hi <= owed_before_tick) begin
            bench_event_t item;
            item.kind = EV_TIMEOUT;
            item.data = due[i];
            item.cycle = 0;
            item.flow = 0;
            item.tick_lo = 0;
            item.tick_hi = 0;
            record_history(item);
            void'(apply_event(model, item));
          end
      end
      model.end_all_dry_sweeps();
      if (model.predicted.size() > 0)
        return $sformatf("missing report: %s (and %0d more)", expected_text(model.predicted[0]), model.predicted.size() - 1);
      problem = model.owed_fill();
      if (problem != "") return problem;
      history.delete();
      snapshots.delete();
      return "";
    endfunction

  endclass

endpackage
