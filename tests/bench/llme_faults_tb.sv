// Pending-id exhaustion and waiting orders, fill tags across rst_n, the rate with a hold window per LP, and report room
`timescale 1ns/1ps

module llme_faults_tb;

  import llme_pkg::*;

  localparam int WINDOW_DEPTH = 24;

  localparam int RST_CYCLES = 12;
  localparam int RST_MIN_CYCLES = 8;
  localparam int READY_BOUND = 100;
  localparam int APB_WAIT = 200;
  localparam int SETTLE = 30;
  localparam int FILL_WAIT = 200;
  localparam int REPORT_WAIT = 200;
  localparam longint WATCHDOG = 80000;

  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] STALE_COUNT = 12'h010;
  localparam logic [11:0] QUOTE_REJECT_COUNT = 12'h014;
  localparam logic [11:0] ERROR_COUNT = 12'h018;
  localparam logic [11:0] TIMEOUT_COUNT = 12'h01c;
  localparam logic [11:0] FILL_COUNT = 12'h020;
  localparam logic [11:0] HOLD_BASE = 12'h100;

  real period_ns = 1.111;
  string test_name = "id_hang";

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Inputs
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic taker_valid = 1'b0;
  logic [127:0] taker_data = '0;
  logic quote_valid = 1'b0;
  logic [127:0] quote_data = '0;
  logic lpr_valid = 1'b0;
  logic [63:0] lpr_data = '0;
  logic fill_ready = 1'b1;
  logic rpt_ready = 1'b1;
  logic vt_valid = 1'b1;
  logic [63:0] vt_time = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Outputs
  logic taker_ready;
  logic quote_ready;
  logic lpr_ready;
  logic fill_valid;
  logic [127:0] fill_data;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  llme_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .taker_valid(taker_valid),
    .taker_data(taker_data),
    .taker_ready(taker_ready),
    .quote_valid(quote_valid),
    .quote_data(quote_data),
    .quote_ready(quote_ready),
    .lpr_valid(lpr_valid),
    .lpr_data(lpr_data),
    .lpr_ready(lpr_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .vt_valid(vt_valid),
    .vt_time(vt_time),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Failures

  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(bit ok, string message);
    if (ok) return;
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    $display("test=%s ended at cycle %0d (%0.1f us of simulated time) with %0d errors", test_name, cycle,
             $realtime / 1000.0, errors);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  endtask

  task automatic stop_run(string message);
    check(0, message);
    finish_run();
  endtask

  // A test that needs longer raises its own limit
  longint watchdog = WATCHDOG;

  initial begin
    #1.0;
    wait (cycle > watchdog);
    stop_run($sformatf("watchdog: run still going after %0d cycles", watchdog));
  end

  // Port words

  function automatic logic [127:0] quote_word(bit side, int lp, int tier, int price, int qty);
    logic [127:0] data = '0;
    data[QUOTE_OP_LSB +: 2] = QUOTE_OP_SET;
    data[QUOTE_SIDE_BIT] = side;
    data[QUOTE_LP_LSB +: LP_W] = LP_W'(lp);
    data[QUOTE_TIER_LSB +: TIER_W] = TIER_W'(tier);
    data[QUOTE_PRICE_LSB +: PRICE_W] = PRICE_W'(price);
    data[QUOTE_QTY_LSB +: QTY_W] = QTY_W'(qty);
    return data;
  endfunction

  // A buy (side 0) sweeps the asks and a sell (side 1) the bids
  function automatic logic [127:0] order_word(int order_id, bit sell, int limit, int qty);
    logic [127:0] data = '0;
    data[TAKER_ORDER_ID_LSB +: ORDER_ID_W] = ORDER_ID_W'(order_id);
    data[TAKER_LIMIT_LSB +: PRICE_W] = PRICE_W'(limit);
    data[TAKER_QTY_LSB +: QTY_W] = QTY_W'(qty);
    data[TAKER_SIDE_BIT] = sell;
    return data;
  endfunction

  // Fills and reports as seen

  typedef struct {
    int id;
    int generation;
    int lp;
    int tier;
    bit side;
    int price;
    int qty;
    int order_id;
    longint cycle;
    longint tick_early;
    longint tick_late;
    int hold;
    longint deadline_ns;
    bit answered;
    bit rejected;
  } fill_t;

  typedef struct {
    report_kind_t kind;
    int id;
    int order_id;
    int price;
    int qty;
    int lp;
    int tier;
    bit side;
    bit last;
    longint cycle;
  } report_t;

  fill_t fills[$];
  report_t reports[$];
  int open_fill[int];
  int last_generation[int];
  int hold_of_lp[NUM_LPS] = '{default: 16};
  int tick_shift = 8;

  // Tags given out before the last core reset, per pending id, and whether fills must avoid them
  bit tags_before_reset[int][int];
  bit after_reset = 0;

  // Report kinds that may come without a test step asking for them
  bit report_allowed[8] = '{default: 0};
  bit timeouts_possible = 0;
  bit auto_reject = 0;
  bit monitoring = 0;

  function automatic string fill_text(fill_t fill);
    return $sformatf("id %0d gen %0d order 0x%0x lp %0d tier %0d side %0d price %0d qty %0d", fill.id,
                     fill.generation, fill.order_id, fill.lp, fill.tier, fill.side, fill.price, fill.qty);
  endfunction

  function automatic string report_text(report_t report);
    string names[8] = '{"FILL", "ORDER_END", "QUOTE_REJECT", "EVICT", "RETURN_DROPPED", "STALE", "ORDER_ERROR",
                        "QUOTE_ERROR"};
    return $sformatf("%s id %0d order 0x%0x price %0d qty %0d lp %0d tier %0d side %0d last %0d",
                     names[int'(report.kind) % 8], report.id, report.order_id, report.price, report.qty, report.lp,
                     report.tier, report.side, report.last);
  endfunction

  // Venue time in ns, sampled at every edge
  function automatic longint tick_at(longint time_ns);
    return time_ns >>> tick_shift;
  endfunction

  // Responses

  typedef struct {
    logic [63:0] data;
    longint due;
  } response_t;

  response_t response_queue[$];
  longint last_due = 0;

  // First fill index of each order's current sweep, moved on by every reject
  int sweep_start[int];

  function automatic void respond(int index, bit accept, int delay);
    response_t response;
    response.data = '0;
    response.data[LPR_ACCEPT_BIT] = accept;
    response.data[LPR_ID_LSB +: PENDING_ID_W] = PENDING_ID_W'(fills[index].id);
    response.data[LPR_GEN_LSB +: GEN_W] = GEN_W'(fills[index].generation);
    response.data[LPR_LP_LSB +: LP_W] = LP_W'(fills[index].lp);
    response.due = cycle + delay;
    if (response.due < last_due) response.due = last_due;
    last_due = response.due;
    fills[index].answered = 1;
    fills[index].rejected = !accept;
    if (!accept) sweep_start[fills[index].order_id] = fills.size();
    response_queue.push_back(response);
  endfunction

  // Monitor
  // Outputs are read on the falling edge, where a valid and ready pair means a transfer at the
  // next rising edge.

  // Records that nothing can have closed yet: unanswered, and before their deadline tick when
  // timeouts can come
  function automatic int surely_open();
    int count = 0;
    foreach (open_fill[id])
      if (!fills[open_fill[id]].answered && (!timeouts_possible || $realtime < fills[open_fill[id]].deadline_ns))
        count++;
    return count;
  endfunction

  function automatic void take_fill(logic [127:0] data);
    fill_t fill;
    int index = fills.size();
    int key;

    fill.id = int'(data[FILL_ID_LSB +: PENDING_ID_W]);
    fill.generation = int'(data[FILL_GEN_LSB +: GEN_W]);
    fill.lp = int'(data[FILL_LP_LSB +: LP_W]);
    fill.tier = int'(data[FILL_TIER_LSB +: TIER_W]);
    fill.side = data[FILL_SIDE_BIT];
    fill.price = int'(data[FILL_PRICE_LSB +: PRICE_W]);
    fill.qty = int'(data[FILL_QTY_LSB +: QTY_W]);
    fill.order_id = int'(data[FILL_ORDER_ID_LSB +: ORDER_ID_W]);
    fill.cycle = cycle;

    // The fill took its tick in phase B, a few cycles before it reached the port
    fill.tick_late = tick_at(longint'(vt_time));
    fill.tick_early = tick_at(longint'(vt_time) - longint'(16.0 * period_ns));
    fill.hold = hold_of_lp[fill.lp];
    fill.deadline_ns = (fill.tick_early + fill.hold + 1) << tick_shift;
    fill.answered = 0;
    fill.rejected = 0;

    check(fill.qty >= 1, $sformatf("fill of no lots: %s", fill_text(fill)));
    check(data[127:FILL_ORDER_ID_LSB + ORDER_ID_W] == '0, $sformatf("fill with its top bits set: 0x%032x", data));
    if (open_fill.exists(fill.id) && !fills[open_fill[fill.id]].answered) begin
      fill_t previous = fills[open_fill[fill.id]];
      if (!timeouts_possible)
        check(0, $sformatf("fill %s takes pending id %0d while its record from %s is open", fill_text(fill), fill.id,
                           fill_text(previous)));
      else if ($realtime < previous.deadline_ns)
        check(0, $sformatf("fill %s at %0.3f us takes pending id %0d, but its record from %s was never answered and its deadline tick starts at %0.3f us",
                           fill_text(fill), $realtime / 1000.0, fill.id, fill_text(previous),
                           previous.deadline_ns / 1000.0));
    end
    check(surely_open() < NUM_PENDING,
          $sformatf("fill %s at %0.3f us while all %0d pending ids are open", fill_text(fill), $realtime / 1000.0,
                    NUM_PENDING));
    if (last_generation.exists(fill.id))
      check(last_generation[fill.id] != fill.generation,
            $sformatf("fill %s has the generation of the id's previous use", fill_text(fill)));
    if (after_reset && tags_before_reset.exists(fill.id))
      check(!tags_before_reset[fill.id].exists(fill.generation),
            $sformatf("fill %s after rst_n carries the tag (%0d, %0d), which the id had before the reset",
                      fill_text(fill), fill.id, fill.generation));

    last_generation[fill.id] = fill.generation;
    open_fill[fill.id] = index;
    fills.push_back(fill);
    if (auto_reject) respond(index, 1'b0, 2 + index % 5);
  endfunction

  function automatic void take_report(logic [127:0] data);
    report_t report;
    report.kind = report_kind_t'(data[RPT_KIND_LSB +: 4]);
    report.id = int'(data[RPT_ID_LSB +: PENDING_ID_W]);
    report.order_id = int'(data[RPT_ORDER_ID_LSB +: ORDER_ID_W]);
    report.price = int'(data[RPT_PRICE_LSB +: PRICE_W]);
    report.qty = int'(data[RPT_QTY_LSB +: QTY_W]);
    report.lp = int'(data[RPT_LP_LSB +: LP_W]);
    report.tier = int'(data[RPT_TIER_LSB +: TIER_W]);
    report.side = data[RPT_SIDE_BIT];
    report.last = data[RPT_LAST_BIT];
    report.cycle = cycle;
    check(int'(report.kind) < 8 && report_allowed[int'(report.kind) % 8],
          $sformatf("unexpected report %s", report_text(report)));
    reports.push_back(report);
  endfunction

  bit taker_fire = 0;
  bit quote_fire = 0;
  bit response_fire = 0;

  always @(negedge clk) begin
    taker_fire = taker_valid === 1'b1 && taker_ready === 1'b1;
    quote_fire = quote_valid === 1'b1 && quote_ready === 1'b1;
    response_fire = lpr_valid === 1'b1 && lpr_ready === 1'b1;
    if (monitoring) begin
      if ($isunknown({taker_ready, quote_ready, lpr_ready, fill_valid, rpt_valid}))
        check(0, "a control output is unknown after reset");
      if (fill_valid === 1'b1 && fill_ready === 1'b1) take_fill(fill_data);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_report(rpt_data);
    end
  end

  // Input ports, fed from queues just after each rising edge

  logic [127:0] taker_queue[$];
  logic [127:0] quote_queue[$];
  longint orders_taken = 0;
  longint responses_taken = 0;
  longint response_edges[$];

  // Order stream of the rate run: one-lot orders, buys and sells in turn, one always waiting
  bit order_stream = 0;
  int stream_next_id = 32'h3000;

  always @(posedge clk) begin
    #0.1;
    vt_time = 64'(longint'($realtime));

    if (taker_fire) begin
      void'(taker_queue.pop_front());
      orders_taken++;
    end
    if (order_stream && taker_queue.size() == 0) begin
      taker_queue.push_back(order_word(stream_next_id, stream_next_id % 2, (stream_next_id % 2) ? 1 : 2000, 1));
      stream_next_id++;
    end
    taker_valid = taker_queue.size() > 0;
    taker_data = taker_valid ? taker_queue[0] : '0;

    if (quote_fire) void'(quote_queue.pop_front());
    quote_valid = quote_queue.size() > 0;
    quote_data = quote_valid ? quote_queue[0] : '0;

    if (response_fire) begin
      void'(response_queue.pop_front());
      response_edges.push_back(cycle);
      responses_taken++;
    end
    lpr_valid = response_queue.size() > 0 && response_queue[0].due <= cycle;
    lpr_data = lpr_valid ? response_queue[0].data : '0;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_quote(bit side, int lp, int tier, int price, int qty);
    quote_queue.push_back(quote_word(side, lp, tier, price, qty));
  endtask

  // An order on another port is not ordered against the quotes, so the quotes are let through
  // the engine before anything else is sent.
  task automatic drain_quotes(string what);
    longint start = cycle;
    while (quote_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 40 * WINDOW_DEPTH) stop_run($sformatf("%s: quote_ready stayed low", what));
    end
    wait_cycles(SETTLE);
  endtask

  task automatic wait_fill_count(int count, int bound, string what);
    longint start = cycle;
    while (fills.size() < count) begin
      @(posedge clk);
      if (cycle - start > bound)
        stop_run($sformatf("%s: %0d of %0d fills after %0d cycles", what, fills.size(), count, bound));
    end
  endtask

  task automatic wait_report_count(int count, int bound, string what);
    longint start = cycle;
    while (reports.size() < count) begin
      @(posedge clk);
      if (cycle - start > bound)
        stop_run($sformatf("%s: %0d of %0d reports after %0d cycles", what, reports.size(), count, bound));
    end
  endtask

  function automatic void expect_fill(int index, int order_id, bit side, int lp, int tier, int price, int qty);
    fill_t fill = fills[index];
    check(fill.order_id == order_id && fill.side == side && fill.lp == lp && fill.tier == tier &&
          fill.price == price && fill.qty == qty,
          $sformatf("fill %s, expected order 0x%0x lp %0d tier %0d side %0d price %0d qty %0d", fill_text(fill),
                    order_id, lp, tier, side, price, qty));
  endfunction

  function automatic void expect_report(int index, report_kind_t kind, int id, int order_id, int price, int qty,
                                        int lp, int tier, bit side, bit last);
    report_t report = reports[index];
    check(report.kind == kind && report.id == id && report.order_id == order_id && report.price == price &&
          report.qty == qty && report.lp == lp && report.tier == tier && report.side == side && report.last == last,
          $sformatf("report %s, expected kind %0d id %0d order 0x%0x price %0d qty %0d lp %0d tier %0d side %0d last %0d",
                    report_text(report), kind, id, order_id, price, qty, lp, tier, side, last));
  endfunction

  // APB master, driving just after each pclk edge and sampling on the edge

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (++waited > APB_WAIT) stop_run($sformatf("APB access to 0x%03x never completed", address));
    end
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("APB write of 0x%0x to 0x%03x erred", wdata, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 0, rdata, error);
    check(!error, $sformatf("APB read of 0x%03x erred", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    check(rdata === expected, $sformatf("%s reads %0d, expected %0d", name, rdata, expected));
  endtask

  task automatic set_tick_shift(int shift);
    tick_shift = shift;
    apb_write(CONFIG, shift);
  endtask

  task automatic set_hold(int lp, int hold);
    hold_of_lp[lp] = hold;
    apb_write(HOLD_BASE + 12'(4 * lp), hold);
  endtask

  // Resets

  task automatic wait_core_ready();
    logic [31:0] rdata;
    bit error = 1'b1;
    int waited = 0;
    while (!(taker_ready === 1'b1 && quote_ready === 1'b1 && lpr_ready === 1'b1)) begin
      @(posedge clk);
      if (++waited > READY_BOUND) stop_run($sformatf("readies did not rise within %0d cycles of the reset", READY_BOUND));
    end

    // every access errs until the core is ready
    for (int poll = 0; poll < 20 && error; poll++) apb_access(1'b0, STATUS, 0, rdata, error);
    if (error || rdata !== 32'd1) stop_run("STATUS never read 1 without an error");
  endtask

  task automatic start_up();
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    wait_core_ready();
    monitoring = 1;
  endtask

  // rst_n alone for its minimum length, after which the registers hold their reset values
  task automatic core_reset(bit keep_tags);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    tick_shift = 8;
    hold_of_lp = '{default: 16};
    open_fill.delete();
    if (!keep_tags) last_generation.delete();
    response_queue.delete();
    last_due = 0;
  endtask

  // Pending ids exhausted while every sweep place waits for one

  // Step 1 lays 20 one-lot asks, entry i from LP i/4 and tier i mod 4 at price 1000 + i.
  localparam int HANG_ENTRIES = 20;
  localparam int HANG_LPS = 5;
  localparam int HANG_LIMIT = 2000;
  localparam int LONG_ORDER_FIRST = 32'h100;
  localparam int SHORT_ORDER_FIRST = 32'h200;

  // The reject of step 6 must free its id for a waiting sweep within this many cycles. From the
  // taker-to-fill bound of seven cycles (port, decode, grant, phases A and B, fill register), a
  // response's grant can wait six slots behind the other request classes, its slot takes two
  // more, and the sweep that takes the freed id can wait another six slots: about 7 + 12 + 4 + 12
  // cycles. We allow about twice that.
  localparam int FREED_ID_BOUND = 64;
  localparam int HANG_WAIT = 3000;

  // A record times out at most one fine tick after its deadline tick starts, plus the queued work
  // that the pipeline bounds at 3,100 cycles from the deadline tick.
  localparam int TIMEOUT_QUEUED_CYCLES = 3100;

  task automatic set_hang_asks();
    for (int entry = 0; entry < HANG_ENTRIES; entry++) push_quote(SIDE_ASK, entry / 4, entry % 4, 1000 + entry, 1);
    drain_quotes("asks");
  endtask

  task automatic hang_order(int order_id, int qty, int lp);
    int first = fills.size();
    taker_queue.push_back(order_word(order_id, 1'b0, HANG_LIMIT, qty));
    wait_fill_count(first + 4, FILL_WAIT, $sformatf("order 0x%0x", order_id));
    for (int tier = 0; tier < 4; tier++) expect_fill(first + tier, order_id, SIDE_ASK, lp, tier, 1000 + 4 * lp + tier, 1);
    wait_cycles(SETTLE);
    check(fills.size() == first + 4, $sformatf("order 0x%0x made %0d fills, expected 4", order_id, fills.size() - first));
  endtask

  function automatic int open_records();
    int count = 0;
    foreach (open_fill[id]) if (!fills[open_fill[id]].answered) count++;
    return count;
  endfunction

  // The only free id is the one just rejected, so the next fill must take it
  task automatic reject_and_refill(int index, string what, output longint latency);
    int first = fills.size();
    longint taken;
    fill_t refill;

    respond(index, 1'b0, 0);
    taken = cycle;
    while (response_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - taken > APB_WAIT) stop_run($sformatf("%s: lpr_ready stayed low", what));
    end
    taken = cycle;
    while (fills.size() == first && cycle - taken < HANG_WAIT) @(posedge clk);
    latency = cycle - taken;
    if (fills.size() == first)
      stop_run($sformatf("%s: the reject of %s was taken at cycle %0d, and no fill followed in %0d cycles", what,
                         fill_text(fills[index]), taken, HANG_WAIT));
    refill = fills[first];
    check(latency <= FREED_ID_BOUND,
          $sformatf("%s: the fill that takes the freed id came %0d cycles after the reject was taken, the bound is %0d",
                    what, latency, FREED_ID_BOUND));
    check(refill.id == fills[index].id,
          $sformatf("%s: fill %s, but the only free id is %0d", what, fill_text(refill), fills[index].id));
    check(refill.order_id >= LONG_ORDER_FIRST && refill.order_id < LONG_ORDER_FIRST + 4,
          $sformatf("%s: fill %s is not for one of the four waiting sweeps", what, fill_text(refill)));
    $display("%s: reject of %s taken at cycle %0d, freed id refilled %0d cycles later by %s", what,
             fill_text(fills[index]), taken, latency, fill_text(refill));
  endtask

  task automatic test_id_hang(bit timeouts);
    int hold = timeouts ? 60 : MAX_HOLD;
    int long_first[4];
    int rounds = 0;
    longint latency;

    report_allowed[RPT_EVICT] = 1;
    report_allowed[RPT_RETURN_DROPPED] = 1;
    set_tick_shift(8);
    for (int lp = 0; lp < HANG_LPS; lp++) set_hold(lp, hold);

    // steps 1 and 2
    set_hang_asks();
    for (int order = 0; order < 4; order++) begin
      long_first[order] = fills.size();
      hang_order(LONG_ORDER_FIRST + order, 10, order);
    end

    // step 3
    while (open_records() < NUM_PENDING) begin
      set_hang_asks();
      for (int lp = 0; lp < HANG_LPS; lp++) hang_order(SHORT_ORDER_FIRST + HANG_LPS * rounds + lp, 4, lp);
      rounds++;
    end
    check(open_records() == NUM_PENDING, $sformatf("%0d records open, expected %0d", open_records(), NUM_PENDING));
    $display("%0d records open after %0d rounds of short orders, at cycle %0d", open_records(), rounds, cycle);

    // steps 4 and 5
    set_hang_asks();
    for (int order = 0; order < 4; order++) begin
      reject_and_refill(long_first[order], $sformatf("step 5, order 0x%0x", LONG_ORDER_FIRST + order), latency);
    end
    check(open_records() == NUM_PENDING, $sformatf("%0d records open after step 5", open_records()));

    if (!timeouts) begin
      // step 6
      reject_and_refill(long_first[0] + 1, "step 6", latency);
      wait_cycles(SETTLE);
      apb_expect(STALE_COUNT, 0, "STALE_COUNT");
      apb_expect(TIMEOUT_COUNT, 0, "TIMEOUT_COUNT");
      apb_expect(FILL_COUNT, 16 + 20 * rounds + 5, "FILL_COUNT");
      return;
    end

    check_timeouts();
  endtask

  // From here nothing is answered, so every record made so far and every one that a rematch
  // makes is closed by its timeout alone. Each TIMEOUT_COUNT read must reach the records whose
  // bound had passed when it started, and must not pass those whose deadline tick had not yet
  // come when it ended.
  task automatic check_timeouts();
    longint last_bound = 0;
    longint started;
    longint ended;
    logic [31:0] count;
    int reads = 0;
    int original = open_records();

    report_allowed[RPT_ORDER_END] = 1;
    timeouts_possible = 1;
    foreach (open_fill[id]) if (bound_ns(fills[open_fill[id]]) > last_bound) last_bound = bound_ns(fills[open_fill[id]]);
    $display("%0d open records, the last bound at %0.1f us", original, last_bound / 1000.0);

    do begin
      read_timeouts(count, started, ended);
      reads++;
    end while (started <= last_bound);

    check(count >= original, $sformatf("TIMEOUT_COUNT reads %0d after the last bound, expected at least %0d", count,
                                       original));
    $display("TIMEOUT_COUNT %0d at %0.1f us after %0d reads, %0d records open at the last fill of step 5", count,
             ended / 1000.0, reads, original);
  endtask

  // One TIMEOUT_COUNT read, held between the unanswered records past their bound when it starts
  // and those past their deadline tick when it ends
  task automatic read_timeouts(output logic [31:0] count, output longint started, output longint ended);
    int past_bound = 0;
    int past_deadline = 0;
    started = longint'($realtime);
    apb_read(TIMEOUT_COUNT, count);
    ended = longint'($realtime);
    foreach (fills[i]) if (!fills[i].answered && bound_ns(fills[i]) <= started) past_bound++;
    foreach (fills[i]) if (!fills[i].answered && fills[i].deadline_ns <= ended) past_deadline++;
    if (count < past_bound) begin
      string first_late = "";
      foreach (fills[i])
        if (first_late == "" && !fills[i].answered && bound_ns(fills[i]) <= started)
          first_late = $sformatf("%s, deadline tick %0d, bound at %0.1f us", fill_text(fills[i]),
                                 fills[i].tick_late + fills[i].hold + 1, bound_ns(fills[i]) / 1000.0);
      stop_run($sformatf("TIMEOUT_COUNT reads %0d at %0.1f us, but %0d records are past their timeout bound (first: %s)",
                         count, started / 1000.0, past_bound, first_late));
    end
    check(count <= past_deadline, $sformatf("TIMEOUT_COUNT reads %0d at %0.1f us, but only %0d deadline ticks have come",
                                            count, ended / 1000.0, past_deadline));
  endtask

  function automatic longint bound_ns(fill_t fill);
    return ((fill.tick_late + fill.hold + 2) << tick_shift) + longint'(TIMEOUT_QUEUED_CYCLES * period_ns);
  endfunction

  // An order that waits for a sweep place and resumes when one frees

  // The waiting order is the first round's short order on LP 4, so its four one-lot fills are open
  // and its sweep is over. The wide ask from LP 5 is eligible for every order and better than every
  // other ask, so each sweep's next fill takes all its remaining lots and ends the sweep.
  localparam int WAITING_ORDER = SHORT_ORDER_FIRST + 4;
  localparam int WIDE_LP = 5;
  localparam int WIDE_PRICE = 900;
  localparam int WIDE_QTY = 100;
  localparam int LONG_QTY = 10;
  localparam int SHORT_QTY = 4;
  localparam int SPARE_ACCEPTS = 3;

  // After the wide ask, the four rematch sweeps and the waiting order each make one fill
  localparam int ENDING_FILLS = 5;

  function automatic int remaining_lots(int order_id, int qty);
    int lots = qty;
    foreach (fills[i])
      if (fills[i].order_id == order_id) begin
        lots -= fills[i].qty;
        if (fills[i].rejected) lots += fills[i].qty;
      end
    return lots;
  endfunction

  function automatic int sweep_fills(int order_id);
    int count = 0;
    for (int i = sweep_start[order_id]; i < fills.size(); i++) if (fills[i].order_id == order_id) count++;
    return count;
  endfunction

  // An accept ends its order when no other record of it is open and no lot is left
  function automatic bit accept_ends_order(int index, int qty);
    foreach (fills[i])
      if (i != index && fills[i].order_id == fills[index].order_id && !fills[i].answered) return 0;
    return remaining_lots(fills[index].order_id, qty) == 0;
  endfunction

  function automatic bit is_long(int order_id);
    return order_id >= LONG_ORDER_FIRST && order_id < LONG_ORDER_FIRST + 4;
  endfunction

  // Answers one fill, checks the FILL report of an accept, and gives the fill that takes the
  // freed id, or -1 when none comes within the bound.
  task automatic answer_fill(int index, bit accept, bit last, int bound, string what, output int refill);
    int first = fills.size();
    int first_report = reports.size();
    fill_t answered = fills[index];
    longint taken;

    respond(index, accept, 0);
    taken = cycle;
    while (response_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - taken > APB_WAIT) stop_run($sformatf("%s: lpr_ready stayed low", what));
    end
    taken = cycle;

    if (accept) begin
      wait_report_count(first_report + 1, REPORT_WAIT, what);
      expect_report(first_report, RPT_FILL, answered.id, answered.order_id, answered.price, answered.qty, answered.lp,
                    answered.tier, answered.side, last);
    end

    while (fills.size() == first && cycle - taken < bound) @(posedge clk);
    refill = fills.size() > first ? first : -1;
    if (refill < 0) begin
      $display("%s: %s of %s taken at cycle %0d, no fill in %0d cycles", what, accept ? "accept" : "reject",
               fill_text(answered), taken, bound);
      return;
    end

    $display("%s: %s of %s taken at cycle %0d, freed id refilled at cycle %0d by %s", what,
             accept ? "accept" : "reject", fill_text(answered), taken, fills[refill].cycle, fill_text(fills[refill]));
    check(fills[refill].id == answered.id,
          $sformatf("%s: fill %s, but the only free id is %0d", what, fill_text(fills[refill]), answered.id));
    check(fills[refill].cycle - taken <= FREED_ID_BOUND,
          $sformatf("%s: the fill that takes the freed id came %0d cycles after the response was taken, the bound is %0d",
                    what, fills[refill].cycle - taken, FREED_ID_BOUND));
  endtask

  // The four rematch sweeps still hold their places: fewer than four fills and lots left
  task automatic expect_sweeps_held(string what);
    for (int order = 0; order < 4; order++) begin
      int order_id = LONG_ORDER_FIRST + order;
      int count = sweep_fills(order_id);
      int lots = remaining_lots(order_id, LONG_QTY);
      if (count >= 4 || lots == 0)
        stop_run($sformatf("%s: the sweep of order 0x%0x has %0d fills and %0d lots left, so it has ended and a sweep place is free",
                           what, order_id, count, lots));
    end
  endtask

  task automatic test_resume_wait();
    int fill_base;
    int report_base;
    int waiting[$];
    int accepted[$];
    int refill;
    int long_lots[4];
    bit long_ended[4] = '{default: 0};
    int first_end = -1;
    int resumed = -1;
    int waiting_lots;
    int accepts = 0;
    int first_report;

    // steps 1 to 6 of the exhaustion run
    test_id_hang(0);
    report_allowed[RPT_FILL] = 1;
    fill_base = fills.size();
    report_base = reports.size();
    foreach (fills[i]) if (fills[i].order_id == WAITING_ORDER) waiting.push_back(i);
    if (waiting.size() != SHORT_QTY) stop_run($sformatf("order 0x%0x has %0d fills, expected %0d", WAITING_ORDER,
                                                        waiting.size(), SHORT_QTY));
    for (int order = 0; order < 4; order++)
      $display("order 0x%0x sweeps with %0d fills in its sweep and %0d lots left", LONG_ORDER_FIRST + order,
               sweep_fills(LONG_ORDER_FIRST + order), remaining_lots(LONG_ORDER_FIRST + order, LONG_QTY));

    // its fills rejected, accepted, rejected and accepted while every id is open and every place held
    for (int step = 0; step < SHORT_QTY; step++) begin
      bit accept;
      string what;
      accept = step % 2;
      what = $sformatf("order 0x%0x waits, fill %0d", WAITING_ORDER, step);
      expect_sweeps_held(what);
      answer_fill(waiting[step], accept, 0, HANG_WAIT, what, refill);
      if (refill < 0) stop_run($sformatf("%s: no fill took the freed id while four sweeps wait for one", what));
      check(fills[refill].order_id != WAITING_ORDER,
            $sformatf("%s: order 0x%0x made fill %s while all four sweep places are held", what, WAITING_ORDER,
                      fill_text(fills[refill])));
      check(is_long(fills[refill].order_id),
            $sformatf("%s: fill %s is not for one of the four waiting sweeps", what, fill_text(fills[refill])));
    end
    expect_sweeps_held("after the answers to the waiting order");
    wait_cycles(REPORT_WAIT);
    for (int i = report_base; i < reports.size(); i++)
      if (reports[i].order_id == WAITING_ORDER)
        check(reports[i].kind == RPT_FILL && !reports[i].last,
              $sformatf("order 0x%0x waits with %0d lots, but its answers gave %s", WAITING_ORDER,
                        remaining_lots(WAITING_ORDER, SHORT_QTY), report_text(reports[i])));
    for (int i = fill_base; i < fills.size(); i++)
      check(fills[i].order_id != WAITING_ORDER, $sformatf("order 0x%0x made fill %s while it waits", WAITING_ORDER,
                                                          fill_text(fills[i])));
    waiting_lots = remaining_lots(WAITING_ORDER, SHORT_QTY);
    $display("order 0x%0x waits at cycle %0d with %0d returned lots and no open record", WAITING_ORDER, cycle,
             waiting_lots);

    // wide ask, then accepts on other orders free one id at a time
    push_quote(SIDE_ASK, WIDE_LP, 0, WIDE_PRICE, WIDE_QTY);
    drain_quotes("wide ask");
    for (int order = 0; order < 4; order++) long_lots[order] = remaining_lots(LONG_ORDER_FIRST + order, LONG_QTY);
    for (int i = 0; i < fill_base; i++)
      if (fills[i].order_id >= SHORT_ORDER_FIRST && fills[i].order_id < WAITING_ORDER && !fills[i].answered)
        accepted.push_back(i);

    while (resumed < 0 || !(long_ended[0] && long_ended[1] && long_ended[2] && long_ended[3])) begin
      int index;
      int order_id;
      string what;
      if (accepts >= ENDING_FILLS + SPARE_ACCEPTS)
        stop_run($sformatf("%0d accepts freed ids, and order 0x%0x %s", accepts, WAITING_ORDER,
                           resumed < 0 ? "still waits" : "filled, but a sweep has not ended"));
      index = accepted[accepts];
      what = $sformatf("accept %0d", accepts);
      answer_fill(index, 1, accept_ends_order(index, SHORT_QTY), HANG_WAIT, what, refill);
      accepts++;

      if (refill < 0) begin
        string state = "";
        for (int order = 0; order < 4; order++)
          state = {state, $sformatf(" 0x%0x %s", LONG_ORDER_FIRST + order, long_ended[order] ? "ended" : "sweeps")};
        stop_run($sformatf("%s: the freed id stayed free for %0d cycles while order 0x%0x %s with %0d lots (sweeps:%s)",
                           what, HANG_WAIT, WAITING_ORDER, resumed < 0 ? "waits" : "has filled", waiting_lots,
                           state));
      end

      order_id = fills[refill].order_id;
      if (is_long(order_id)) begin
        int order = order_id - LONG_ORDER_FIRST;
        check(!long_ended[order], $sformatf("%s: fill %s after its sweep took its last lots", what,
                                            fill_text(fills[refill])));
        expect_fill(refill, order_id, SIDE_ASK, WIDE_LP, 0, WIDE_PRICE, long_lots[order]);
        long_ended[order] = 1;
        if (first_end < 0) first_end = refill;
      end else if (order_id == WAITING_ORDER) begin
        check(first_end >= 0, $sformatf("%s: order 0x%0x resumed with %s before any sweep place was free", what,
                                        WAITING_ORDER, fill_text(fills[refill])));
        check(resumed < 0, $sformatf("%s: a second fill %s for order 0x%0x", what, fill_text(fills[refill]),
                                     WAITING_ORDER));
        expect_fill(refill, WAITING_ORDER, SIDE_ASK, WIDE_LP, 0, WIDE_PRICE, waiting_lots);
        resumed = refill;
        $display("order 0x%0x resumed: %s at cycle %0d, %0d cycles after the first sweep ended at cycle %0d",
                 WAITING_ORDER, fill_text(fills[refill]), fills[refill].cycle, fills[refill].cycle - fills[first_end].cycle,
                 fills[first_end].cycle);
      end else begin
        check(0, $sformatf("%s: fill %s is for neither a rematch sweep nor order 0x%0x", what, fill_text(fills[refill]),
                           WAITING_ORDER));
      end
    end

    // its last open record commits its last lots, which ends it with last set
    first_report = reports.size();
    answer_fill(resumed, 1, 1, SETTLE, $sformatf("order 0x%0x ends", WAITING_ORDER), refill);
    check(refill < 0, $sformatf("fill %s after every sweep has ended", refill < 0 ? "" : fill_text(fills[refill])));
    wait_cycles(REPORT_WAIT);
    check(reports.size() == first_report + 1,
          $sformatf("%0d reports after the last accept of order 0x%0x, expected its FILL alone",
                    reports.size() - first_report, WAITING_ORDER));
    for (int i = report_base; i < reports.size(); i++)
      check(reports[i].kind != RPT_ORDER_END,
            $sformatf("%s, but every order that ended here had all its lots committed", report_text(reports[i])));

    // counters, with one fill for each answer to the waiting order
    check(fills.size() == fill_base + SHORT_QTY + ENDING_FILLS,
          $sformatf("%0d fills after the exhaustion steps, expected %0d", fills.size() - fill_base,
                    SHORT_QTY + ENDING_FILLS));
    apb_expect(FILL_COUNT, fill_base + SHORT_QTY + ENDING_FILLS, "FILL_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    apb_expect(TIMEOUT_COUNT, 0, "TIMEOUT_COUNT");
    $display("order 0x%0x: 2 rejects and 2 accepts while it waited, resumed after %0d accepts on other orders", WAITING_ORDER,
             accepts);
  endtask

  // Timeouts that free ids one at a time while every id is open, every sweep place is held and
  // orders wait for a place

  // Twelve one-lot sells, best bid first, each take the bid of their own timer LP. The hold rises
  // with the bid's price, so the records time out lowest price first, one at a time and at least
  // two ticks apart, after the rest of the setup. Every other record gets the largest hold.
  localparam int TIMER_SHIFT = 6;
  localparam int TIMER_RECORDS = 12;
  localparam int TIMER_LP_FIRST = 8;
  localparam int TIMER_PRICE = 500;
  localparam int TIMER_HOLD = 100;
  localparam int TIMER_STEP = 4;
  localparam int TIMER_ORDER_FIRST = 32'h600;

  function automatic bit is_timer(int order_id);
    return order_id >= TIMER_ORDER_FIRST && order_id < TIMER_ORDER_FIRST + TIMER_RECORDS;
  endfunction

  task automatic test_resume_timeout();
    int long_first[4];
    int timer_fills[$];
    int first_late_fill;
    bit long_ended[4] = '{default: 0};
    int wide_fills = 0;
    int rematch_fills = 0;
    int order_ends = 0;
    longint latency;
    longint first_deadline;
    longint last_bound = 0;
    longint started;
    longint ended;
    logic [31:0] timeouts;
    int reads = 0;

    report_allowed[RPT_EVICT] = 1;
    report_allowed[RPT_RETURN_DROPPED] = 1;
    report_allowed[RPT_ORDER_END] = 1;
    timeouts_possible = 1;
    set_tick_shift(TIMER_SHIFT);
    for (int lp = 0; lp <= WIDE_LP; lp++) set_hold(lp, MAX_HOLD);
    for (int record = 0; record < TIMER_RECORDS; record++)
      set_hold(TIMER_LP_FIRST + record, TIMER_HOLD + TIMER_STEP * record);

    // long orders, as in steps 1 and 2
    set_hang_asks();
    for (int order = 0; order < 4; order++) begin
      long_first[order] = fills.size();
      hang_order(LONG_ORDER_FIRST + order, LONG_QTY, order);
    end

    // timer records
    for (int record = 0; record < TIMER_RECORDS; record++)
      push_quote(SIDE_BID, TIMER_LP_FIRST + record, 0, TIMER_PRICE + record, 1);
    drain_quotes("timer bids");
    for (int record = TIMER_RECORDS - 1; record >= 0; record--) begin
      int first = fills.size();
      taker_queue.push_back(order_word(TIMER_ORDER_FIRST + record, 1'b1, TIMER_PRICE + record, 1));
      wait_fill_count(first + 1, FILL_WAIT, $sformatf("order 0x%0x", TIMER_ORDER_FIRST + record));
      expect_fill(first, TIMER_ORDER_FIRST + record, SIDE_BID, TIMER_LP_FIRST + record, 0, TIMER_PRICE + record, 1);
      timer_fills.push_front(first);
    end

    // A rematch of a timer order gets the largest hold, so these twelve are the only records
    // that can time out in this run.
    for (int record = 0; record < TIMER_RECORDS; record++) set_hold(TIMER_LP_FIRST + record, MAX_HOLD);

    // short orders up to 256 open records, then step 5
    for (int order = 0; open_records() < NUM_PENDING; order++) begin
      if (order % HANG_LPS == 0) set_hang_asks();
      hang_order(SHORT_ORDER_FIRST + order, SHORT_QTY, order % HANG_LPS);
    end
    check(open_records() == NUM_PENDING, $sformatf("%0d records open, expected %0d", open_records(), NUM_PENDING));
    set_hang_asks();
    for (int order = 0; order < 4; order++)
      reject_and_refill(long_first[order], $sformatf("order 0x%0x rematches", LONG_ORDER_FIRST + order), latency);

    // wide ask, which ends each long sweep at its next fill
    push_quote(SIDE_ASK, WIDE_LP, 0, WIDE_PRICE, WIDE_QTY);
    drain_quotes("wide ask");
    expect_sweeps_held("before the first timeout");
    first_deadline = fills[timer_fills[0]].deadline_ns;
    foreach (timer_fills[i]) begin
      fill_t fill = fills[timer_fills[i]];
      $display("timer record %s: deadline tick %0d to %0d, bound at %0.2f us", fill_text(fill),
               fill.tick_early + fill.hold + 1, fill.tick_late + fill.hold + 1, bound_ns(fill) / 1000.0);
      if (fill.deadline_ns < first_deadline) first_deadline = fill.deadline_ns;
      if (bound_ns(fill) > last_bound) last_bound = bound_ns(fill);
    end
    if ($realtime >= first_deadline)
      stop_run($sformatf("the setup ended at %0.2f us, after the first timer deadline at %0.2f us", $realtime / 1000.0,
                         first_deadline / 1000.0));
    check(open_records() == NUM_PENDING, $sformatf("%0d records open before the timeouts", open_records()));
    $display("%0d records open, four sweeps wait for an id, first timer deadline at %0.2f us, last bound at %0.2f us",
             open_records(), first_deadline / 1000.0, last_bound / 1000.0);

    // timeouts
    first_late_fill = fills.size();
    do begin
      read_timeouts(timeouts, started, ended);
      reads++;
    end while (started <= last_bound);

    // fills made with the freed ids
    for (int i = first_late_fill; i < fills.size(); i++) begin
      fill_t fill = fills[i];
      if (is_long(fill.order_id)) begin
        int order = fill.order_id - LONG_ORDER_FIRST;
        check(!long_ended[order] && fill.lp == WIDE_LP && fill.price == WIDE_PRICE &&
              remaining_lots(fill.order_id, LONG_QTY) == 0,
              $sformatf("fill %s, expected one fill on the wide ask with all the lots left", fill_text(fill)));
        long_ended[order] = 1;
        wide_fills++;
      end else if (is_timer(fill.order_id)) begin
        check(fill.side == SIDE_BID && fill.qty == 1 && fill.lp != TIMER_LP_FIRST + fill.order_id - TIMER_ORDER_FIRST &&
              fill.price >= TIMER_PRICE + fill.order_id - TIMER_ORDER_FIRST,
              $sformatf("rematch fill %s, expected one lot at or above the limit from another timer LP", fill_text(fill)));
        rematch_fills++;
      end else begin
        check(0, $sformatf("fill %s after the timeouts began, for an order that had nothing returned", fill_text(fill)));
      end
    end
    foreach (reports[i])
      if (reports[i].kind == RPT_ORDER_END) begin
        check(is_timer(reports[i].order_id) && reports[i].qty == 1 && reports[i].last,
              $sformatf("%s, expected only timer orders to end, with one lot", report_text(reports[i])));
        order_ends++;
      end
    check(wide_fills > 0, "no waiting sweep took an id that a timeout freed");
    check(timeouts == TIMER_RECORDS, $sformatf("TIMEOUT_COUNT reads %0d after the last bound, expected %0d", timeouts,
                                               TIMER_RECORDS));
    apb_expect(FILL_COUNT, fills.size(), "FILL_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    $display("TIMEOUT_COUNT %0d at %0.2f us after %0d reads, %0d wide fills, %0d rematch fills, %0d timer orders ended",
             timeouts, ended / 1000.0, reads, wide_fills, rematch_fills, order_ends);
  endtask

  // Fill tags across a core reset

  localparam int TAG_LP = 3;
  localparam int TAG_PRICE = 1000;

  // 0.4 us after F1, inside its hold window of 16 ticks of 256 ns
  localparam real LATE_ACCEPT_NS = 400.0;

  task automatic tag_order(int order_id, int qty, bit accept_now);
    int first = fills.size();
    int first_report = reports.size();
    taker_queue.push_back(order_word(order_id, 1'b0, TAG_PRICE, qty));
    wait_fill_count(first + 1, FILL_WAIT, $sformatf("order 0x%0x", order_id));
    expect_fill(first, order_id, SIDE_ASK, TAG_LP, 0, TAG_PRICE, qty);
    if (!accept_now) return;

    respond(first, 1'b1, 0);
    wait_report_count(first_report + 1, REPORT_WAIT, $sformatf("accept of order 0x%0x", order_id));
    expect_report(first_report, RPT_FILL, fills[first].id, order_id, TAG_PRICE, qty, TAG_LP, 0, SIDE_ASK, 1);
  endtask

  task automatic test_reset_tags();
    int f1;
    int f2;
    int first_report;
    longint gap;

    report_allowed[RPT_FILL] = 1;
    report_allowed[RPT_STALE] = 1;
    apb_expect(CONFIG, 8, "TICK_SHIFT");
    apb_expect(HOLD_BASE + 4 * TAG_LP, 16, "HOLD[3]");

    // steps 1 to 3
    push_quote(SIDE_ASK, TAG_LP, 0, TAG_PRICE, 100);
    drain_quotes("quote");
    for (int order = 0; order < 3; order++) tag_order(32'hA1 + order, 5, 1);
    f1 = fills.size();
    tag_order(32'hA4, 10, 0);
    foreach (fills[i]) tags_before_reset[fills[i].id][fills[i].generation] = 1;
    foreach (fills[i]) $display("before rst_n: %s", fill_text(fills[i]));

    // step 4
    core_reset(1);
    wait_core_ready();
    after_reset = 1;

    // step 5, with the reset values of TICK_SHIFT and HOLD
    push_quote(SIDE_ASK, TAG_LP, 0, TAG_PRICE, 100);
    drain_quotes("quote after rst_n");
    for (int order = 0; order < 3; order++) tag_order(32'hB1 + order, 7, 1);
    f2 = fills.size();
    tag_order(32'hB4, 50, 0);
    for (int i = f1 + 1; i < fills.size(); i++) $display("after rst_n: %s", fill_text(fills[i]));

    // step 6
    while ($realtime < fills[f1].cycle * period_ns + LATE_ACCEPT_NS) @(posedge clk);
    gap = cycle - fills[f1].cycle;
    first_report = reports.size();
    respond(f1, 1'b1, 0);
    wait_report_count(first_report + 1, REPORT_WAIT, "late accept of F1");
    $display("F1's accept sent %0d cycles after F1, answered by %s", gap, report_text(reports[first_report]));
    check(!(reports[first_report].kind == RPT_FILL && reports[first_report].order_id == 32'hB4),
          $sformatf("the late accept of F1 (%s) committed order 0xB4: %s", fill_text(fills[f1]),
                    report_text(reports[first_report])));
    expect_report(first_report, RPT_STALE, fills[f1].id, 0, 0, 0, TAG_LP, 0, 0, 0);

    // F2's own accept still commits it
    respond(f2, 1'b1, 0);
    wait_report_count(first_report + 2, REPORT_WAIT, "accept of F2");
    expect_report(first_report + 1, RPT_FILL, fills[f2].id, 32'hB4, TAG_PRICE, 50, TAG_LP, 0, SIDE_ASK, 1);
    apb_expect(STALE_COUNT, 1, "STALE_COUNT");
  endtask

  // Event rate with a hold window per LP

  localparam int BIG_QTY = 1048575;
  localparam int WARM_UP = 1000;
  localparam int SPAN = 6000;

  // Counted at the ports, a window can miss or gain the events that sit between port and engine
  // at its two ends: three fill buffer places and three response places (port register and skid
  // buffer).
  localparam int PORT_SLACK = 6;

  // Burst fills before the merge register and the insert queue are full
  localparam int BURST_LEAD = 12;
  localparam int BURST_ORDERS = 12;

  // The specification gives about 68%, 86% and 100% of the slot rate (the low end of each range)
  // for a long burst. Over 35 fill intervals the
  // cycle count is exact, but which tick boundaries fall in the span moves the figure by a few
  // points, so we allow five.
  localparam int SHARE_TOLERANCE = 5;

  int sustained_events;
  int sustained_fills;
  int sustained_responses;
  int same_slot_pairs;
  real burst_share[3];
  int burst_shift[3] = '{4, 5, 8};
  int burst_expected[3] = '{68, 86, 100};

  function automatic int deadline_slot(fill_t fill);
    return int'((fill.tick_late + fill.hold + 1) % 64);
  endfunction

  task automatic run_sustained();
    longint fills_start;
    longint responses_start;
    longint start;
    int first_fill;
    int ended = 0;
    int orders;

    report_allowed[RPT_ORDER_END] = 1;
    set_tick_shift(8);
    for (int lp = 0; lp < 24; lp++) set_hold(lp, 40 + lp % 24);

    // 24 bids from LPs 0 to 11 and 24 asks from LPs 12 to 23, two tiers each
    for (int lp = 0; lp < 12; lp++)
      for (int tier = 0; tier < 2; tier++) begin
        push_quote(SIDE_BID, lp, tier, 1000 - 2 * lp - tier, BIG_QTY);
        push_quote(SIDE_ASK, 12 + lp, tier, 1100 + 2 * lp + tier, BIG_QTY);
      end
    drain_quotes("full window");

    auto_reject = 1;
    order_stream = 1;
    wait_cycles(WARM_UP);
    fills_start = fills.size();
    responses_start = responses_taken;
    first_fill = fills.size();
    start = cycle;
    wait_cycles(SPAN);
    sustained_fills = fills.size() - fills_start;
    sustained_responses = responses_taken - responses_start;
    sustained_events = sustained_fills + sustained_responses;
    for (int i = first_fill + 1; i < first_fill + sustained_fills; i++)
      if (deadline_slot(fills[i]) == deadline_slot(fills[i - 1])) same_slot_pairs++;

    // every order ends after four rejects from four LPs
    order_stream = 0;
    start = cycle;
    forever begin
      ended = 0;
      foreach (reports[i]) if (reports[i].kind == RPT_ORDER_END) ended++;
      if (taker_queue.size() == 0 && response_queue.size() == 0 && ended == orders_taken) break;
      if (cycle - start > 5000) stop_run($sformatf("%0d of %0d orders ended after the stream stopped", ended, orders_taken));
      @(posedge clk);
    end
    auto_reject = 0;
    orders = ended;
    foreach (reports[i])
      if (reports[i].kind == RPT_ORDER_END)
        check(reports[i].qty == 1 && reports[i].last, $sformatf("order end %s, expected 1 lot unfilled", report_text(reports[i])));
    check(fills.size() == 4 * orders, $sformatf("%0d fills for %0d orders, expected four each", fills.size(), orders));

    $display("sustained: %0d fills and %0d responses in %0d cycles, %0.1f events per 1,000 cycles", sustained_fills,
             sustained_responses, SPAN, 1000.0 * sustained_events / SPAN);
    $display("sustained: %0d of %0d consecutive fills have their deadlines in one fine slot, %0d orders in all",
             same_slot_pairs, sustained_fills - 1, orders);
  endtask

  task automatic run_burst(int run);
    int shift = burst_shift[run];
    int first;
    longint span;

    core_reset(0);
    wait_core_ready();
    fills.delete();
    reports.delete();
    set_tick_shift(shift);
    for (int lp = 0; lp < 48; lp++) set_hold(lp, 24 + lp);

    // A jump of the tick number under 4096 ticks is caught up at one tick a cycle
    wait_cycles(tick_at(longint'(vt_time)) < 4096 ? int'(tick_at(longint'(vt_time))) + 100 : 100);

    // 24 one-lot asks from LPs 0 to 23 and 24 one-lot bids from LPs 24 to 47, best first
    for (int lp = 0; lp < 24; lp++) begin
      push_quote(SIDE_ASK, lp, 0, 1000 + lp, 1);
      push_quote(SIDE_BID, 24 + lp, 0, 900 - lp, 1);
    end
    drain_quotes($sformatf("burst quotes at TICK_SHIFT %0d", shift));

    for (int order = 0; order < BURST_ORDERS; order++)
      taker_queue.push_back(order_word(32'h4000 + 16 * run + order, order % 2, (order % 2) ? 1 : 2000, 4));
    wait_fill_count(4 * BURST_ORDERS, 2000, $sformatf("burst at TICK_SHIFT %0d", shift));

    first = fills.size() - 4 * BURST_ORDERS;
    for (int i = first; i < fills.size(); i++)
      check(fills[i].qty == 1 && fills[i].side == ((fills[i].order_id % 2) ? SIDE_BID : SIDE_ASK),
            $sformatf("burst fill %s", fill_text(fills[i])));
    span = fills[fills.size() - 1].cycle - fills[first + BURST_LEAD].cycle;
    burst_share[run] = 100.0 * 2 * (4 * BURST_ORDERS - BURST_LEAD - 1) / span;
    $display("burst at TICK_SHIFT %0d: fills %0d to %0d in %0d cycles, one every %0.2f cycles, %0.1f%% of the slot rate (specification about %0d%%)",
             shift, BURST_LEAD + 1, 4 * BURST_ORDERS, span, 1.0 * span / (4 * BURST_ORDERS - BURST_LEAD - 1),
             burst_share[run], burst_expected[run]);
  endtask

  task automatic test_insert_rate();
    run_sustained();
    for (int run = 0; run < 3; run++) run_burst(run);

    check(sustained_events >= SPAN / 2 - PORT_SLACK,
          $sformatf("sustained rate %0d events in %0d cycles (%0.1f per 1,000), below one event every two cycles",
                    sustained_events, SPAN, 1000.0 * sustained_events / SPAN));
    for (int run = 0; run < 3; run++)
      check(burst_share[run] >= burst_expected[run] - SHARE_TOLERANCE,
            $sformatf("burst at TICK_SHIFT %0d runs at %0.1f%% of the slot rate, expected about %0d%% (at least %0d%%)",
                      burst_shift[run], burst_share[run], burst_expected[run], burst_expected[run] - SHARE_TOLERANCE));
  endtask

  // An order ended by its fourth excluded LP while it waits for a sweep place

  // Order W takes one lot from each of LPs 10 to 13 at prices 900 to 903, below every other ask,
  // so its returned lots are the best asks and are never pushed out of the window.
  localparam int ENDING_ORDER = 32'h300;
  localparam int ENDING_LP_FIRST = 10;
  localparam int ENDING_PRICE = 900;
  localparam int RESUME_ASKS = 18;
  localparam int RESUME_LPS = 4;

  // Step 5 takes five accepts, which bring every rematch sweep to three fills
  localparam int WAIT_ACCEPTS = 5;

  // Edges from the taken accept to the taken reject of W's fourth LP, each with the accept taken
  // in either phase of the slot. A spacing of 0 cannot occur, since the response port takes one
  // response an edge. The port may hold lpr_ready low for a cycle after a response, so the reject
  // can be taken later than offered, and each spacing must be taken in at least one of its runs.
  localparam int SPACING_FIRST = 1;
  localparam int SPACING_LAST = 24;
  localparam longint RUN_CYCLES = 8000;

  // After W ends, accepts go on until this many have freed an id that no sweep takes
  localparam int IDLE_ACCEPTS = 3;
  localparam int LATE_ACCEPTS = 16;
  localparam int IDLE_WAIT = 200;

  // Order X follows W's end and waits at the port for an id. It should be given the context that
  // W released. The documents do not say which free context a new order gets. We take it to be the
  // lowest, which is W's, because W was the first order after the reset.
  localparam int REUSE_ORDER = 32'h301;
  localparam int REUSE_QTY = 6;
  localparam int REUSE_FILLS = 4;

  // X's asks rank best and no order excludes their LPs, so each fill after them takes the next
  // one: the fourth fill of each rematch sweep still running and X's four, in whatever order the
  // freed ids go. X's sweep ends at its fourth fill with 2 lots left.
  localparam int REUSE_LP_FIRST = 14;
  localparam int REUSE_PRICE = 800;
  localparam int REUSE_ASKS = 8;

  // The first six accepts after W's end go back to back, one for each of those fills, so that ids
  // free faster than one sweep takes them and X can start while other sweeps still wait for ids.
  localparam int BURST_ACCEPTS = 6;

  task automatic set_resume_asks();
    for (int entry = 0; entry < RESUME_ASKS; entry++) push_quote(SIDE_ASK, entry / 4, entry % 4, 1000 + entry, 1);
    drain_quotes("asks");
  endtask

  function automatic bit rematches_at(int count);
    for (int order = 0; order < 4; order++) if (sweep_fills(LONG_ORDER_FIRST + order) != count) return 0;
    return 1;
  endfunction

  // The monitor sees a transfer half a cycle before its edge
  function automatic longint fill_edge(int index);
    return fills[index].cycle + 1;
  endfunction

  function automatic longint report_edge(int index);
    return reports[index].cycle + 1;
  endfunction

  task automatic resume_end_run(int spacing, int phase, output bit failed, output int taken);
    int errors_before = errors;
    int long_first[4];
    int accepted[$];
    int accepts = 0;
    int late = 0;
    int idle = 0;
    int refill;
    int first;
    int fill_base;
    int report_base;
    int response_base;
    int accept_index;
    int accept_report = -1;
    int end_report = -1;
    int reuse_base;
    int reuse_fills[$];
    int reuse_reports[$];
    int reuse_count = 0;
    int reuse_lots;
    int burst[$];
    bit burst_last[$];
    int burst_report;
    int burst_fill;
    bit burst_ids[int];
    longint latency;
    longint release_edge;
    longint accept_edge;
    longint reject_edge;
    longint waited;
    string what;
    string later = "";

    // clean start, generations kept
    core_reset(1);
    release_edge = cycle;
    wait_core_ready();
    fills.delete();
    reports.delete();
    sweep_start.delete();
    for (int lp = 0; lp < HANG_LPS; lp++) set_hold(lp, MAX_HOLD);
    for (int lp = 0; lp < 4; lp++) set_hold(ENDING_LP_FIRST + lp, MAX_HOLD);

    // The timer starts again from tick 0 and catches up at one tick a cycle, and no fill is
    // granted before it reaches the coarse period of venue time.
    while (cycle < release_edge + 100 + (tick_at(longint'(vt_time)) < 4096 ? tick_at(longint'(vt_time)) : 0))
      @(posedge clk);

    // step 1, order W
    for (int lp = 0; lp < 4; lp++) push_quote(SIDE_ASK, ENDING_LP_FIRST + lp, 0, ENDING_PRICE + lp, 1);
    drain_quotes("asks of order W");
    taker_queue.push_back(order_word(ENDING_ORDER, 1'b0, HANG_LIMIT, SHORT_QTY));
    wait_fill_count(4, FILL_WAIT, "order W");
    for (int lp = 0; lp < 4; lp++) expect_fill(lp, ENDING_ORDER, SIDE_ASK, ENDING_LP_FIRST + lp, 0, ENDING_PRICE + lp, 1);
    wait_cycles(SETTLE);
    check(fills.size() == 4, $sformatf("order W made %0d fills, expected 4", fills.size()));

    // step 2
    set_resume_asks();
    for (int order = 0; order < 4; order++) begin
      long_first[order] = fills.size();
      hang_order(LONG_ORDER_FIRST + order, LONG_QTY, order);
    end
    for (int order = 0; open_records() < NUM_PENDING; order++) begin
      if (order % RESUME_LPS == 0) set_resume_asks();
      hang_order(SHORT_ORDER_FIRST + order, SHORT_QTY, order % RESUME_LPS);
    end
    check(open_records() == NUM_PENDING, $sformatf("%0d records open, expected %0d", open_records(), NUM_PENDING));

    // step 3, four rematch sweeps that wait for ids
    set_resume_asks();
    for (int order = 0; order < 4; order++) begin
      first = fills.size();
      reject_and_refill(long_first[order], $sformatf("spacing %0d, step 3, order 0x%0x", spacing,
                                                     LONG_ORDER_FIRST + order), latency);
      check(fills[first].order_id == LONG_ORDER_FIRST + order,
            $sformatf("fill %s, expected the rematch of order 0x%0x", fill_text(fills[first]), LONG_ORDER_FIRST + order));
    end
    expect_sweeps_held($sformatf("spacing %0d, step 3", spacing));

    // step 4, W waits with three LPs excluded
    for (int lp = 0; lp < 3; lp++) begin
      what = $sformatf("spacing %0d, step 4, reject %0d of order W", spacing, lp);
      answer_fill(lp, 1'b0, 0, HANG_WAIT, what, refill);
      if (refill < 0) stop_run($sformatf("%s: no rematch sweep took the freed id", what));
      check(is_long(fills[refill].order_id), $sformatf("%s: fill %s is not for a rematch sweep", what,
                                                       fill_text(fills[refill])));
      expect_sweeps_held(what);
    end

    // step 5
    for (int i = 0; i < fills.size(); i++)
      if (!fills[i].answered && !is_long(fills[i].order_id) && fills[i].order_id != ENDING_ORDER) accepted.push_back(i);
    while (!rematches_at(3)) begin
      int index;
      if (accepts == WAIT_ACCEPTS)
        stop_run($sformatf("spacing %0d: %0d accepts in step 5, and the rematch sweeps are not all at three fills",
                           spacing, accepts));
      index = accepted[accepts];
      what = $sformatf("spacing %0d, step 5, accept %0d", spacing, accepts);
      answer_fill(index, 1'b1, accept_ends_order(index, SHORT_QTY), HANG_WAIT, what, refill);
      accepts++;
      if (refill < 0) stop_run($sformatf("%s: no rematch sweep took the freed id", what));
      check(is_long(fills[refill].order_id), $sformatf("%s: fill %s is not for a rematch sweep", what,
                                                       fill_text(fills[refill])));
      expect_sweeps_held(what);
    end

    // step 6, the accept taken at edge t and W's fourth reject at t + spacing
    fill_base = fills.size();
    report_base = reports.size();
    response_base = responses_taken;
    check(response_queue.size() == 0, "a response is still queued before step 6");

    // The slot phase toggles every cycle from the release of rst_n
    while ((cycle - release_edge) % 2 != phase) @(posedge clk);
    accept_index = accepted[accepts];
    respond(accept_index, 1'b1, 1);
    respond(3, 1'b0, 1 + spacing);
    accepts++;
    waited = 0;
    while (responses_taken < response_base + 2) begin
      @(posedge clk);
      if (++waited > APB_WAIT + spacing) stop_run($sformatf("spacing %0d: lpr_ready stayed low in step 6", spacing));
    end
    accept_edge = response_edges[response_base];
    reject_edge = response_edges[response_base + 1];
    taken = int'(reject_edge - accept_edge);

    // W's ORDER_END
    waited = 0;
    while (end_report < 0 && waited <= REPORT_WAIT) begin
      for (int i = report_base; i < reports.size(); i++)
        if (end_report < 0 && reports[i].kind == RPT_ORDER_END && reports[i].order_id == ENDING_ORDER) end_report = i;
      @(posedge clk);
      waited++;
    end
    for (int i = report_base; i < reports.size(); i++)
      if (accept_report < 0 && reports[i].kind == RPT_FILL && reports[i].id == fills[accept_index].id) accept_report = i;
    if (accept_report < 0) check(0, $sformatf("spacing %0d: no FILL report for the accept at edge t", spacing));
    else expect_report(accept_report, RPT_FILL, fills[accept_index].id, fills[accept_index].order_id,
                       fills[accept_index].price, fills[accept_index].qty, fills[accept_index].lp,
                       fills[accept_index].tier, fills[accept_index].side, accept_ends_order(accept_index, SHORT_QTY));
    if (end_report < 0) begin
      check(0, $sformatf("spacing %0d: no ORDER_END for order W within %0d cycles of its fourth reject", spacing,
                         REPORT_WAIT));
    end else begin
      expect_report(end_report, RPT_ORDER_END, 0, ENDING_ORDER, 0, SHORT_QTY, 0, 0, 0, 1);
      check(end_report > accept_report, $sformatf("spacing %0d: W's ORDER_END came before the FILL of the accept", spacing));
    end

    // order X, once every id is open again
    wait_cycles(SETTLE);
    check(open_records() == NUM_PENDING,
          $sformatf("spacing %0d: %0d records open after W's end, expected %0d", spacing, open_records(), NUM_PENDING));
    for (int lp = 0; lp < REUSE_ASKS / 4; lp++) set_hold(REUSE_LP_FIRST + lp, MAX_HOLD);
    reuse_base = fills.size();
    for (int ask = 0; ask < REUSE_ASKS; ask++)
      push_quote(SIDE_ASK, REUSE_LP_FIRST + ask / 4, ask % 4, REUSE_PRICE + ask, 1);
    drain_quotes("asks of order X");
    taker_queue.push_back(order_word(REUSE_ORDER, 1'b0, HANG_LIMIT, REUSE_QTY));
    wait_cycles(IDLE_WAIT);
    check(taker_queue.size() == 0, $sformatf("spacing %0d: order X was still not taken at the port after %0d cycles",
                                             spacing, IDLE_WAIT));

    // burst of accepts
    burst_report = reports.size();
    burst_fill = fills.size();
    for (int k = 0; k < BURST_ACCEPTS; k++) begin
      burst.push_back(accepted[accepts]);
      burst_ids[fills[accepted[accepts]].id] = 1;
      burst_last.push_back(accept_ends_order(accepted[accepts], SHORT_QTY));
      respond(accepted[accepts], 1'b1, 1);
      accepts++;
      late++;
    end
    wait_cycles(IDLE_WAIT);
    check(fills.size() == burst_fill + BURST_ACCEPTS,
          $sformatf("spacing %0d: %0d fills within %0d cycles of %0d accepts back to back, expected one for each", spacing,
                    fills.size() - burst_fill, IDLE_WAIT, BURST_ACCEPTS));
    for (int i = burst_fill; i < fills.size(); i++)
      check(burst_ids.exists(fills[i].id),
            $sformatf("spacing %0d: fill %s, but only the ids of the accepts back to back are free", spacing,
                      fill_text(fills[i])));
    foreach (burst[k]) begin
      fill_t fill = fills[burst[k]];
      if (burst_report + k >= reports.size())
        check(0, $sformatf("spacing %0d: no FILL report for the accept of %s", spacing, fill_text(fill)));
      else
        expect_report(burst_report + k, RPT_FILL, fill.id, fill.order_id, fill.price, fill.qty, fill.lp, fill.tier,
                      fill.side, burst_last[k]);
    end

    // accepts one at a time, until freed ids stay free
    while (idle < IDLE_ACCEPTS) begin
      int index;
      if (late == LATE_ACCEPTS) begin
        check(0, $sformatf("spacing %0d: after %0d more accepts, freed ids are still taken", spacing, late));
        break;
      end
      index = accepted[accepts];
      what = $sformatf("spacing %0d, accept %0d after W's end", spacing, late);
      answer_fill(index, 1'b1, accept_ends_order(index, SHORT_QTY), IDLE_WAIT, what, refill);
      accepts++;
      late++;
      if (refill < 0) idle++;
    end

    // X's fills, all accepted
    foreach (fills[i]) if (fills[i].order_id == REUSE_ORDER) reuse_fills.push_back(i);
    foreach (reuse_fills[k]) respond(reuse_fills[k], 1'b1, 1);
    wait_cycles(REPORT_WAIT);

    // every fill after X's asks took the best of them left
    for (int i = reuse_base; i < fills.size(); i++) begin
      if (i - reuse_base >= REUSE_ASKS)
        check(0, $sformatf("spacing %0d: fill %s after all asks of order X were taken", spacing, fill_text(fills[i])));
      else
        expect_fill(i, fills[i].order_id, SIDE_ASK, REUSE_LP_FIRST + (i - reuse_base) / 4, (i - reuse_base) % 4,
                    REUSE_PRICE + i - reuse_base, 1);
      if (fills[i].order_id == REUSE_ORDER) reuse_count++;
    end
    check(reuse_count == REUSE_FILLS && reuse_fills.size() == REUSE_FILLS,
          $sformatf("spacing %0d: order X made %0d fills, %0d of them before its accepts, expected %0d", spacing,
                    reuse_count, reuse_fills.size(), REUSE_FILLS));

    // X's reports
    reuse_lots = remaining_lots(REUSE_ORDER, REUSE_QTY);
    foreach (reports[i]) if (reports[i].order_id == REUSE_ORDER) reuse_reports.push_back(i);
    check(reuse_reports.size() == reuse_fills.size() + (reuse_lots > 0),
          $sformatf("spacing %0d: %0d reports for order X after the accepts of its %0d fills with %0d lots left",
                    spacing, reuse_reports.size(), reuse_fills.size(), reuse_lots));
    foreach (reuse_reports[k]) begin
      if (k < reuse_fills.size()) begin
        fill_t fill = fills[reuse_fills[k]];
        expect_report(reuse_reports[k], RPT_FILL, fill.id, REUSE_ORDER, fill.price, fill.qty, fill.lp, fill.tier,
                      fill.side, k == reuse_fills.size() - 1 && reuse_lots == 0);
      end else if (k == reuse_fills.size()) begin
        expect_report(reuse_reports[k], RPT_ORDER_END, 0, REUSE_ORDER, 0, reuse_lots, 0, 0, 0, 1);
      end
    end

    // no fill or report for W after its end, fills only for rematch sweeps and X
    for (int i = 4; i < fills.size(); i++)
      if (fills[i].order_id == ENDING_ORDER)
        check(0, $sformatf("spacing %0d: fill %s for order W at t + %0d, and its ORDER_END at t + %0d", spacing,
                           fill_text(fills[i]), fill_edge(i) - accept_edge,
                           end_report < 0 ? -1 : report_edge(end_report) - accept_edge));
    for (int i = fill_base; i < fills.size(); i++)
      check(is_long(fills[i].order_id) || fills[i].order_id == ENDING_ORDER || fills[i].order_id == REUSE_ORDER,
            $sformatf("spacing %0d: fill %s after step 6, for an order that has no sweep", spacing, fill_text(fills[i])));
    for (int order = 0; order < 4; order++)
      check(sweep_fills(LONG_ORDER_FIRST + order) == 4,
            $sformatf("spacing %0d: the rematch sweep of order 0x%0x made %0d fills, expected four", spacing,
                      LONG_ORDER_FIRST + order, sweep_fills(LONG_ORDER_FIRST + order)));
    foreach (reports[i]) begin
      if (reports[i].order_id == ENDING_ORDER && i != end_report)
        check(0, $sformatf("spacing %0d: report %s for order W at t + %0d, beside its ORDER_END", spacing,
                           report_text(reports[i]), report_edge(i) - accept_edge));
      if (reports[i].kind == RPT_ORDER_END && reports[i].order_id != ENDING_ORDER && reports[i].order_id != REUSE_ORDER)
        check(0, $sformatf("spacing %0d: %s, but only orders W and X can end here", spacing, report_text(reports[i])));
    end
    apb_expect(FILL_COUNT, fills.size(), "FILL_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    apb_expect(TIMEOUT_COUNT, 0, "TIMEOUT_COUNT");

    for (int i = fill_base; i < fills.size(); i++)
      later = {later, $sformatf(" t+%0d 0x%0x", fill_edge(i) - accept_edge, fills[i].order_id)};
    $display("resume_end spacing %0d phase %0d: accept at edge t = %0d (release + %0d), W's fourth reject at t + %0d, W's ORDER_END at t + %0d, fills after t:%s, %0d accepts after the end, order X left %0d lots, %0d errors",
             spacing, phase, accept_edge, accept_edge - release_edge, taken,
             end_report < 0 ? -1 : report_edge(end_report) - accept_edge, later, late, reuse_lots,
             errors - errors_before);
    failed = errors != errors_before;
  endtask

  task automatic test_resume_end();
    int first = SPACING_FIRST;
    int last = SPACING_LAST;
    int spacing;
    bit failed;
    int taken;
    bit covered[int];
    string failing = "";
    string moved = "";

    if ($value$plusargs("spacing=%d", spacing)) begin
      first = spacing;
      last = spacing;
    end

    // about 6,400 cycles a run, two runs a spacing
    watchdog = cycle + 2 * RUN_CYCLES * (last - first + 1);

    report_allowed[RPT_FILL] = 1;
    report_allowed[RPT_ORDER_END] = 1;
    report_allowed[RPT_EVICT] = 1;
    report_allowed[RPT_RETURN_DROPPED] = 1;
    for (spacing = first; spacing <= last; spacing++)
      for (int phase = 0; phase < 2; phase++) begin
        resume_end_run(spacing, phase, failed, taken);
        covered[taken] = 1;
        if (failed) failing = {failing, $sformatf(" %0d/%0d", taken, phase)};
        if (taken != spacing) moved = {moved, $sformatf(" %0d/%0d to %0d", spacing, phase, taken)};
      end
    for (spacing = first; spacing <= last; spacing++)
      check(covered.exists(spacing), $sformatf("no run took W's fourth reject %0d edges after the accept", spacing));
    $display("resume_end: spacings %0d to %0d in both phases, moved by lpr_ready:%s, failing (spacing/phase):%s", first,
             last, moved == "" ? " none" : moved, failing == "" ? " none" : failing);
  endtask

  // Report room
  // An accept, reject or timeout can make two reports. The arbiter grants the next event only
  // while the two-entry report buffer, and the queue and buffer together, have room for both
  // reports of the event granted in the slot before as well as for its own.

  // Each accept of these orders commits 5 of 100 lots, so it makes a FILL and then an ORDER_END
  localparam int ROOM_QTY = 100;
  localparam int ROOM_LOTS = 5;
  localparam int ROOM_PRICE = 1000;
  localparam int ROOM_ACCEPTS = 4;
  localparam int ROOM_ORDER_FIRST = 32'h500;
  localparam int ROOM_REPORT_WAIT = 400;

  // Order W takes one lot from each of LPs 10 to 13 in turn. LP 13 then pulls its quote and the
  // ask side is filled up, so W's fourth reject restores the lot into a full side, evicts the
  // worst filler and ends W.
  localparam int RETURN_ORDER = 32'h520;
  localparam int RETURN_LP_FIRST = 10;
  localparam int RETURN_PRICE = 900;
  localparam int FILLER_LP_FIRST = 30;
  localparam int FILLER_PRICE = 1100;
  localparam int BID_LP_FIRST = 20;
  localparam int BID_PRICE = 500;

  // With rpt_ready low the slice holds 36 reports: two in the output stage, 32 in the queue and
  // two in the buffer. After 34 one-report events an accept still fits and the next event does
  // not, so the sweep of queued quote errors runs across that point.
  localparam int QUEUED_FIRST = 28;
  localparam int QUEUED_LAST = 40;
  localparam int QUEUED_PRICE = 7000;
  localparam int STALL_CYCLES = 40;

  function automatic report_t report_of(report_kind_t kind, int id, int order_id, int price, int qty, int lp, int tier,
                                        bit side, bit last);
    report_t report;
    report.kind = kind;
    report.id = id;
    report.order_id = order_id;
    report.price = price;
    report.qty = qty;
    report.lp = lp;
    report.tier = tier;
    report.side = side;
    report.last = last;
    report.cycle = 0;
    return report;
  endfunction

  function automatic report_t accept_report_of(int index, bit last);
    fill_t fill = fills[index];
    return report_of(RPT_FILL, fill.id, fill.order_id, fill.price, fill.qty, fill.lp, fill.tier, fill.side, last);
  endfunction

  function automatic report_t order_end_report(int order_id, int lots);
    return report_of(RPT_ORDER_END, 0, order_id, 0, lots, 0, 0, 1'b0, 1'b1);
  endfunction

  function automatic bit same_report(report_t seen, report_t expected);
    return seen.kind == expected.kind && seen.id == expected.id && seen.order_id == expected.order_id &&
           seen.price == expected.price && seen.qty == expected.qty && seen.lp == expected.lp &&
           seen.tier == expected.tier && seen.side == expected.side && seen.last == expected.last;
  endfunction

  // Only the first difference is given, since a lost or added report shifts all that follow
  function automatic void expect_reports(int base, report_t expected[$], string what);
    int seen = reports.size() - base;
    check(seen == expected.size(), $sformatf("%s: %0d reports, expected %0d", what, seen, expected.size()));
    for (int k = 0; k < seen && k < expected.size(); k++)
      if (!same_report(reports[base + k], expected[k])) begin
        check(0, $sformatf("%s: report %0d, taken at cycle %0d, is %s, expected %s", what, k,
                           reports[base + k].cycle, report_text(reports[base + k]), report_text(expected[k])));
        return;
      end
    if (seen < expected.size())
      check(0, $sformatf("%s: report %0d missing, expected %s", what, seen, report_text(expected[seen])));
    else if (seen > expected.size())
      check(0, $sformatf("%s: extra report %s at cycle %0d", what, report_text(reports[base + expected.size()]),
                         reports[base + expected.size()].cycle));
  endfunction

  // Waits for the reports, then a while longer for any extra one
  task automatic collect_reports(int count);
    longint start = cycle;
    while (reports.size() < count && cycle - start < ROOM_REPORT_WAIT) @(posedge clk);
    wait_cycles(SETTLE);
  endtask

  // rst_n alone, then the timer catches up with venue time before any fill
  task automatic room_reset();
    longint release_edge;
    core_reset(1);
    release_edge = cycle;
    wait_core_ready();
    fills.delete();
    reports.delete();
    sweep_start.delete();
    while (cycle < release_edge + 100 + (tick_at(longint'(vt_time)) < 4096 ? tick_at(longint'(vt_time)) : 0))
      @(posedge clk);
  endtask

  // An order that takes 5 lots from one quote at its limit and holds the record open
  task automatic one_fill_order(int order_id, bit sell, int limit, int lp, output int index);
    index = fills.size();
    taker_queue.push_back(order_word(order_id, sell, limit, ROOM_QTY));
    wait_fill_count(index + 1, FILL_WAIT, $sformatf("order 0x%0x", order_id));
    expect_fill(index, order_id, sell ? SIDE_BID : SIDE_ASK, lp, 0, limit, ROOM_LOTS);
  endtask

  // Accepts back to back with rpt_ready high
  task automatic room_accepts();
    int index[ROOM_ACCEPTS];
    report_t expected[$];
    int base;
    int edge_base;
    string edges = "";

    for (int k = 0; k < ROOM_ACCEPTS; k++) push_quote(SIDE_ASK, k, 0, ROOM_PRICE + k, ROOM_LOTS);
    drain_quotes("asks of the accepts");
    for (int k = 0; k < ROOM_ACCEPTS; k++) one_fill_order(ROOM_ORDER_FIRST + k, 1'b0, ROOM_PRICE + k, k, index[k]);
    wait_cycles(SETTLE);
    check(fills.size() == ROOM_ACCEPTS, $sformatf("%0d fills for %0d one-fill orders", fills.size(), ROOM_ACCEPTS));

    base = reports.size();
    edge_base = response_edges.size();
    for (int k = 0; k < ROOM_ACCEPTS; k++) begin
      respond(index[k], 1'b1, 1);
      expected.push_back(accept_report_of(index[k], 1'b0));
      expected.push_back(order_end_report(ROOM_ORDER_FIRST + k, ROOM_QTY - ROOM_LOTS));
    end
    collect_reports(base + expected.size());
    expect_reports(base, expected, "accepts back to back");

    // The case needs the responses at the port together, so that they are granted in
    // consecutive slots where room allows.
    check(response_edges.size() == edge_base + ROOM_ACCEPTS,
          $sformatf("%0d responses taken, expected %0d", response_edges.size() - edge_base, ROOM_ACCEPTS));
    for (int k = edge_base; k < response_edges.size(); k++)
      edges = {edges, $sformatf(" %0d", response_edges[k] - response_edges[edge_base])};
    if (response_edges.size() >= edge_base + 3)
      check(response_edges[edge_base + 2] - response_edges[edge_base] <= 3,
            $sformatf("the first three accepts were taken at edges%s, not back to back", edges));
    apb_expect(FILL_COUNT, ROOM_ACCEPTS, "FILL_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    $display("report_room accepts: responses taken at edges%s, %0d reports", edges, reports.size() - base);
  endtask

  // W's fourth reject between two accepts, each event with two reports
  task automatic room_reject();
    logic [127:0] pull;
    int accept_first;
    int accept_second;
    int evicted = WINDOW_DEPTH - 4;
    report_t expected[$];

    room_reset();

    // order W and its three rematches
    for (int lp = 0; lp < 4; lp++) push_quote(SIDE_ASK, RETURN_LP_FIRST + lp, 0, RETURN_PRICE + lp, 1);
    drain_quotes("asks of order W");
    taker_queue.push_back(order_word(RETURN_ORDER, 1'b0, RETURN_PRICE + 3, 1));
    wait_fill_count(1, FILL_WAIT, "order W");
    expect_fill(0, RETURN_ORDER, SIDE_ASK, RETURN_LP_FIRST, 0, RETURN_PRICE, 1);
    for (int lp = 1; lp < 4; lp++) begin
      respond(lp - 1, 1'b0, 0);
      wait_fill_count(lp + 1, FILL_WAIT, $sformatf("rematch %0d of order W", lp));
      expect_fill(lp, RETURN_ORDER, SIDE_ASK, RETURN_LP_FIRST + lp, 0, RETURN_PRICE + lp, 1);
    end

    // LP 13 pulls, the accepts' bids and orders
    pull = quote_word(SIDE_ASK, RETURN_LP_FIRST + 3, 0, RETURN_PRICE + 3, 1);
    pull[QUOTE_OP_LSB +: 2] = QUOTE_OP_PULL;
    quote_queue.push_back(pull);
    for (int k = 0; k < 2; k++) push_quote(SIDE_BID, BID_LP_FIRST + k, 0, BID_PRICE + 1 - k, ROOM_LOTS);
    drain_quotes("pull and bids");
    one_fill_order(ROOM_ORDER_FIRST + 8, 1'b1, BID_PRICE + 1, BID_LP_FIRST, accept_first);
    one_fill_order(ROOM_ORDER_FIRST + 9, 1'b1, BID_PRICE, BID_LP_FIRST + 1, accept_second);

    // LPs 10 to 12 hold their returned lots, and the fillers make the ask side full
    for (int entry = 0; entry < WINDOW_DEPTH - 3; entry++)
      push_quote(SIDE_ASK, FILLER_LP_FIRST + entry / 4, entry % 4, FILLER_PRICE + entry, 1 + entry);
    drain_quotes("full ask side");
    check(fills.size() == 6, $sformatf("%0d fills before the responses, expected 6", fills.size()));

    respond(accept_first, 1'b1, 1);
    respond(3, 1'b0, 1);
    respond(accept_second, 1'b1, 1);
    expected.push_back(accept_report_of(accept_first, 1'b0));
    expected.push_back(order_end_report(ROOM_ORDER_FIRST + 8, ROOM_QTY - ROOM_LOTS));
    expected.push_back(report_of(RPT_EVICT, 0, 0, FILLER_PRICE + evicted, 1 + evicted, FILLER_LP_FIRST + evicted / 4,
                                 evicted % 4, SIDE_ASK, 1'b0));
    expected.push_back(order_end_report(RETURN_ORDER, 1));
    expected.push_back(accept_report_of(accept_second, 1'b0));
    expected.push_back(order_end_report(ROOM_ORDER_FIRST + 9, ROOM_QTY - ROOM_LOTS));
    collect_reports(expected.size());
    expect_reports(0, expected, "reject between accepts");
    apb_expect(FILL_COUNT, 6, "FILL_COUNT");
    apb_expect(QUOTE_REJECT_COUNT, 0, "QUOTE_REJECT_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    apb_expect(TIMEOUT_COUNT, 0, "TIMEOUT_COUNT");
    $display("report_room reject: %0d reports, the eviction and W's end between the two accepts", reports.size());
  endtask

  // Report queue filled behind rpt_ready low

  // Quote error i of a sub-case, with fields that no other quote error has
  function automatic logic [127:0] error_word(int queued, int i);
    logic [127:0] data = quote_word(i % 2, i % NUM_LPS, i % 4, QUEUED_PRICE + 64 * queued + i, 1 + i);
    data[QUOTE_OP_LSB +: 2] = 2'd2;
    return data;
  endfunction

  function automatic report_t error_report(int queued, int i);
    return report_of(RPT_QUOTE_ERROR, 0, 0, QUEUED_PRICE + 64 * queued + i, 1 + i, i % NUM_LPS, i % 4, i % 2, 1'b0);
  endfunction

  // The order between quote port and response port is free, so the accept's reports may stand
  // anywhere among the quote errors, but together.
  task automatic room_queue_run(int queued, output int accept_after);
    int order_id = ROOM_ORDER_FIRST + 16 + queued;
    int index;
    int position = -1;
    report_t quote_reports[$];
    report_t expected[$];

    room_reset();
    push_quote(SIDE_ASK, 0, 0, ROOM_PRICE, ROOM_LOTS);
    drain_quotes("ask of the accept");
    one_fill_order(order_id, 1'b0, ROOM_PRICE, 0, index);

    // quote errors behind rpt_ready low
    @(posedge clk);
    #0.1;
    rpt_ready = 1'b0;
    for (int i = 0; i < queued; i++) begin
      quote_queue.push_back(error_word(queued, i));
      quote_reports.push_back(error_report(queued, i));
    end
    wait_cycles(2 * queued + SETTLE);

    // the accept and one more quote error, offered at one edge
    quote_queue.push_back(error_word(queued, queued));
    quote_reports.push_back(error_report(queued, queued));
    respond(index, 1'b1, 0);
    wait_cycles(STALL_CYCLES);
    #0.1;
    rpt_ready = 1'b1;
    collect_reports(queued + 3);

    foreach (reports[i])
      if (position < 0 && reports[i].kind == RPT_FILL && reports[i].order_id == order_id) position = i;
    check(position >= 0, $sformatf("%0d quote errors queued: no FILL for the accept of order 0x%0x", queued, order_id));
    if (position < 0 || position > quote_reports.size()) position = quote_reports.size();
    for (int k = 0; k <= quote_reports.size(); k++) begin
      if (k == position) begin
        expected.push_back(accept_report_of(index, 1'b0));
        expected.push_back(order_end_report(order_id, ROOM_QTY - ROOM_LOTS));
      end
      if (k < quote_reports.size()) expected.push_back(quote_reports[k]);
    end
    expect_reports(0, expected, $sformatf("%0d quote errors queued", queued));
    apb_expect(ERROR_COUNT, queued + 1, "ERROR_COUNT");
    apb_expect(FILL_COUNT, 1, "FILL_COUNT");
    accept_after = position;
  endtask

  task automatic room_queue();
    int first = QUEUED_FIRST;
    int last = QUEUED_LAST;
    int queued;
    int accept_after;
    bit accept_before = 0;
    bit accept_behind = 0;
    string positions = "";

    if ($value$plusargs("queued=%d", queued)) begin
      first = queued;
      last = queued;
    end
    for (queued = first; queued <= last; queued++) begin
      room_queue_run(queued, accept_after);
      if (accept_after == queued) accept_before = 1;
      if (accept_after == queued + 1) accept_behind = 1;
      positions = {positions, $sformatf(" %0d/%0d", queued, accept_after)};
    end
    $display("report_room queue: quote errors queued / quote errors ahead of the accept:%s", positions);

    // The sweep must reach both sides of the point where room runs out for the accept
    if (first != last) begin
      check(accept_before, "no sub-case granted the accept ahead of the last quote error");
      check(accept_behind, "no sub-case ran out of room for the accept before the last quote error");
    end
  endtask

  // W's fourth fill times out between two accepts

  // LP 13 gets a hold window of 0, so W's fourth record is due at the next fine tick (256 ns at
  // TICK_SHIFT 8), while every other LP keeps the reset hold of 16 ticks, far longer than a
  // sub-case. The fill follows the last reject of W by about ten cycles. Sending that reject 16 to
  // 140 ns into a tick keeps the fill clear of the cycles in which the bench cannot tell its tick,
  // and leaves time for the pull and the fillers before the earliest offer edge.
  localparam int TIMEOUT_HOLD = 0;
  localparam int ALIGN_FIRST_NS = 16;
  localparam int ALIGN_LAST_NS = 140;

  // The timer sets the edge at which the timeout is granted, so the accepts are offered at every
  // edge of a range, counted from the first edge at which venue time reaches the deadline tick.
  // With this RTL the timeout goes between the accepts at offsets of about 2 to 6, and the range
  // leaves some eight edges on either side.
  localparam int OFFSET_FIRST = -6;
  localparam int OFFSET_LAST = 13;

  function automatic longint tick_phase();
    return longint'(vt_time) % (longint'(1) << tick_shift);
  endfunction

  task automatic room_timeout_run(int offset, output string order, output bit adjacent);
    logic [127:0] pull;
    int accept_first;
    int accept_second;
    int first;
    int timed_out;
    int evicted = WINDOW_DEPTH - 4;
    int response_base;
    longint deadline_edge;
    longint offer_edge;
    report_t pairs[3][$];
    string names[3] = '{"A", "T", "C"};
    int position[3];
    int rank[3] = '{0, 1, 2};
    report_t expected[$];
    string what = $sformatf("timeout at offset %0d", offset);

    room_reset();
    set_hold(RETURN_LP_FIRST + 3, TIMEOUT_HOLD);

    // asks of order W, the accepts' bids and orders
    for (int lp = 0; lp < 4; lp++) push_quote(SIDE_ASK, RETURN_LP_FIRST + lp, 0, RETURN_PRICE + lp, 1);
    for (int k = 0; k < 2; k++) push_quote(SIDE_BID, BID_LP_FIRST + k, 0, BID_PRICE + 1 - k, ROOM_LOTS);
    drain_quotes("asks of order W and bids");
    one_fill_order(ROOM_ORDER_FIRST + 10, 1'b1, BID_PRICE + 1, BID_LP_FIRST, accept_first);
    one_fill_order(ROOM_ORDER_FIRST + 11, 1'b1, BID_PRICE, BID_LP_FIRST + 1, accept_second);

    // order W and its three rematches, the last early in a tick
    first = fills.size();
    taker_queue.push_back(order_word(RETURN_ORDER, 1'b0, RETURN_PRICE + 3, 1));
    wait_fill_count(first + 1, FILL_WAIT, "order W");
    expect_fill(first, RETURN_ORDER, SIDE_ASK, RETURN_LP_FIRST, 0, RETURN_PRICE, 1);
    for (int lp = 1; lp < 4; lp++) begin
      if (lp == 3) while (tick_phase() < ALIGN_FIRST_NS || tick_phase() > ALIGN_LAST_NS) @(posedge clk);
      respond(first + lp - 1, 1'b0, 0);
      wait_fill_count(first + lp + 1, FILL_WAIT, $sformatf("rematch %0d of order W", lp));
      expect_fill(first + lp, RETURN_ORDER, SIDE_ASK, RETURN_LP_FIRST + lp, 0, RETURN_PRICE + lp, 1);
    end
    timed_out = first + 3;

    // LP 13 pulls, and the fillers make the ask side full
    pull = quote_word(SIDE_ASK, RETURN_LP_FIRST + 3, 0, RETURN_PRICE + 3, 1);
    pull[QUOTE_OP_LSB +: 2] = QUOTE_OP_PULL;
    quote_queue.push_back(pull);
    for (int entry = 0; entry < WINDOW_DEPTH - 3; entry++)
      push_quote(SIDE_ASK, FILLER_LP_FIRST + entry / 4, entry % 4, FILLER_PRICE + entry, 1 + entry);
    drain_quotes("pull and full ask side");
    check(fills.size() == 6, $sformatf("%s: %0d fills before the accepts, expected 6", what, fills.size()));
    check(fills[timed_out].tick_early == fills[timed_out].tick_late,
          $sformatf("%s: W's fourth fill %s came so close to a tick boundary that its deadline is not known", what,
                    fill_text(fills[timed_out])));

    // the accepts, at two edges in a row
    deadline_edge = cycle + longint'($ceil((fills[timed_out].deadline_ns - $realtime) / period_ns));
    offer_edge = deadline_edge + offset;
    check(offer_edge > cycle, $sformatf("%s: the setup ended at cycle %0d, after the edge %0d for the accepts", what,
                                        cycle, offer_edge));
    response_base = response_edges.size();
    respond(accept_first, 1'b1, offer_edge > cycle ? int'(offer_edge - cycle) : 0);
    respond(accept_second, 1'b1, offer_edge > cycle ? int'(offer_edge - cycle) : 0);
    pairs[0].push_back(accept_report_of(accept_first, 1'b0));
    pairs[0].push_back(order_end_report(ROOM_ORDER_FIRST + 10, ROOM_QTY - ROOM_LOTS));
    pairs[1].push_back(report_of(RPT_EVICT, 0, 0, FILLER_PRICE + evicted, 1 + evicted, FILLER_LP_FIRST + evicted / 4,
                                 evicted % 4, SIDE_ASK, 1'b0));
    pairs[1].push_back(order_end_report(RETURN_ORDER, 1));
    pairs[2].push_back(accept_report_of(accept_second, 1'b0));
    pairs[2].push_back(order_end_report(ROOM_ORDER_FIRST + 11, ROOM_QTY - ROOM_LOTS));
    collect_reports(6);

    // The three events may come in any order that keeps the accepts in turn, each with its reports
    // together
    foreach (pairs[p]) begin
      position[p] = reports.size();
      foreach (reports[i]) if (position[p] == reports.size() && same_report(reports[i], pairs[p][0])) position[p] = i;
    end
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 2; k++)
        if (position[rank[k]] > position[rank[k + 1]]) begin
          int swapped = rank[k];
          rank[k] = rank[k + 1];
          rank[k + 1] = swapped;
        end
    order = "";
    foreach (rank[k]) begin
      expected = {expected, pairs[rank[k]]};
      order = {order, names[rank[k]]};
    end
    expect_reports(0, expected, what);
    check(position[0] < position[2], $sformatf("%s: the second accept reported before the first", what));

    check(response_edges.size() == response_base + 2,
          $sformatf("%s: %0d responses taken, expected 2", what, response_edges.size() - response_base));
    adjacent = response_edges.size() == response_base + 2 &&
               response_edges[response_base + 1] - response_edges[response_base] <= 2;
    apb_expect(FILL_COUNT, 6, "FILL_COUNT");
    apb_expect(QUOTE_REJECT_COUNT, 0, "QUOTE_REJECT_COUNT");
    apb_expect(STALE_COUNT, 0, "STALE_COUNT");
    apb_expect(TIMEOUT_COUNT, 1, "TIMEOUT_COUNT");
  endtask

  task automatic room_timeout();
    int first = OFFSET_FIRST;
    int last = OFFSET_LAST;
    int offset;
    string order;
    bit adjacent;
    bit between = 0;
    string orders = "";

    if ($value$plusargs("offset=%d", offset)) begin
      first = offset;
      last = offset;
    end
    timeouts_possible = 1;
    for (offset = first; offset <= last; offset++) begin
      room_timeout_run(offset, order, adjacent);
      if (order == "ATC" && adjacent) between = 1;
      orders = {orders, $sformatf(" %0d/%s", offset, order)};
      if (!adjacent) orders = {orders, " (accepts apart)"};
    end
    $display("report_room timeout: offset of the accepts from the deadline edge / order of first accept (A), timeout (T) and second accept (C):%s",
             orders);

    // The sweep must reach a timeout granted between the accepts, with the second accept taken
    // right behind the first, so that it was waiting for a grant while the timeout was in flight
    if (first != last) check(between, "no sub-case granted the timeout between the two accepts");
  endtask

  task automatic test_report_room();
    report_allowed[RPT_FILL] = 1;
    report_allowed[RPT_ORDER_END] = 1;
    report_allowed[RPT_EVICT] = 1;
    report_allowed[RPT_QUOTE_ERROR] = 1;
    room_accepts();
    room_reject();
    room_queue();
    room_timeout();
  endtask

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "id_hang": test_id_hang(0);
      "id_hang_timeout": test_id_hang(1);
      "resume_wait": test_resume_wait();
      "resume_timeout": test_resume_timeout();
      "reset_tags": test_reset_tags();
      "insert_rate": test_insert_rate();
      "resume_end": test_resume_end();
      "report_room": test_report_room();
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(SETTLE);
    finish_run();
  end

endmodule
