// Last-look matcher slice for one currency pair
module llme_slice
  import llme_pkg::*;
  import llme_engine_pkg::*;
#(
  parameter int WINDOW_DEPTH = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic taker_valid,
  input  logic [127:0] taker_data,
  output logic taker_ready,

  input  logic quote_valid,
  input  logic [127:0] quote_data,
  output logic quote_ready,

  input  logic lpr_valid,
  input  logic [63:0] lpr_data,
  output logic lpr_ready,

  output logic fill_valid,
  output logic [127:0] fill_data,
  input  logic fill_ready,

  output logic rpt_valid,
  output logic [127:0] rpt_data,
  input  logic rpt_ready,

  input  logic vt_valid,
  input  logic [63:0] vt_time,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Resets
  // The port gates get a synchronizer of their own, placed near the port pins, so that the
  // reset net of every core flop stays off the ready and valid outputs. Its output is asserted
  // asynchronously and stops the handshakes at once, while the core flops clear at the next edge.
  logic core_rst_n;
  logic port_enable;
  logic rst;
  logic apb_rst_n;

  llme_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  assign rst = ~core_rst_n;

  llme_reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_enable)
  );

  llme_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Ingress
  logic core_ready;

  logic order_valid;
  logic order_take;
  logic [ORDER_ID_W-1:0] order_id;
  logic [PRICE_W-1:0] order_limit;
  logic [QTY_W-1:0] order_qty;
  logic order_side;
  logic order_error;

  llme_taker_ingress u_taker_ingress (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .core_ready(core_ready),
    .taker_valid(taker_valid),
    .taker_data(taker_data),
    .taker_ready(taker_ready),
    .out_valid(order_valid),
    .out_ready(order_take),
    .order_id(order_id),
    .limit(order_limit),
    .qty(order_qty),
    .side(order_side),
    .error(order_error)
  );

  logic update_valid;
  logic update_take;
  logic [1:0] update_op;
  logic update_side;
  logic [LP_W-1:0] update_lp;
  logic [TIER_W-1:0] update_tier;
  logic [PRICE_W-1:0] update_price;
  logic [QTY_W-1:0] update_qty;
  logic update_error;

  llme_quote_ingress u_quote_ingress (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .core_ready(core_ready),
    .quote_valid(quote_valid),
    .quote_data(quote_data),
    .quote_ready(quote_ready),
    .out_valid(update_valid),
    .out_ready(update_take),
    .op(update_op),
    .side(update_side),
    .lp(update_lp),
    .tier(update_tier),
    .price(update_price),
    .qty(update_qty),
    .error(update_error)
  );

  logic response_valid;
  logic response_take;
  logic response_accept;
  logic [PENDING_ID_W-1:0] response_id;
  logic [GEN_W-1:0] response_generation;
  logic [LP_W-1:0] response_lp;

  llme_response_ingress u_response_ingress (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .core_ready(core_ready),
    .lpr_valid(lpr_valid),
    .lpr_data(lpr_data),
    .lpr_ready(lpr_ready),
    .out_valid(response_valid),
    .out_ready(response_take),
    .accept(response_accept),
    .pending_id(response_id),
    .generation(response_generation),
    .lp(response_lp)
  );

  // APB registers
  logic [4:0] tick_shift;
  logic [LP_W-1:0] hold_lp;
  logic [HOLD_W-1:0] hold_ticks;
  logic count_stale;
  logic count_quote_reject;
  logic count_error;
  logic count_timeout;
  logic count_fill;

  llme_apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .tick_shift(tick_shift),
    .hold_lp(hold_lp),
    .hold_ticks(hold_ticks),
    .count_stale(count_stale),
    .count_quote_reject(count_quote_reject),
    .count_error(count_error),
    .count_timeout(count_timeout),
    .count_fill(count_fill)
  );

  // Event arbiter
  logic phase_b;
  logic intake;
  logic timeout_valid;
  logic [PENDING_ID_W-1:0] timeout_id;
  logic timeout_take;
  logic id_free_valid;
  logic [PENDING_ID_W-1:0] id_free;
  logic id_claim;
  logic context_free_valid;
  logic [CONTEXT_ID_W-1:0] context_free;
  logic context_allocate;
  logic fill_tick_ok;
  logic insert_room;
  logic [1:0] fill_count;
  logic [SWEEPS-1:0] sweep_valid;
  logic [SWEEP_W-1:0] sweep_free_index;
  logic [2:0] sweep_free_count;
  logic [1:0] report_count;
  logic [1:0] report_level;
  logic [5:0] report_free;

  logic grant_valid;
  event_kind_t grant_kind;
  logic grant_side;
  logic [LP_W-1:0] grant_lp;
  logic [TIER_W-1:0] grant_tier;
  logic [PRICE_W-1:0] grant_price;
  logic [QTY_W-1:0] grant_qty;
  logic [PENDING_ID_W-1:0] grant_id;
  logic [GEN_W-1:0] grant_generation;
  logic record_read_valid;
  logic [PENDING_ID_W-1:0] record_read_id;
  logic [ORDER_ID_W-1:0] grant_order_id;
  logic [SWEEP_W-1:0] grant_sweep;
  logic [CONTEXT_ID_W-1:0] grant_context;
  logic waiting_valid;
  logic [CONTEXT_ID_W-1:0] waiting_id;
  logic resume_take;

  llme_event_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .phase_b(phase_b),
    .quote_valid(update_valid),
    .quote_op(update_op),
    .quote_side(update_side),
    .quote_lp(update_lp),
    .quote_tier(update_tier),
    .quote_price(update_price),
    .quote_qty(update_qty),
    .quote_error(update_error),
    .quote_take(update_take),
    .response_valid(response_valid),
    .response_accept(response_accept),
    .response_id(response_id),
    .response_generation(response_generation),
    .response_lp(response_lp),
    .response_take(response_take),
    .order_valid(order_valid),
    .order_error(order_error),
    .order_id(order_id),
    .order_take(order_take),
    .intake(intake),
    .timeout_valid(timeout_valid),
    .timeout_id(timeout_id),
    .timeout_take(timeout_take),
    .waiting_valid(waiting_valid),
    .waiting_id(waiting_id),
    .resume_take(resume_take),
    .id_free_valid(id_free_valid),
    .id_free(id_free),
    .id_claim(id_claim),
    .context_free_valid(context_free_valid),
    .context_allocate(context_allocate),
    .fill_tick_ok(fill_tick_ok),
    .insert_room(insert_room),
    .fill_count(fill_count),
    .sweep_valid(sweep_valid),
    .sweep_free_index(sweep_free_index),
    .sweep_free_count(sweep_free_count),
    .report_count(report_count),
    .report_level(report_level),
    .report_free(report_free),
    .record_read_valid(record_read_valid),
    .record_read_id(record_read_id),
    .grant_valid(grant_valid),
    .grant_kind(grant_kind),
    .grant_side(grant_side),
    .grant_lp(grant_lp),
    .grant_tier(grant_tier),
    .grant_price(grant_price),
    .grant_qty(grant_qty),
    .grant_id(grant_id),
    .grant_generation(grant_generation),
    .grant_order_id(grant_order_id),
    .grant_sweep(grant_sweep),
    .grant_context(grant_context)
  );

  // Sorted windows
  logic bid_a_valid;
  logic ask_a_valid;
  logic [2:0] win_a_op;
  logic win_a_delete;
  logic [LP_W-1:0] win_a_lp;
  logic [TIER_W-1:0] win_a_tier;
  logic [PRICE_W-1:0] win_a_price;
  logic [ARRIVAL_W-1:0] win_a_arrival;
  logic [PRICE_W-1:0] win_a_limit;
  logic [EXCLUDE_SLOTS-1:0] win_a_exclude_valid;
  logic [EXCLUDE_SLOTS*LP_W-1:0] win_a_exclude_lp;
  logic bid_b_valid;
  logic ask_b_valid;
  logic [2:0] win_b_op;
  logic [WINDOW_DEPTH-1:0] win_b_onehot;
  logic [QTY_W-1:0] win_b_qty;
  window_entry_t win_b_entry;

  logic bid_hit;
  logic [WINDOW_DEPTH-1:0] bid_hit_onehot;
  window_entry_t bid_hit_entry;
  logic bid_more;
  logic bid_dropped;
  logic bid_evicted;
  window_entry_t bid_evicted_entry;
  logic ask_hit;
  logic [WINDOW_DEPTH-1:0] ask_hit_onehot;
  window_entry_t ask_hit_entry;
  logic ask_more;
  logic ask_dropped;
  logic ask_evicted;
  window_entry_t ask_evicted_entry;

  llme_window #(
    .DEPTH(WINDOW_DEPTH),
    .SIDE(SIDE_BID)
  ) u_window_bid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .a_valid(bid_a_valid),
    .a_op(win_a_op),
    .a_delete(win_a_delete),
    .a_lp(win_a_lp),
    .a_tier(win_a_tier),
    .a_price(win_a_price),
    .a_arrival(win_a_arrival),
    .a_limit(win_a_limit),
    .a_exclude_valid(win_a_exclude_valid),
    .a_exclude_lp(win_a_exclude_lp),
    .r_hit(bid_hit),
    .r_hit_onehot(bid_hit_onehot),
    .r_hit_entry(bid_hit_entry),
    .r_more(bid_more),
    .b_valid(bid_b_valid),
    .b_op(win_b_op),
    .b_onehot(win_b_onehot),
    .b_qty(win_b_qty),
    .b_entry(win_b_entry),
    .r_dropped(bid_dropped),
    .r_evicted(bid_evicted),
    .r_evicted_entry(bid_evicted_entry)
  );

  llme_window #(
    .DEPTH(WINDOW_DEPTH),
    .SIDE(SIDE_ASK)
  ) u_window_ask (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .a_valid(ask_a_valid),
    .a_op(win_a_op),
    .a_delete(win_a_delete),
    .a_lp(win_a_lp),
    .a_tier(win_a_tier),
    .a_price(win_a_price),
    .a_arrival(win_a_arrival),
    .a_limit(win_a_limit),
    .a_exclude_valid(win_a_exclude_valid),
    .a_exclude_lp(win_a_exclude_lp),
    .r_hit(ask_hit),
    .r_hit_onehot(ask_hit_onehot),
    .r_hit_entry(ask_hit_entry),
    .r_more(ask_more),
    .b_valid(ask_b_valid),
    .b_op(win_b_op),
    .b_onehot(win_b_onehot),
    .b_qty(win_b_qty),
    .b_entry(win_b_entry),
    .r_dropped(ask_dropped),
    .r_evicted(ask_evicted),
    .r_evicted_entry(ask_evicted_entry)
  );

  // Match and reserve
  pending_record_t record_read;
  logic record_write_valid;
  logic [PENDING_ID_W-1:0] record_write_id;
  pending_record_t record_write;
  logic id_release_valid;
  logic [PENDING_ID_W-1:0] id_release;
  logic id_open_valid;
  logic [PENDING_ID_W-1:0] id_open;
  logic id_close_valid;
  logic [PENDING_ID_W-1:0] id_close;
  logic [NUM_PENDING-1:0] live;

  logic context_read_valid;
  logic [CONTEXT_ID_W-1:0] context_read_id;
  taker_context_t context_read;
  logic context_write_valid;
  logic [CONTEXT_ID_W-1:0] context_write_id;
  taker_context_t context_write;
  logic context_release_valid;
  logic [CONTEXT_ID_W-1:0] context_release_id;
  logic [CONTEXT_ID_W-1:0] record_context_id;
  logic waiting_write_valid;
  logic [CONTEXT_ID_W-1:0] waiting_write_id;
  logic waiting_write;

  logic insert_valid;
  logic [PENDING_ID_W-1:0] insert_id;

  logic [1:0] report_valid;
  logic [127:0] report_first;
  logic [127:0] report_second;

  llme_match #(
    .DEPTH(WINDOW_DEPTH)
  ) u_match (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .phase_b(phase_b),
    .grant_valid(grant_valid),
    .grant_kind(grant_kind),
    .grant_side(grant_side),
    .grant_lp(grant_lp),
    .grant_tier(grant_tier),
    .grant_price(grant_price),
    .grant_qty(grant_qty),
    .grant_id(grant_id),
    .grant_generation(grant_generation),
    .grant_order_id(grant_order_id),
    .grant_sweep(grant_sweep),
    .grant_context(grant_context),
    .intake(intake),
    .order_id(order_id),
    .order_limit(order_limit),
    .order_qty(order_qty),
    .order_side(order_side),
    .intake_context(context_free),
    .sweep_valid(sweep_valid),
    .sweep_free_index(sweep_free_index),
    .sweep_free_count(sweep_free_count),
    .fill_count(fill_count),
    .report_count(report_count),
    .bid_a_valid(bid_a_valid),
    .ask_a_valid(ask_a_valid),
    .win_a_op(win_a_op),
    .win_a_delete(win_a_delete),
    .win_a_lp(win_a_lp),
    .win_a_tier(win_a_tier),
    .win_a_price(win_a_price),
    .win_a_arrival(win_a_arrival),
    .win_a_limit(win_a_limit),
    .win_a_exclude_valid(win_a_exclude_valid),
    .win_a_exclude_lp(win_a_exclude_lp),
    .bid_hit(bid_hit),
    .bid_hit_onehot(bid_hit_onehot),
    .bid_hit_entry(bid_hit_entry),
    .bid_more(bid_more),
    .ask_hit(ask_hit),
    .ask_hit_onehot(ask_hit_onehot),
    .ask_hit_entry(ask_hit_entry),
    .ask_more(ask_more),
    .bid_b_valid(bid_b_valid),
    .ask_b_valid(ask_b_valid),
    .win_b_op(win_b_op),
    .win_b_onehot(win_b_onehot),
    .win_b_qty(win_b_qty),
    .win_b_entry(win_b_entry),
    .bid_dropped(bid_dropped),
    .bid_evicted(bid_evicted),
    .bid_evicted_entry(bid_evicted_entry),
    .ask_dropped(ask_dropped),
    .ask_evicted(ask_evicted),
    .ask_evicted_entry(ask_evicted_entry),
    .record_read(record_read),
    .record_write_valid(record_write_valid),
    .record_write_id(record_write_id),
    .record_write(record_write),
    .id_release_valid(id_release_valid),
    .id_release(id_release),
    .id_open_valid(id_open_valid),
    .id_open(id_open),
    .id_close_valid(id_close_valid),
    .id_close(id_close),
    .live(live),
    .context_read_valid(context_read_valid),
    .context_read(context_read),
    .context_write_valid(context_write_valid),
    .context_write_id(context_write_id),
    .context_write(context_write),
    .context_release_valid(context_release_valid),
    .context_release_id(context_release_id),
    .waiting_write_valid(waiting_write_valid),
    .waiting_write_id(waiting_write_id),
    .waiting_write(waiting_write),
    .insert_valid(insert_valid),
    .insert_id(insert_id),
    .hold_lp(hold_lp),
    .count_stale(count_stale),
    .count_quote_reject(count_quote_reject),
    .count_error(count_error),
    .count_timeout(count_timeout),
    .count_fill(count_fill),
    .report_valid(report_valid),
    .report_first(report_first),
    .report_second(report_second),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready)
  );

  // Pending records
  llme_pending u_pending (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase_b(phase_b),
    .read_valid(record_read_valid),
    .read_id(record_read_id),
    .read_record(record_read),
    .read_context_id(record_context_id),
    .write_valid(record_write_valid),
    .write_id(record_write_id),
    .write_record(record_write),
    .claim(id_claim),
    .free_valid(id_free_valid),
    .free_id(id_free),
    .release_valid(id_release_valid),
    .release_id(id_release),
    .open_valid(id_open_valid),
    .open_id(id_open),
    .close_valid(id_close_valid),
    .close_id(id_close),
    .live(live)
  );

  // Taker contexts
  // A resumed order names its context in the grant, every other event through its record.
  assign context_read_id = (grant_kind == EVENT_RESUME) ? grant_context : record_context_id;

  llme_context u_context (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase_b(phase_b),
    .read_valid(context_read_valid),
    .read_id(context_read_id),
    .read_context(context_read),
    .write_valid(context_write_valid),
    .write_id(context_write_id),
    .write_context(context_write),
    .allocate(context_allocate),
    .free_valid(context_free_valid),
    .free_id(context_free),
    .release_valid(context_release_valid),
    .release_id(context_release_id),
    .waiting_write_valid(waiting_write_valid),
    .waiting_write_id(waiting_write_id),
    .waiting_write(waiting_write),
    .resume_take(resume_take),
    .waiting_valid(waiting_valid),
    .waiting_id(waiting_id)
  );

  // Timeout wheels
  logic [RPT_TIME_W-1:0] time_low;

  llme_timer u_timer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt_valid(vt_valid),
    .vt_time(vt_time),
    .tick_shift(tick_shift),
    .time_low(time_low),
    .fill_tick_ok(fill_tick_ok),
    .core_ready(core_ready),
    .insert_valid(insert_valid),
    .insert_id(insert_id),
    .insert_hold(hold_ticks),
    .insert_room(insert_room),
    .live(live),
    .close_valid(id_close_valid),
    .close_id(id_close),
    .timeout_valid(timeout_valid),
    .timeout_id(timeout_id),
    .timeout_take(timeout_take)
  );

  // Reports
  llme_report u_report (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .phase_b(phase_b),
    .time_low(time_low),
    .report_valid(report_valid),
    .report_first(report_first),
    .report_second(report_second),
    .report_level(report_level),
    .report_free(report_free),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready)
  );

endmodule
