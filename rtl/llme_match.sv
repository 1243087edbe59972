// Slot pipeline of the event engine: window lookups and changes, provisional fills, taker
// contexts and the sweep table. Each granted event runs phase A (lookup, maybe delete) and phase B
// (change) on the window of its side, reads its record and context on the fixed memory schedule,
// and leaves its reports for the report unit in the A cycle after its slot. The sweep table keeps
// a full copy of each sweeping order's context, so a fill needs no context read and every change
// made by a response is applied to both the table and the context memory.
module llme_match
  import llme_pkg::*;
  import llme_engine_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic port_enable,
  input  logic phase_b,

  // Grant, valid in the B cycle before its slot
  input  logic grant_valid,
  input  event_kind_t grant_kind,
  input  logic grant_side,
  input  logic [LP_W-1:0] grant_lp,
  input  logic [TIER_W-1:0] grant_tier,
  input  logic [PRICE_W-1:0] grant_price,
  input  logic [QTY_W-1:0] grant_qty,
  input  logic [PENDING_ID_W-1:0] grant_id,
  input  logic [GEN_W-1:0] grant_generation,
  input  logic [ORDER_ID_W-1:0] grant_order_id,
  input  logic [SWEEP_W-1:0] grant_sweep,
  input  logic [CONTEXT_ID_W-1:0] grant_context,

  // New order, taken at a grant edge together with its first fill
  input  logic intake,
  input  logic [ORDER_ID_W-1:0] order_id,
  input  logic [PRICE_W-1:0] order_limit,
  input  logic [QTY_W-1:0] order_qty,
  input  logic order_side,
  input  logic [CONTEXT_ID_W-1:0] intake_context,

  // State seen by the arbiter
  output logic [SWEEPS-1:0] sweep_valid,
  output logic [SWEEP_W-1:0] sweep_free_index,
  output logic [2:0] sweep_free_count,
  output logic [1:0] fill_count,
  output logic [1:0] report_count,

  // Window phase A
  output logic bid_a_valid,
  output logic ask_a_valid,
  output logic [2:0] win_a_op,
  output logic win_a_delete,
  output logic [LP_W-1:0] win_a_lp,
  output logic [TIER_W-1:0] win_a_tier,
  output logic [PRICE_W-1:0] win_a_price,
  output logic [ARRIVAL_W-1:0] win_a_arrival,
  output logic [PRICE_W-1:0] win_a_limit,
  output logic [EXCLUDE_SLOTS-1:0] win_a_exclude_valid,
  output logic [EXCLUDE_SLOTS*LP_W-1:0] win_a_exclude_lp,

  // Window phase A results
  // Only the fields that the fill and the reports use are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic bid_hit,
  input  logic [DEPTH-1:0] bid_hit_onehot,
  input  window_entry_t bid_hit_entry,
  input  logic bid_more,
  input  logic ask_hit,
  input  logic [DEPTH-1:0] ask_hit_onehot,
  input  window_entry_t ask_hit_entry,
  input  logic ask_more,
  /* verilator lint_on UNUSEDSIGNAL */

  // Window phase B
  output logic bid_b_valid,
  output logic ask_b_valid,
  output logic [2:0] win_b_op,
  output logic [DEPTH-1:0] win_b_onehot,
  output logic [QTY_W-1:0] win_b_qty,
  output window_entry_t win_b_entry,

  // Window phase B results
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic bid_dropped,
  input  logic bid_evicted,
  input  window_entry_t bid_evicted_entry,
  input  logic ask_dropped,
  input  logic ask_evicted,
  input  window_entry_t ask_evicted_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pending records, the record registered from the A cycle of its slot
  input  pending_record_t record_read,
  output logic record_write_valid,
  output logic [PENDING_ID_W-1:0] record_write_id,
  output pending_record_t record_write,
  output logic id_release_valid,
  output logic [PENDING_ID_W-1:0] id_release,
  output logic id_open_valid,
  output logic [PENDING_ID_W-1:0] id_open,
  output logic id_close_valid,
  output logic [PENDING_ID_W-1:0] id_close,
  input  logic [NUM_PENDING-1:0] live,

  // Taker contexts, the context registered from the B cycle of its slot
  output logic context_read_valid,
  input  taker_context_t context_read,
  output logic context_write_valid,
  output logic [CONTEXT_ID_W-1:0] context_write_id,
  output taker_context_t context_write,
  output logic context_release_valid,
  output logic [CONTEXT_ID_W-1:0] context_release_id,

  // Orders waiting for a sweep entry
  output logic waiting_write_valid,
  output logic [CONTEXT_ID_W-1:0] waiting_write_id,
  output logic waiting_write,

  // Deadline of a new record
  output logic insert_valid,
  output logic [PENDING_ID_W-1:0] insert_id,
  output logic [LP_W-1:0] hold_lp,

  // Counter pulses
  output logic count_stale,
  output logic count_quote_reject,
  output logic count_error,
  output logic count_timeout,
  output logic count_fill,

  // Reports, offered in the A cycle after a slot
  output logic [1:0] report_valid,
  output logic [127:0] report_first,
  output logic [127:0] report_second,

  // Provisional fill port
  output logic fill_valid,
  output logic [127:0] fill_data,
  input  logic fill_ready
);

  // ---------------------------------------------------------------------------------------
  // Sweep table
  // ---------------------------------------------------------------------------------------

  logic [SWEEPS-1:0] sweep_used;
  logic [CONTEXT_ID_W-1:0] sweep_context [SWEEPS];
  logic [ORDER_ID_W-1:0] sweep_order [SWEEPS];
  logic [PRICE_W-1:0] sweep_limit [SWEEPS];
  logic [QTY_W-1:0] sweep_remaining [SWEEPS];
  logic sweep_side [SWEEPS];
  logic [OPEN_COUNT_W-1:0] sweep_open [SWEEPS];
  logic [EXCLUDE_SLOTS-1:0] sweep_exclude_valid [SWEEPS];
  logic [EXCLUDE_SLOTS*LP_W-1:0] sweep_exclude_lp [SWEEPS];
  logic [2:0] sweep_fills [SWEEPS];

  assign sweep_valid = sweep_used;

  // A new order takes the lowest free entry; the arbiter grants its first fill with the same index.
  logic [SWEEP_W-1:0] grant_sweep_next;

  assign grant_sweep_next = sweep_free_index;

  always_comb begin
    sweep_free_index = '0;
    sweep_free_count = '0;
    for (int entry = SWEEPS - 1; entry >= 0; entry--) begin
      if (!sweep_used[entry]) begin
        sweep_free_index = SWEEP_W'(entry);
        sweep_free_count = sweep_free_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Prepare, in the B cycle before the slot
  // ---------------------------------------------------------------------------------------

  // Changes that the slot now in phase B makes at the end of this cycle, used here to forward
  // them into the next slot's operands
  logic [SWEEPS-1:0] sweep_stop;
  logic [SWEEPS-1:0] sweep_update;
  logic [EXCLUDE_SLOTS-1:0] update_exclude_valid;
  logic [EXCLUDE_SLOTS*LP_W-1:0] update_exclude_lp;

  logic grant_fill;
  logic grant_record;
  logic grant_resume;
  logic grant_squashed;
  logic grant_live;

  assign grant_fill = grant_valid & (grant_kind == EVENT_FILL);
  assign grant_record = grant_valid & ((grant_kind == EVENT_ACCEPT) | (grant_kind == EVENT_REJECT)
                                       | (grant_kind == EVENT_TIMEOUT));
  assign grant_resume = grant_valid & (grant_kind == EVENT_RESUME);
  assign grant_squashed = grant_fill & sweep_stop[grant_sweep];
  assign grant_live = (live[grant_id] & ~(id_close_valid & (id_close == grant_id)))
                    | (id_open_valid & (id_open == grant_id));

  // Context read for the slot, addressed by the record on its way into its register, or by the
  // grant for an order that waits for a sweep entry
  assign context_read_valid = phase_b & (grant_record | grant_resume);

  // Slot registers for phase A
  logic slot_a_valid;
  event_kind_t slot_a_kind;
  logic slot_a_squashed;
  logic slot_a_live;
  logic slot_a_side;
  logic [LP_W-1:0] slot_a_lp;
  logic [TIER_W-1:0] slot_a_tier;
  logic [PRICE_W-1:0] slot_a_price;
  logic [QTY_W-1:0] slot_a_qty;
  logic [PENDING_ID_W-1:0] slot_a_id;
  logic [GEN_W-1:0] slot_a_generation;
  logic [ORDER_ID_W-1:0] slot_a_order_id;
  logic [SWEEP_W-1:0] slot_a_sweep;
  logic [CONTEXT_ID_W-1:0] slot_a_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_a_valid <= 1'b0;
      slot_a_squashed <= 1'b0;
    end else if (phase_b) begin
      slot_a_valid <= grant_valid & ~grant_squashed;
      slot_a_squashed <= grant_squashed;
    end
  end

  logic slot_a_clk;

  llme_clock_gate u_slot_a_gate (
    .clk(clk),
    .enable(phase_b),
    .test_enable(scan_en),
    .gated_clk(slot_a_clk)
  );

  always_ff @(posedge slot_a_clk) begin
    slot_a_kind <= grant_kind;
    slot_a_live <= grant_live;
    slot_a_side <= grant_side;
    slot_a_lp <= grant_lp;
    slot_a_tier <= grant_tier;
    slot_a_price <= grant_price;
    slot_a_qty <= grant_qty;
    slot_a_id <= grant_id;
    slot_a_generation <= grant_generation;
    slot_a_order_id <= grant_order_id;
    slot_a_sweep <= grant_sweep;
    slot_a_context <= grant_context;
  end

  // Window operands for phase A
  // A fill sweeps the side opposite to its order. A response looks on both sides, because its
  // record (and so its side) only arrives from memory in phase A.
  logic fill_order_side;
  logic [EXCLUDE_SLOTS-1:0] fill_exclude_valid;
  logic [EXCLUDE_SLOTS*LP_W-1:0] fill_exclude_lp;

  assign fill_order_side = sweep_side[grant_sweep];
  assign fill_exclude_valid = sweep_update[grant_sweep] ? update_exclude_valid
                                                        : sweep_exclude_valid[grant_sweep];
  assign fill_exclude_lp = sweep_update[grant_sweep] ? update_exclude_lp
                                                     : sweep_exclude_lp[grant_sweep];

  always_ff @(posedge clk) begin
    if (rst) begin
      bid_a_valid <= 1'b0;
      ask_a_valid <= 1'b0;
    end else if (phase_b) begin
      bid_a_valid <= 1'b0;
      ask_a_valid <= 1'b0;
      if (grant_valid && !grant_squashed) begin
        case (grant_kind)
          EVENT_QUOTE_SET, EVENT_QUOTE_PULL: begin
            bid_a_valid <= grant_side == SIDE_BID;
            ask_a_valid <= grant_side == SIDE_ASK;
          end
          EVENT_FILL: begin
            bid_a_valid <= fill_order_side == 1'b1;
            ask_a_valid <= fill_order_side == 1'b0;
          end
          EVENT_ACCEPT, EVENT_REJECT, EVENT_TIMEOUT: begin
            bid_a_valid <= grant_live;
            ask_a_valid <= grant_live;
          end
          default: begin
          end
        endcase
      end
    end else begin
      bid_a_valid <= 1'b0;
      ask_a_valid <= 1'b0;
    end
  end

  logic window_a_clk;

  llme_clock_gate u_window_a_gate (
    .clk(clk),
    .enable(phase_b),
    .test_enable(scan_en),
    .gated_clk(window_a_clk)
  );

  always_ff @(posedge window_a_clk) begin
    win_a_lp <= grant_lp;
    win_a_tier <= grant_tier;
    win_a_limit <= sweep_limit[grant_sweep];
    win_a_exclude_valid <= fill_exclude_valid;
    win_a_exclude_lp <= fill_exclude_lp;
    win_a_delete <= (grant_kind == EVENT_QUOTE_SET) | (grant_kind == EVENT_QUOTE_PULL);
    case (grant_kind)
      EVENT_QUOTE_SET: win_a_op <= WIN_A_FIND_LIVE;
      EVENT_QUOTE_PULL: win_a_op <= WIN_A_FIND_PULL;
      EVENT_FILL: win_a_op <= WIN_A_FIND_BEST;
      EVENT_ACCEPT, EVENT_REJECT, EVENT_TIMEOUT: win_a_op <= WIN_A_FIND_EQUAL;
      default: win_a_op <= WIN_A_NONE;
    endcase
  end

  assign win_a_price = record_read.price;
  assign win_a_arrival = record_read.arrival;

  // ---------------------------------------------------------------------------------------
  // Phase A
  // ---------------------------------------------------------------------------------------

  // Checks on the record
  // A response must name a live id with the record's generation and LP. A timeout only needs
  // its id to be still live, since a response in the slot before may have closed it.
  logic stale_now;

  assign stale_now = ~slot_a_live
                   | ((slot_a_kind != EVENT_TIMEOUT)
                      & ((record_read.generation != slot_a_generation) | (record_read.lp != slot_a_lp)));

  // Entry to insert in phase B
  logic [ARRIVAL_W-1:0] arrival_counter;
  window_entry_t quote_entry;
  window_entry_t restored_entry;

  always_comb begin
    quote_entry = '0;
    quote_entry.valid = 1'b1;
    quote_entry.price = slot_a_price;
    quote_entry.arrival = arrival_counter;
    quote_entry.qty = slot_a_qty;
    quote_entry.lp = slot_a_lp;
    quote_entry.tier = slot_a_tier;
  end

  always_comb begin
    restored_entry = '0;
    restored_entry.valid = 1'b1;
    restored_entry.restored = 1'b1;
    restored_entry.price = record_read.price;
    restored_entry.arrival = record_read.arrival;
    restored_entry.qty = record_read.qty;
    restored_entry.lp = record_read.lp;
    restored_entry.tier = record_read.tier;
  end

  // Arrival counter
  logic arrival_step;
  logic arrival_clk;

  assign arrival_step = ~phase_b & slot_a_valid & (slot_a_kind == EVENT_QUOTE_SET);

  llme_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(rst | arrival_step),
    .test_enable(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (rst) begin
      arrival_counter <= '0;
    end else begin
      arrival_counter <= arrival_counter + 1'b1;
    end
  end

  // Slot registers for phase B
  logic slot_b_valid;
  event_kind_t slot_b_kind;
  logic slot_b_squashed;
  logic slot_b_stale;
  logic slot_b_side;
  logic [LP_W-1:0] slot_b_lp;
  logic [TIER_W-1:0] slot_b_tier;
  logic [PRICE_W-1:0] slot_b_price;
  logic [QTY_W-1:0] slot_b_qty;
  logic [PENDING_ID_W-1:0] slot_b_id;
  logic [GEN_W-1:0] slot_b_generation;
  logic [ORDER_ID_W-1:0] slot_b_order_id;
  logic [SWEEP_W-1:0] slot_b_sweep;
  logic [CONTEXT_ID_W-1:0] slot_b_context;
  logic [TIER_W-1:0] slot_b_record_tier;
  logic [LP_W-1:0] slot_b_record_lp;
  logic [QTY_W-1:0] slot_b_record_qty;
  logic [PRICE_W-1:0] slot_b_record_price;
  window_entry_t slot_b_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_b_valid <= 1'b0;
      slot_b_squashed <= 1'b0;
    end else if (!phase_b) begin
      slot_b_valid <= slot_a_valid;
      slot_b_squashed <= slot_a_squashed;
    end
  end

  logic slot_b_clk;

  llme_clock_gate u_slot_b_gate (
    .clk(clk),
    .enable(~phase_b),
    .test_enable(scan_en),
    .gated_clk(slot_b_clk)
  );

  always_ff @(posedge slot_b_clk) begin
    slot_b_kind <= slot_a_kind;
    slot_b_stale <= stale_now;
    slot_b_lp <= slot_a_lp;
    slot_b_tier <= slot_a_tier;
    slot_b_price <= slot_a_price;
    slot_b_qty <= slot_a_qty;
    slot_b_id <= slot_a_id;
    slot_b_generation <= record_read.generation + 1'b1;
    slot_b_order_id <= slot_a_order_id;
    slot_b_sweep <= slot_a_sweep;
    slot_b_context <= (slot_a_kind == EVENT_RESUME) ? slot_a_context : record_read.context_id;
    slot_b_record_tier <= record_read.tier;
    slot_b_record_lp <= record_read.lp;
    slot_b_record_qty <= record_read.qty;
    slot_b_record_price <= record_read.price;
    slot_b_entry <= (slot_a_kind == EVENT_QUOTE_SET) ? quote_entry : restored_entry;
    case (slot_a_kind)
      EVENT_FILL: slot_b_side <= ~sweep_side[slot_a_sweep];
      EVENT_ACCEPT, EVENT_REJECT, EVENT_TIMEOUT: slot_b_side <= record_read.side;
      default: slot_b_side <= slot_a_side;
    endcase
  end

  // ---------------------------------------------------------------------------------------
  // Phase B
  // ---------------------------------------------------------------------------------------

  // Result of the lookup on the slot's side
  logic hit;
  logic [DEPTH-1:0] hit_onehot;
  logic [PRICE_W-1:0] hit_price;
  logic [ARRIVAL_W-1:0] hit_arrival;
  logic [QTY_W-1:0] hit_qty;
  logic [LP_W-1:0] hit_lp;
  logic [TIER_W-1:0] hit_tier;

  logic more;

  assign hit = slot_b_side ? ask_hit : bid_hit;
  assign more = slot_b_side ? ask_more : bid_more;
  assign hit_onehot = slot_b_side ? ask_hit_onehot : bid_hit_onehot;
  assign hit_price = slot_b_side ? ask_hit_entry.price : bid_hit_entry.price;
  assign hit_arrival = slot_b_side ? ask_hit_entry.arrival : bid_hit_entry.arrival;
  assign hit_qty = slot_b_side ? ask_hit_entry.qty : bid_hit_entry.qty;
  assign hit_lp = slot_b_side ? ask_hit_entry.lp : bid_hit_entry.lp;
  assign hit_tier = slot_b_side ? ask_hit_entry.tier : bid_hit_entry.tier;

  // What the slot is
  logic in_b;
  logic do_fill;
  logic do_accept;
  logic do_return;
  logic do_stale;
  logic do_resume;
  logic do_quote_set;

  assign in_b = phase_b & slot_b_valid;
  assign do_fill = in_b & (slot_b_kind == EVENT_FILL);
  assign do_accept = in_b & (slot_b_kind == EVENT_ACCEPT) & ~slot_b_stale;
  assign do_return = in_b & ((slot_b_kind == EVENT_REJECT) & ~slot_b_stale
                             | (slot_b_kind == EVENT_TIMEOUT) & ~slot_b_stale);
  assign do_stale = in_b & (slot_b_kind == EVENT_ACCEPT | slot_b_kind == EVENT_REJECT) & slot_b_stale;
  assign do_resume = in_b & (slot_b_kind == EVENT_RESUME);
  assign do_quote_set = in_b & (slot_b_kind == EVENT_QUOTE_SET);

  // Fill quantity
  logic [QTY_W-1:0] fill_remaining;
  logic [QTY_W-1:0] fill_qty;
  logic fill_take;
  logic fill_whole_order;

  assign fill_remaining = sweep_remaining[slot_b_sweep];
  assign fill_whole_order = fill_remaining <= hit_qty;
  assign fill_qty = fill_whole_order ? fill_remaining : hit_qty;
  assign fill_take = do_fill & hit;

  // Window phase B
  always_comb begin
    bid_b_valid = 1'b0;
    ask_b_valid = 1'b0;
    win_b_op = WIN_B_NONE;
    if (fill_take) begin
      win_b_op = WIN_B_TAKE;
    end else if (do_accept && hit) begin
      win_b_op = WIN_B_COMMIT;
    end else if (do_return && hit) begin
      win_b_op = WIN_B_RETURN;
    end else if (do_return || do_quote_set) begin
      win_b_op = WIN_B_INSERT;
    end
    if (win_b_op != WIN_B_NONE) begin
      bid_b_valid = slot_b_side == SIDE_BID;
      ask_b_valid = slot_b_side == SIDE_ASK;
    end
  end

  assign win_b_onehot = hit_onehot;
  assign win_b_qty = (slot_b_kind == EVENT_FILL) ? fill_qty : slot_b_record_qty;
  assign win_b_entry = slot_b_entry;

  // Sweep of the slot, and the sweep of the record's context
  logic [SWEEPS-1:0] context_match;
  logic context_sweeping;
  logic [SWEEP_W-1:0] context_sweep;

  always_comb begin
    context_sweep = '0;
    for (int entry = 0; entry < SWEEPS; entry++) begin
      context_match[entry] = sweep_used[entry] & (sweep_context[entry] == slot_b_context);
      if (context_match[entry]) begin
        context_sweep = SWEEP_W'(entry);
      end
    end
  end

  assign context_sweeping = |context_match;

  // Context after the event
  // For a fill the context comes from the sweep table, for a response from memory.
  taker_context_t fill_context;
  taker_context_t response_context;
  logic [QTY_W-1:0] fill_left;
  logic [2:0] fill_number;
  logic fill_continues;
  logic [OPEN_COUNT_W-1:0] open_after;
  logic [QTY_W-1:0] return_remaining;
  logic [EXCLUDE_SLOTS-1:0] return_exclude_valid;
  logic [EXCLUDE_SLOTS*LP_W-1:0] return_exclude_lp;
  logic lp_excluded;
  logic exclude_full;

  assign fill_left = fill_remaining - fill_qty;
  assign fill_number = sweep_fills[slot_b_sweep] + 1'b1;
  assign fill_continues = ~fill_whole_order & (fill_number != 3'(FILLS_PER_SWEEP)) & more;

  always_comb begin
    fill_context = '0;
    fill_context.order_id = sweep_order[slot_b_sweep];
    fill_context.limit = sweep_limit[slot_b_sweep];
    fill_context.remaining = fill_left;
    fill_context.side = sweep_side[slot_b_sweep];
    fill_context.open_count = sweep_open[slot_b_sweep] + 1'b1;
    fill_context.exclude_valid = sweep_exclude_valid[slot_b_sweep];
    fill_context.exclude_lp = sweep_exclude_lp[slot_b_sweep];
  end

  assign open_after = context_read.open_count - 1'b1;
  assign return_remaining = context_read.remaining + slot_b_record_qty;

  // The returning LP takes the first free place of the excluded list, unless it is there already.
  always_comb begin
    lp_excluded = 1'b0;
    for (int place = 0; place < EXCLUDE_SLOTS; place++) begin
      if (context_read.exclude_valid[place]
          && context_read.exclude_lp[place*LP_W +: LP_W] == slot_b_record_lp) begin
        lp_excluded = 1'b1;
      end
    end
    return_exclude_valid = context_read.exclude_valid;
    return_exclude_lp = context_read.exclude_lp;
    if (!lp_excluded) begin
      for (int place = EXCLUDE_SLOTS - 1; place >= 0; place--) begin
        if (!context_read.exclude_valid[place]) begin
          return_exclude_valid = context_read.exclude_valid;
          return_exclude_lp = context_read.exclude_lp;
          return_exclude_valid[place] = 1'b1;
          return_exclude_lp[place*LP_W +: LP_W] = slot_b_record_lp;
        end
      end
    end
  end

  assign exclude_full = &return_exclude_valid;

  always_comb begin
    response_context = context_read;
    response_context.spare = '0;
    response_context.open_count = open_after;
    if (do_return) begin
      response_context.remaining = return_remaining;
      response_context.exclude_valid = return_exclude_valid;
      response_context.exclude_lp = return_exclude_lp;
      response_context.waiting = return_waits;
    end
    if (do_resume) begin
      response_context.open_count = context_read.open_count;
      response_context.waiting = resume_waits;
    end
  end

  // Outcome for the order
  // A fourth excluded LP cancels the remaining lots, which also stops a running sweep.
  logic fill_sweep_ends;
  logic fill_order_ends;
  logic accept_order_ends;
  logic return_stops_sweep;
  logic return_joins_sweep;
  logic return_starts_sweep;
  logic return_waits;
  logic resume_starts_sweep;
  logic resume_waits;
  logic starts_sweep;
  logic sweep_entry_free;
  logic return_order_ends;
  logic order_ends;
  logic [QTY_W-1:0] unfilled;

  assign fill_sweep_ends = do_fill & ~(hit & fill_continues);
  assign fill_order_ends = do_fill & ~hit & (sweep_open[slot_b_sweep] == '0);
  assign accept_order_ends = do_accept & ~context_sweeping & (open_after == '0) & ~context_read.waiting;
  assign return_stops_sweep = do_return & context_sweeping & exclude_full;
  assign return_joins_sweep = do_return & context_sweeping & ~exclude_full;

  // An order whose lots come back while every sweep entry is taken waits in its context, and the
  // arbiter resumes it when an entry frees. Its record is closed and its id freed all the same.
  assign sweep_entry_free = sweep_free_count != '0;
  assign return_starts_sweep = do_return & ~context_sweeping & ~exclude_full & sweep_entry_free;
  assign return_waits = do_return & ~context_sweeping & ~exclude_full & ~sweep_entry_free;
  assign resume_starts_sweep = do_resume & context_read.waiting & sweep_entry_free;
  assign resume_waits = do_resume & context_read.waiting & ~sweep_entry_free;
  assign starts_sweep = return_starts_sweep | resume_starts_sweep;
  assign return_order_ends = do_return & exclude_full & (open_after == '0);
  assign order_ends = fill_order_ends | accept_order_ends | return_order_ends;
  assign unfilled = do_fill ? fill_remaining : (do_return ? return_remaining : context_read.remaining);

  // Sweep table changes, also forwarded into the next slot's operands above
  always_comb begin
    sweep_stop = '0;
    sweep_update = '0;
    if (fill_sweep_ends) begin
      sweep_stop[slot_b_sweep] = 1'b1;
    end
    if (return_stops_sweep) begin
      sweep_stop[context_sweep] = 1'b1;
    end
    if (return_joins_sweep) begin
      sweep_update[context_sweep] = 1'b1;
    end
  end

  assign update_exclude_valid = return_exclude_valid;
  assign update_exclude_lp = return_exclude_lp;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_used <= '0;
    end else begin
      if (intake) begin
        sweep_used[grant_sweep_next] <= 1'b1;
      end
      for (int entry = 0; entry < SWEEPS; entry++) begin
        if (sweep_stop[entry]) begin
          sweep_used[entry] <= 1'b0;
        end
      end
      if (starts_sweep) begin
        sweep_used[sweep_free_index] <= 1'b1;
      end
    end
  end

  // The sweep table stays on the free-running clock. Every field also loads on intake, which comes
  // out of the arbiter's round robin, and we keep such long paths out of clock-gate enables.
  always_ff @(posedge clk) begin
    if (intake) begin
      sweep_context[grant_sweep_next] <= intake_context;
      sweep_order[grant_sweep_next] <= order_id;
      sweep_limit[grant_sweep_next] <= order_limit;
      sweep_remaining[grant_sweep_next] <= order_qty;
      sweep_side[grant_sweep_next] <= order_side;
      sweep_open[grant_sweep_next] <= '0;
      sweep_exclude_valid[grant_sweep_next] <= '0;
      sweep_exclude_lp[grant_sweep_next] <= '0;
      sweep_fills[grant_sweep_next] <= '0;
    end

    if (fill_take) begin
      sweep_remaining[slot_b_sweep] <= fill_left;
      sweep_open[slot_b_sweep] <= sweep_open[slot_b_sweep] + 1'b1;
      sweep_fills[slot_b_sweep] <= fill_number;
    end

    if ((do_accept || do_return) && context_sweeping) begin
      sweep_open[context_sweep] <= open_after;
    end

    if (return_joins_sweep) begin
      sweep_remaining[context_sweep] <= return_remaining;
      sweep_exclude_valid[context_sweep] <= return_exclude_valid;
      sweep_exclude_lp[context_sweep] <= return_exclude_lp;
      sweep_fills[context_sweep] <= '0;
    end

    if (starts_sweep) begin
      sweep_context[sweep_free_index] <= slot_b_context;
      sweep_order[sweep_free_index] <= context_read.order_id;
      sweep_limit[sweep_free_index] <= context_read.limit;
      sweep_remaining[sweep_free_index] <= response_context.remaining;
      sweep_side[sweep_free_index] <= context_read.side;
      sweep_open[sweep_free_index] <= response_context.open_count;
      sweep_exclude_valid[sweep_free_index] <= response_context.exclude_valid;
      sweep_exclude_lp[sweep_free_index] <= response_context.exclude_lp;
      sweep_fills[sweep_free_index] <= '0;
    end
  end

  // Records and ids
  always_comb begin
    record_write = '0;
    record_write.generation = slot_b_generation;
    record_write.context_id = sweep_context[slot_b_sweep];
    record_write.side = slot_b_side;
    record_write.tier = hit_tier;
    record_write.lp = hit_lp;
    record_write.qty = fill_qty;
    record_write.arrival = hit_arrival;
    record_write.price = hit_price;
  end

  assign record_write_valid = fill_take;
  assign record_write_id = slot_b_id;
  assign id_open_valid = fill_take;
  assign id_open = slot_b_id;
  assign id_release_valid = phase_b & slot_b_squashed | do_fill & ~hit;
  assign id_release = slot_b_id;
  assign id_close_valid = do_accept | do_return;
  assign id_close = slot_b_id;

  // Contexts
  // Every return writes its context, also the one that ends its order, so the word of a freed
  // context has the waiting flag clear. A resume whose order ended after it was named, in flight
  // or still on the registered candidate, then reads the flag clear and starts nothing.
  always_comb begin
    context_write_valid = 1'b0;
    context_write = response_context;
    context_write_id = slot_b_context;
    if (fill_take) begin
      context_write_valid = 1'b1;
      context_write = fill_context;
      context_write_id = sweep_context[slot_b_sweep];
    end else if (do_accept && !accept_order_ends || do_return || do_resume && context_read.waiting) begin
      context_write_valid = 1'b1;
    end
  end

  assign waiting_write_valid = do_return | do_resume & context_read.waiting;
  assign waiting_write_id = slot_b_context;
  assign waiting_write = return_waits | resume_waits;

  assign context_release_valid = order_ends;
  assign context_release_id = do_fill ? sweep_context[slot_b_sweep] : slot_b_context;

  // Deadline
  assign insert_valid = fill_take;
  assign insert_id = slot_b_id;
  assign hold_lp = hit_lp;

  // ---------------------------------------------------------------------------------------
  // Provisional fill buffer; entry 0 drives the port
  // ---------------------------------------------------------------------------------------

  logic [127:0] fill_word;
  logic [127:0] fill_entry [FILL_BUFFER];
  logic [1:0] fill_held;
  logic fill_out;
  logic fill_pop;
  logic [1:0] fill_held_next;

  always_comb begin
    fill_word = '0;
    fill_word[FILL_ID_LSB +: PENDING_ID_W] = slot_b_id;
    fill_word[FILL_GEN_LSB +: GEN_W] = slot_b_generation;
    fill_word[FILL_LP_LSB +: LP_W] = hit_lp;
    fill_word[FILL_TIER_LSB +: TIER_W] = hit_tier;
    fill_word[FILL_SIDE_BIT] = slot_b_side;
    fill_word[FILL_PRICE_LSB +: PRICE_W] = hit_price;
    fill_word[FILL_QTY_LSB +: QTY_W] = fill_qty;
    fill_word[FILL_ORDER_ID_LSB +: ORDER_ID_W] = sweep_order[slot_b_sweep];
  end

  assign fill_pop = fill_out & fill_ready;
  assign fill_held_next = fill_held - 2'(fill_pop) + 2'(fill_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= '0;
      fill_out <= 1'b0;
    end else begin
      fill_held <= fill_held_next;
      fill_out <= fill_held_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < FILL_BUFFER; place++) begin
      if (fill_take && (2'(place) == fill_held - 2'(fill_pop))) begin
        fill_entry[place] <= fill_word;
      end else if (fill_pop && place < FILL_BUFFER - 1) begin
        fill_entry[place] <= fill_entry[place+1];
      end
    end
  end

  assign fill_valid = fill_out & port_enable;
  assign fill_data = fill_entry[0];
  assign fill_count = fill_held;

  // ---------------------------------------------------------------------------------------
  // Reports, formed in the A cycle after the slot
  // ---------------------------------------------------------------------------------------

  function automatic logic [127:0] make_report(
    input report_kind_t kind,
    input logic [PENDING_ID_W-1:0] pending_id,
    input logic [ORDER_ID_W-1:0] report_order,
    input logic [PRICE_W-1:0] price,
    input logic [QTY_W-1:0] qty,
    input logic [LP_W-1:0] lp,
    input logic [TIER_W-1:0] tier,
    input logic side,
    input logic last
  );
    logic [127:0] word;
    word = '0;
    word[RPT_KIND_LSB +: 4] = kind;
    word[RPT_ID_LSB +: PENDING_ID_W] = pending_id;
    word[RPT_ORDER_ID_LSB +: ORDER_ID_W] = report_order;
    word[RPT_PRICE_LSB +: PRICE_W] = price;
    word[RPT_QTY_LSB +: QTY_W] = qty;
    word[RPT_LP_LSB +: LP_W] = lp;
    word[RPT_TIER_LSB +: TIER_W] = tier;
    word[RPT_SIDE_BIT] = side;
    word[RPT_LAST_BIT] = last;
    return word;
  endfunction

  // What the slot reports, registered at the end of phase B
  logic slot_r_insert;
  logic slot_r_restore;
  logic slot_r_side;
  logic slot_r_main_valid;
  logic [127:0] slot_r_main;
  logic slot_r_end_valid;
  logic [127:0] slot_r_end;
  logic [127:0] slot_r_dropped;

  logic main_valid;
  logic [127:0] main_report;
  logic [ORDER_ID_W-1:0] event_order;

  assign event_order = do_fill ? sweep_order[slot_b_sweep] : context_read.order_id;

  always_comb begin
    main_valid = 1'b0;
    main_report = '0;
    if (do_accept) begin
      main_valid = 1'b1;
      main_report = make_report(RPT_FILL, slot_b_id, context_read.order_id, slot_b_record_price,
                                slot_b_record_qty, slot_b_record_lp, slot_b_record_tier,
                                slot_b_side, accept_order_ends & (context_read.remaining == '0));
    end else if (do_stale) begin
      main_valid = 1'b1;
      main_report = make_report(RPT_STALE, slot_b_id, '0, '0, '0, slot_b_lp, '0, 1'b0, 1'b0);
    end else if (in_b && slot_b_kind == EVENT_QUOTE_ERROR) begin
      main_valid = 1'b1;
      main_report = make_report(RPT_QUOTE_ERROR, '0, '0, slot_b_price, slot_b_qty, slot_b_lp,
                                slot_b_tier, slot_b_side, 1'b0);
    end else if (in_b && slot_b_kind == EVENT_ORDER_ERROR) begin
      main_valid = 1'b1;
      main_report = make_report(RPT_ORDER_ERROR, '0, slot_b_order_id, '0, '0, '0, '0, 1'b0, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_r_insert <= 1'b0;
      slot_r_main_valid <= 1'b0;
      slot_r_end_valid <= 1'b0;
    end else if (phase_b) begin
      slot_r_insert <= (win_b_op == WIN_B_INSERT) & (bid_b_valid | ask_b_valid);
      slot_r_main_valid <= main_valid;
      slot_r_end_valid <= order_ends & ~(accept_order_ends & (context_read.remaining == '0));
    end
  end

  logic report_stage_clk;

  llme_clock_gate u_report_stage_gate (
    .clk(clk),
    .enable(phase_b),
    .test_enable(scan_en),
    .gated_clk(report_stage_clk)
  );

  always_ff @(posedge report_stage_clk) begin
    slot_r_restore <= do_return;
    slot_r_side <= slot_b_side;
    slot_r_main <= main_report;
    slot_r_end <= make_report(RPT_ORDER_END, '0, event_order, '0, unfilled, '0, '0, 1'b0, 1'b1);
    if (do_return) begin
      slot_r_dropped <= make_report(RPT_RETURN_DROPPED, slot_b_id, context_read.order_id,
                                    slot_b_record_price, slot_b_record_qty, slot_b_record_lp,
                                    slot_b_record_tier, slot_b_side, 1'b0);
    end else begin
      slot_r_dropped <= make_report(RPT_QUOTE_REJECT, '0, '0, slot_b_price, slot_b_qty, slot_b_lp,
                                    slot_b_tier, slot_b_side, 1'b0);
    end
  end

  // Window reports come first, then the event's own report, then the order's end.
  logic window_dropped;
  logic window_evicted;
  logic [PRICE_W-1:0] evicted_price;
  logic [QTY_W-1:0] evicted_qty;
  logic [LP_W-1:0] evicted_lp;
  logic [TIER_W-1:0] evicted_tier;
  logic window_valid;
  logic [127:0] window_report;
  logic [127:0] evict_report;

  assign window_dropped = slot_r_insert & (slot_r_side ? ask_dropped : bid_dropped);
  assign window_evicted = slot_r_insert & (slot_r_side ? ask_evicted : bid_evicted);
  assign evicted_price = slot_r_side ? ask_evicted_entry.price : bid_evicted_entry.price;
  assign evicted_qty = slot_r_side ? ask_evicted_entry.qty : bid_evicted_entry.qty;
  assign evicted_lp = slot_r_side ? ask_evicted_entry.lp : bid_evicted_entry.lp;
  assign evicted_tier = slot_r_side ? ask_evicted_entry.tier : bid_evicted_entry.tier;
  assign evict_report = make_report(RPT_EVICT, '0, '0, evicted_price, evicted_qty, evicted_lp,
                                    evicted_tier, slot_r_side, 1'b0);
  assign window_valid = window_dropped | window_evicted;
  assign window_report = window_dropped ? slot_r_dropped : evict_report;

  always_comb begin
    report_valid = '0;
    report_first = '0;
    report_second = '0;
    if (!phase_b) begin
      if (window_valid) begin
        report_valid[0] = 1'b1;
        report_first = window_report;
        if (slot_r_main_valid) begin
          report_valid[1] = 1'b1;
          report_second = slot_r_main;
        end else if (slot_r_end_valid) begin
          report_valid[1] = 1'b1;
          report_second = slot_r_end;
        end
      end else if (slot_r_main_valid) begin
        report_valid[0] = 1'b1;
        report_first = slot_r_main;
        if (slot_r_end_valid) begin
          report_valid[1] = 1'b1;
          report_second = slot_r_end;
        end
      end else if (slot_r_end_valid) begin
        report_valid[0] = 1'b1;
        report_first = slot_r_end;
      end
    end
  end

  assign report_count = 2'(report_valid[0]) + 2'(report_valid[1]);

  // ---------------------------------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      count_stale <= 1'b0;
      count_quote_reject <= 1'b0;
      count_error <= 1'b0;
      count_timeout <= 1'b0;
      count_fill <= 1'b0;
    end else begin
      count_stale <= do_stale;
      count_quote_reject <= ~phase_b & window_dropped & ~slot_r_restore;
      count_error <= in_b & ((slot_b_kind == EVENT_QUOTE_ERROR) | (slot_b_kind == EVENT_ORDER_ERROR));
      count_timeout <= do_return & (slot_b_kind == EVENT_TIMEOUT);
      count_fill <= fill_take;
    end
  end

  // Checks
  one_report_place: assert property (@(posedge clk) disable iff (rst)
                                      !(fill_take && fill_held == 2'(FILL_BUFFER) && !fill_pop));
  sweep_room: assert property (@(posedge clk) disable iff (rst)
                               !(return_starts_sweep && sweep_free_count == '0));

endmodule
