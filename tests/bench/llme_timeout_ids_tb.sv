// Every pending id held by an unanswered fill, then timed out one hold window at a time
`timescale 1ns/1ps

module llme_timeout_ids_tb;

  import llme_pkg::*;

  // The records are made in groups, one per LP, of four one-lot fills from the LP's four ask
  // tiers. Every LP has its own hold window, two ticks longer than the one before, so that each
  // group falls due in a tick of its own and a group's returned lots can never meet the limit of
  // an order that is still open.
  localparam int GROUPS = NUM_LPS;
  localparam int TIERS = 4;
  localparam int WINDOW_DEPTH = 24;
  localparam int KEPT_GROUPS = WINDOW_DEPTH / TIERS;
  localparam int KEPT_FIRST = GROUPS - KEPT_GROUPS;
  localparam int TICK_SHIFT = 4;
  localparam int START_TICK = 100;
  localparam int HOLD_FIRST = 8;
  localparam int HOLD_STEP = 2;
  localparam int PRICE_TOP = 5000;
  localparam int ORDER_FIRST = 32'h1000;
  localparam int PROBE_FIRST = 32'h2000;

  localparam int RST_CYCLES = 12;
  localparam int READY_WAIT = 150;
  localparam int PORT_WAIT = 200;
  localparam int OUTPUT_WAIT = 400;
  localparam int APB_WAIT = 200;
  localparam int QUOTE_GAP = 40;
  localparam int DWELL = 80;
  localparam int QUIET = 200;
  localparam longint WATCHDOG = 80000;

  // A group's reports must be complete this many cycles after venue time reaches the tick after
  // its deadline. The work that can queue ahead of them is one cascade of up to 64 wheel slots,
  // the expiry itself, and four timeouts with the sweeps that each one starts.
  localparam int TIMEOUT_WAIT = 500;

  real period_ns = 1.111;
  string test_name = "timeout_ids";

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
  logic [63:0] vt_time = 64'(START_TICK) << TICK_SHIFT;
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

  // Failure

  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, edge_count, $time, message);
    $fatal(1, "BENCH FAIL");
  endfunction

  initial begin
    #1.0;
    wait (edge_count > WATCHDOG);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG));
  end

  // Groups

  function automatic int hold_of(int group);
    return HOLD_FIRST + HOLD_STEP * group;
  endfunction

  function automatic longint deadline_of(int group);
    return START_TICK + hold_of(group) + 1;
  endfunction

  function automatic int price_of(int group);
    return PRICE_TOP - group;
  endfunction

  // Port words

  function automatic logic [127:0] quote_word(int lp, int tier, int price, int qty);
    logic [127:0] data = '0;
    data[QUOTE_OP_LSB +: 2] = QUOTE_OP_SET;
    data[QUOTE_SIDE_BIT] = SIDE_ASK;
    data[QUOTE_LP_LSB +: LP_W] = LP_W'(lp);
    data[QUOTE_TIER_LSB +: TIER_W] = TIER_W'(tier);
    data[QUOTE_PRICE_LSB +: PRICE_W] = PRICE_W'(price);
    data[QUOTE_QTY_LSB +: QTY_W] = QTY_W'(qty);
    return data;
  endfunction

  // Buy orders only, which sweep the ask side
  function automatic logic [127:0] order_word(int order_id, int limit, int qty);
    logic [127:0] data = '0;
    data[TAKER_ORDER_ID_LSB +: ORDER_ID_W] = ORDER_ID_W'(order_id);
    data[TAKER_LIMIT_LSB +: PRICE_W] = PRICE_W'(limit);
    data[TAKER_QTY_LSB +: QTY_W] = QTY_W'(qty);
    data[TAKER_SIDE_BIT] = 1'b0;
    return data;
  endfunction

  function automatic logic [63:0] accept_word(logic [127:0] fill);
    logic [63:0] data = '0;
    data[LPR_ACCEPT_BIT] = 1'b1;
    data[LPR_ID_LSB +: PENDING_ID_W] = fill[FILL_ID_LSB +: PENDING_ID_W];
    data[LPR_GEN_LSB +: GEN_W] = fill[FILL_GEN_LSB +: GEN_W];
    data[LPR_LP_LSB +: LP_W] = fill[FILL_LP_LSB +: LP_W];
    return data;
  endfunction

  // The tag comes from the fill itself, and every other field is fixed
  function automatic logic [127:0] fill_word(logic [127:0] seen, int order_id, int lp, int tier, int price);
    logic [127:0] data = '0;
    data[FILL_ID_LSB +: PENDING_ID_W] = seen[FILL_ID_LSB +: PENDING_ID_W];
    data[FILL_GEN_LSB +: GEN_W] = seen[FILL_GEN_LSB +: GEN_W];
    data[FILL_LP_LSB +: LP_W] = LP_W'(lp);
    data[FILL_TIER_LSB +: TIER_W] = TIER_W'(tier);
    data[FILL_SIDE_BIT] = SIDE_ASK;
    data[FILL_PRICE_LSB +: PRICE_W] = PRICE_W'(price);
    data[FILL_QTY_LSB +: QTY_W] = QTY_W'(1);
    data[FILL_ORDER_ID_LSB +: ORDER_ID_W] = ORDER_ID_W'(order_id);
    return data;
  endfunction

  // Report without its time field
  function automatic logic [RPT_TIME_LSB-1:0] report_word(report_kind_t kind, int pending_id, int order_id,
                                                          int price, int qty, int lp, int tier, bit side, bit last);
    logic [127:0] data = '0;
    data[RPT_KIND_LSB +: 4] = kind;
    data[RPT_ID_LSB +: PENDING_ID_W] = PENDING_ID_W'(pending_id);
    data[RPT_ORDER_ID_LSB +: ORDER_ID_W] = ORDER_ID_W'(order_id);
    data[RPT_PRICE_LSB +: PRICE_W] = PRICE_W'(price);
    data[RPT_QTY_LSB +: QTY_W] = QTY_W'(qty);
    data[RPT_LP_LSB +: LP_W] = LP_W'(lp);
    data[RPT_TIER_LSB +: TIER_W] = TIER_W'(tier);
    data[RPT_SIDE_BIT] = side;
    data[RPT_LAST_BIT] = last;
    return data[RPT_TIME_LSB-1:0];
  endfunction

  function automatic string report_text(logic [127:0] data);
    return $sformatf("kind %0d id %0d order 0x%0x price %0d qty %0d lp %0d tier %0d side %0d last %0d",
                     data[RPT_KIND_LSB +: 4], data[RPT_ID_LSB +: PENDING_ID_W],
                     data[RPT_ORDER_ID_LSB +: ORDER_ID_W], data[RPT_PRICE_LSB +: PRICE_W],
                     data[RPT_QTY_LSB +: QTY_W], data[RPT_LP_LSB +: LP_W], data[RPT_TIER_LSB +: TIER_W],
                     data[RPT_SIDE_BIT], data[RPT_LAST_BIT]);
  endfunction

  // Expected outputs

  typedef struct {
    int order_id;
    int lp;
    int tier;
    int price;
  } fill_expect_t;

  typedef struct {
    int group;
    int order_id;
    int tier;
    int price;
  } record_t;

  fill_expect_t fills_expected[$];
  logic [RPT_TIME_LSB-1:0] reports_expected[$];
  record_t open_records[int];
  logic [127:0] probe_fills[$];
  int dropped[GROUPS] = '{default: 0};
  bit ended[GROUPS] = '{default: 0};
  longint deadline_edge[GROUPS] = '{default: -1};
  longint latency_low = -1;
  longint latency_high = -1;
  logic [63:0] recent_samples[$];
  int fills_seen = 0;
  int reports_seen = 0;
  bit monitoring = 0;

  // Venue time

  // Sets the sample taken at the next edge and notes the edge at which each deadline is reached
  task automatic present_tick(longint tick);
    @(posedge clk);
    #0.1;
    vt_valid = 1'b1;
    vt_time = 64'(tick) << TICK_SHIFT;
    recent_samples.push_back(vt_time);
    while (recent_samples.size() > 3) void'(recent_samples.pop_front());
    for (int group = 0; group < GROUPS; group++)
      if (deadline_edge[group] < 0 && tick >= deadline_of(group)) deadline_edge[group] = edge_count + 1;
  endtask

  function automatic bit recent_time(logic [RPT_TIME_W-1:0] time_low);
    foreach (recent_samples[i])
      if (recent_samples[i][RPT_TIME_W-1:0] == time_low) return 1;
    return 0;
  endfunction

  // Monitor
  // Outputs are read on the falling edge, and with both readies held high every valid seen
  // there is a transfer at the next rising edge.

  function automatic void take_fill(logic [127:0] data);
    fill_expect_t expected;
    int pending_id = int'(data[FILL_ID_LSB +: PENDING_ID_W]);
    record_t record;

    fills_seen++;
    if (fills_expected.size() == 0)
      fail($sformatf("unexpected fill: id %0d lp %0d tier %0d price %0d qty %0d order 0x%0x", pending_id,
                     data[FILL_LP_LSB +: LP_W], data[FILL_TIER_LSB +: TIER_W], data[FILL_PRICE_LSB +: PRICE_W],
                     data[FILL_QTY_LSB +: QTY_W], data[FILL_ORDER_ID_LSB +: ORDER_ID_W]));
    expected = fills_expected.pop_front();
    if (data !== fill_word(data, expected.order_id, expected.lp, expected.tier, expected.price))
      fail($sformatf("fill 0x%032x, expected order 0x%0x lp %0d tier %0d price %0d qty 1 on the ask side", data,
                     expected.order_id, expected.lp, expected.tier, expected.price));
    if (open_records.exists(pending_id)) fail($sformatf("fill reuses pending id %0d, which is still open", pending_id));

    record.group = (expected.order_id < PROBE_FIRST) ? expected.order_id - ORDER_FIRST : -1;
    record.order_id = expected.order_id;
    record.tier = expected.tier;
    record.price = expected.price;
    open_records[pending_id] = record;
    if (record.group < 0) probe_fills.push_back(data);
  endfunction

  // Timeout reports may come in any order within a group, but never before the group's deadline
  // tick has been presented
  function automatic void check_due(int group, string what);
    if (deadline_edge[group] < 0 || deadline_edge[group] > edge_count)
      fail($sformatf("%s at venue tick %0d, before the deadline tick %0d (hold %0d from tick %0d)", what,
                     vt_time >> TICK_SHIFT, deadline_of(group), hold_of(group), START_TICK));
  endfunction

  function automatic void take_dropped(logic [127:0] data);
    int pending_id = int'(data[RPT_ID_LSB +: PENDING_ID_W]);
    record_t record;

    if (!open_records.exists(pending_id))
      fail($sformatf("RETURN_DROPPED for pending id %0d, which is not open: %s", pending_id, report_text(data)));
    record = open_records[pending_id];
    if (record.group < 0 || record.group >= KEPT_FIRST)
      fail($sformatf("RETURN_DROPPED for pending id %0d, whose live entry is still in the window", pending_id));
    check_due(record.group, $sformatf("timeout of pending id %0d", pending_id));
    if (data[RPT_TIME_LSB-1:0] !== report_word(RPT_RETURN_DROPPED, pending_id, record.order_id, record.price, 1,
                                               record.group, record.tier, SIDE_ASK, 0))
      fail($sformatf("RETURN_DROPPED of pending id %0d has the wrong fields: %s", pending_id, report_text(data)));
    open_records.delete(pending_id);
    dropped[record.group]++;
  endfunction

  function automatic void take_order_end(logic [127:0] data);
    int group = int'(data[RPT_ORDER_ID_LSB +: ORDER_ID_W]) - ORDER_FIRST;
    int closed[$];

    check_due(group, $sformatf("ORDER_END of order 0x%0x", ORDER_FIRST + group));
    if (ended[group]) fail($sformatf("a second ORDER_END for order 0x%0x", ORDER_FIRST + group));
    if (group < KEPT_FIRST && dropped[group] != TIERS)
      fail($sformatf("ORDER_END of order 0x%0x after %0d of its %0d RETURN_DROPPED reports", ORDER_FIRST + group,
                     dropped[group], TIERS));
    if (data[RPT_TIME_LSB-1:0] !== report_word(RPT_ORDER_END, 0, ORDER_FIRST + group, 0, TIERS, 0, 0, 0, 1))
      fail($sformatf("ORDER_END of order 0x%0x should give %0d unfilled lots and last: %s", ORDER_FIRST + group,
                     TIERS, report_text(data)));
    foreach (open_records[id]) if (open_records[id].group == group) closed.push_back(id);
    foreach (closed[i]) open_records.delete(closed[i]);
    ended[group] = 1;

    if (latency_low < 0 || edge_count + 1 - deadline_edge[group] < latency_low)
      latency_low = edge_count + 1 - deadline_edge[group];
    if (edge_count + 1 - deadline_edge[group] > latency_high) latency_high = edge_count + 1 - deadline_edge[group];
  endfunction

  function automatic void take_report(logic [127:0] data);
    report_kind_t kind = report_kind_t'(data[RPT_KIND_LSB +: 4]);
    int order_id = int'(data[RPT_ORDER_ID_LSB +: ORDER_ID_W]);

    reports_seen++;
    if (!recent_time(data[RPT_TIME_LSB +: RPT_TIME_W]))
      fail($sformatf("report time %0d is not one of the latest venue time samples", data[RPT_TIME_LSB +: RPT_TIME_W]));

    if (kind == RPT_RETURN_DROPPED) begin
      take_dropped(data);
    end else if (kind == RPT_ORDER_END && order_id >= ORDER_FIRST && order_id < ORDER_FIRST + GROUPS) begin
      take_order_end(data);
    end else begin
      if (reports_expected.size() == 0) fail($sformatf("unexpected report: %s", report_text(data)));
      if (data[RPT_TIME_LSB-1:0] !== reports_expected[0])
        fail($sformatf("report %s, expected %s", report_text(data), report_text({26'b0, reports_expected[0]})));
      void'(reports_expected.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    if (monitoring) begin
      if ($isunknown({taker_ready, quote_ready, lpr_ready, fill_valid, rpt_valid}))
        fail("a control output is unknown after reset");
      if (fill_valid === 1'b1 && fill_ready === 1'b1) take_fill(fill_data);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_report(rpt_data);
    end
  end

  // Input ports

  task automatic send_quote(int lp, int tier, int price, int qty);
    int waited = 0;
    @(posedge clk);
    #0.1;
    quote_valid = 1'b1;
    quote_data = quote_word(lp, tier, price, qty);
    forever begin
      @(negedge clk);
      if (quote_ready === 1'b1) break;
      if (++waited > PORT_WAIT) fail("quote_ready stayed low");
    end
    @(posedge clk);
    #0.1;
    quote_valid = 1'b0;
  endtask

  task automatic send_order(int order_id, int limit, int qty);
    int waited = 0;
    @(posedge clk);
    #0.1;
    taker_valid = 1'b1;
    taker_data = order_word(order_id, limit, qty);
    forever begin
      @(negedge clk);
      if (taker_ready === 1'b1) break;
      if (++waited > PORT_WAIT) fail("taker_ready stayed low");
    end
    @(posedge clk);
    #0.1;
    taker_valid = 1'b0;
  endtask

  task automatic send_accept(logic [127:0] fill);
    int waited = 0;
    @(posedge clk);
    #0.1;
    lpr_valid = 1'b1;
    lpr_data = accept_word(fill);
    forever begin
      @(negedge clk);
      if (lpr_ready === 1'b1) break;
      if (++waited > PORT_WAIT) fail("lpr_ready stayed low");
    end
    @(posedge clk);
    #0.1;
    lpr_valid = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(string what);
    longint start = edge_count;
    while (fills_expected.size() > 0 || reports_expected.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > OUTPUT_WAIT)
        fail($sformatf("%s: %0d fills and %0d reports still missing after %0d cycles", what, fills_expected.size(),
                       reports_expected.size(), OUTPUT_WAIT));
    end
  endtask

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
      if (++waited > APB_WAIT) fail($sformatf("APB access to 0x%03x never completed", address));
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
    if (error) fail($sformatf("APB write of 0x%0x to 0x%03x erred", wdata, address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, address, 0, rdata, error);
    if (error) fail($sformatf("APB read of %s erred", name));
    if (rdata !== expected) fail($sformatf("%s reads %0d, expected %0d", name, rdata, expected));
  endtask

  // Start up

  task automatic start_up();
    logic [31:0] rdata;
    bit error = 1'b1;
    int waited = 0;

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
    while (!(taker_ready === 1'b1 && quote_ready === 1'b1 && lpr_ready === 1'b1)) begin
      @(posedge clk);
      if (++waited > READY_WAIT) fail("readies did not rise after reset");
    end
    monitoring = 1;
    recent_samples.push_back(vt_time);

    // every access errs until the core is ready
    for (int poll = 0; poll < 20 && error; poll++) apb_access(1'b0, 12'h004, 0, rdata, error);
    if (error || rdata !== 32'd1) fail("STATUS never read 1 without an error");
  endtask

  // Records

  // Four one-lot asks per group at one price, then a buy of four lots limited to that price. From
  // the seventh group on, each set pushes out one emptied entry of the group six before it.
  task automatic make_group(int group);
    int order_id = ORDER_FIRST + group;

    for (int tier = 0; tier < TIERS; tier++) begin
      send_quote(group, tier, price_of(group), 1);
      if (group >= KEPT_GROUPS)
        reports_expected.push_back(report_word(RPT_EVICT, 0, 0, price_of(group - KEPT_GROUPS), 0,
                                               group - KEPT_GROUPS, TIERS - 1 - tier, SIDE_ASK, 0));
    end
    wait_cycles(QUOTE_GAP);
    wait_outputs($sformatf("quotes of LP %0d", group));

    for (int tier = 0; tier < TIERS; tier++) fills_expected.push_back(fill_expect_t'{order_id, group, tier, price_of(group)});
    send_order(order_id, price_of(group), TIERS);
    wait_outputs($sformatf("order 0x%0x", order_id));
  endtask

  // Timeouts

  task automatic time_out_group(int group);
    longint start;
    string missing;

    present_tick(deadline_of(group) - 1);
    wait_cycles(DWELL);
    present_tick(deadline_of(group));
    wait_cycles(DWELL);
    present_tick(deadline_of(group) + 1);

    start = edge_count;
    while (!ended[group]) begin
      @(posedge clk);
      if (edge_count - start > TIMEOUT_WAIT) begin
        missing = "";
        foreach (open_records[id])
          if (open_records[id].group == group) missing = {missing, $sformatf(" %0d", id)};
        fail($sformatf("LP %0d, deadline tick %0d: no timeout within %0d cycles of tick %0d for pending ids%s",
                       group, deadline_of(group), TIMEOUT_WAIT, deadline_of(group) + 1, missing));
      end
    end
    apb_expect(12'h01c, TIERS * (group + 1), "TIMEOUT_COUNT");
  endtask

  // Returned lots

  // The six groups whose live entries stayed in the window got their lots back into them. Each
  // probe takes the four lots of the best group left and accepts them.
  task automatic probe_returned();
    for (int probe = 0; probe < KEPT_GROUPS; probe++) begin
      int group = GROUPS - 1 - probe;
      int order_id = PROBE_FIRST + probe;

      for (int tier = 0; tier < TIERS; tier++) fills_expected.push_back(fill_expect_t'{order_id, group, tier, price_of(group)});
      send_order(order_id, price_of(KEPT_FIRST), TIERS);
      wait_outputs($sformatf("probe 0x%0x", order_id));

      foreach (probe_fills[i]) begin
        logic [127:0] fill = probe_fills[i];
        reports_expected.push_back(report_word(RPT_FILL, int'(fill[FILL_ID_LSB +: PENDING_ID_W]), order_id,
                                               price_of(group), 1, group, i, SIDE_ASK, i == TIERS - 1));
        send_accept(fill);
        open_records.delete(int'(fill[FILL_ID_LSB +: PENDING_ID_W]));
      end
      probe_fills.delete();
      wait_outputs($sformatf("accepts of probe 0x%0x", order_id));
    end

    // nothing is left on the ask side
    reports_expected.push_back(report_word(RPT_ORDER_END, 0, PROBE_FIRST + KEPT_GROUPS, 0, 1, 0, 0, 0, 1));
    send_order(PROBE_FIRST + KEPT_GROUPS, 24'hffffff, 1);
    wait_outputs("last probe");
  endtask

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "timeout_ids") fail($sformatf("unknown test %s", test_name));
    start_up();

    apb_write(12'h000, TICK_SHIFT);
    for (int lp = 0; lp < GROUPS; lp++) apb_write(12'h100 + 12'(4 * lp), hold_of(lp));

    for (int group = 0; group < GROUPS; group++) make_group(group);
    if (open_records.size() != NUM_PENDING)
      fail($sformatf("%0d records open after %0d fills, expected every pending id", open_records.size(), fills_seen));
    $display("all %0d pending ids held by unanswered fills at tick %0d, deadlines %0d to %0d", NUM_PENDING, START_TICK,
             deadline_of(0), deadline_of(GROUPS - 1));

    for (int group = 0; group < GROUPS; group++) time_out_group(group);
    if (open_records.size() != 0) fail($sformatf("%0d records still open after the last deadline", open_records.size()));

    probe_returned();

    apb_expect(12'h01c, NUM_PENDING, "TIMEOUT_COUNT");
    apb_expect(12'h020, NUM_PENDING + WINDOW_DEPTH, "FILL_COUNT");
    apb_expect(12'h010, 0, "STALE_COUNT");
    apb_expect(12'h014, 0, "QUOTE_REJECT_COUNT");
    apb_expect(12'h018, 0, "ERROR_COUNT");
    wait_cycles(QUIET);

    $display("each ORDER_END came %0d to %0d cycles after its deadline tick was presented", latency_low,
             latency_high);
    $display("test=%s done at cycle %0d: %0d fills, %0d reports, %0d timeouts checked", test_name, edge_count,
             fills_seen, reports_seen, NUM_PENDING);
    $display("BENCH PASS");
    $finish;
  end

endmodule
