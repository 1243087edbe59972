// Grants the window engine to one event every two-cycle slot.
// The grant is made at the end of the A cycle before a slot's preparation cycle, round-robin over
// quote updates, LP responses, timeouts, running sweeps, new taker orders and orders waiting for a
// sweep entry. An event is granted only when every place its results can need is sure to be free
// when they arrive: fill buffer, insert queue, pending id, sweep table entry and report buffer,
// counting the events already in flight at their worst. A reject or timeout waits for a sweep
// entry only while a pending id is free: with every id open the sweeps can only wait for the ids
// that these events free, so they go ahead, and an order that then finds no entry free waits for
// one in its context.
module llme_event_arbiter
  import llme_pkg::*;
  import llme_engine_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_ready,
  output logic phase_b,

  // Quote updates
  input  logic quote_valid,
  input  logic [1:0] quote_op,
  input  logic quote_side,
  input  logic [LP_W-1:0] quote_lp,
  input  logic [TIER_W-1:0] quote_tier,
  input  logic [PRICE_W-1:0] quote_price,
  input  logic [QTY_W-1:0] quote_qty,
  input  logic quote_error,
  output logic quote_take,

  // LP responses
  input  logic response_valid,
  input  logic response_accept,
  input  logic [PENDING_ID_W-1:0] response_id,
  input  logic [GEN_W-1:0] response_generation,
  input  logic [LP_W-1:0] response_lp,
  output logic response_take,

  // Taker orders
  input  logic order_valid,
  input  logic order_error,
  input  logic [ORDER_ID_W-1:0] order_id,
  output logic order_take,
  output logic intake,

  // Timeouts
  input  logic timeout_valid,
  input  logic [PENDING_ID_W-1:0] timeout_id,
  output logic timeout_take,

  // Orders waiting for a sweep entry
  input  logic waiting_valid,
  input  logic [CONTEXT_ID_W-1:0] waiting_id,
  output logic resume_take,

  // Places a fill needs
  input  logic id_free_valid,
  input  logic [PENDING_ID_W-1:0] id_free,
  output logic id_claim,
  input  logic context_free_valid,
  output logic context_allocate,
  input  logic fill_tick_ok,
  input  logic insert_room,
  input  logic [1:0] fill_count,

  // Sweep table
  input  logic [SWEEPS-1:0] sweep_valid,
  input  logic [SWEEP_W-1:0] sweep_free_index,
  input  logic [2:0] sweep_free_count,

  // Reports pushed at the end of this A cycle, and the report unit's room
  input  logic [1:0] report_count,
  input  logic [1:0] report_level,
  input  logic [5:0] report_free,

  // Record read for the event being granted, in the A cycle of the grant
  output logic record_read_valid,
  output logic [PENDING_ID_W-1:0] record_read_id,

  // Grant, valid from the end of the A cycle until the next grant
  output logic grant_valid,
  output event_kind_t grant_kind,
  output logic grant_side,
  output logic [LP_W-1:0] grant_lp,
  output logic [TIER_W-1:0] grant_tier,
  output logic [PRICE_W-1:0] grant_price,
  output logic [QTY_W-1:0] grant_qty,
  output logic [PENDING_ID_W-1:0] grant_id,
  output logic [GEN_W-1:0] grant_generation,
  output logic [ORDER_ID_W-1:0] grant_order_id,
  output logic [SWEEP_W-1:0] grant_sweep,
  output logic [CONTEXT_ID_W-1:0] grant_context
);

  localparam int CLASSES = 6;
  localparam int CLASS_QUOTE = 0;
  localparam int CLASS_RESPONSE = 1;
  localparam int CLASS_TIMEOUT = 2;
  localparam int CLASS_SWEEP = 3;
  localparam int CLASS_ORDER = 4;
  localparam int CLASS_RESUME = 5;

  // Slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= ~phase_b;
    end
  end

  // Reports an event can make at most
  function automatic logic [1:0] report_worst(input event_kind_t kind);
    case (kind)
      EVENT_QUOTE_PULL, EVENT_RESUME: return 2'd0;
      EVENT_ACCEPT, EVENT_REJECT, EVENT_TIMEOUT: return 2'd2;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic [2:0] after_pop(input logic [2:0] held, input logic [1:0] added);
    logic [2:0] total;
    total = held + 3'(added);
    return (total == '0) ? '0 : total - 1'b1;
  endfunction

  // Report room
  // The slot now in its report cycle pushes report_count reports at this edge, the slot granted
  // last pushes at the next A edge and the one granted now at the edge after. The queue takes one
  // report an A edge, so the buffer grows only by the second report of an event. The total check
  // covers the case where the queue is full and takes none.
  logic [1:0] flight_worst;
  logic [2:0] level_now;
  logic [2:0] level_flight;
  logic report_ok_one;
  logic report_ok_two;

  assign flight_worst = grant_valid ? report_worst(grant_kind) : 2'd0;
  assign level_now = after_pop({1'b0, report_level}, report_count);
  assign level_flight = after_pop(level_now, flight_worst);

  assign report_ok_one = (after_pop(level_flight, 2'd1) <= 3'(REPORT_BUFFER))
                       & (report_free >= 6'(report_count) + 6'(flight_worst) + 6'd1);
  assign report_ok_two = (after_pop(level_flight, 2'd2) <= 3'(REPORT_BUFFER))
                       & (report_free >= 6'(report_count) + 6'(flight_worst) + 6'd2);

  // Fill room
  // The fill granted last writes the buffer and the insert queue at the end of its slot, so one
  // more place is kept for it.
  logic fill_in_flight;
  logic fill_room;
  logic return_in_flight;
  logic start_in_flight;
  logic sweep_room;
  logic return_room;

  assign fill_in_flight = grant_valid & (grant_kind == EVENT_FILL);
  assign fill_room = id_free_valid & fill_tick_ok & insert_room
                   & ({1'b0, fill_count} + 3'(fill_in_flight) < 3'(FILL_BUFFER))
                   & report_ok_one;
  assign return_in_flight = grant_valid & ((grant_kind == EVENT_REJECT) | (grant_kind == EVENT_TIMEOUT));
  assign start_in_flight = return_in_flight | (grant_valid & (grant_kind == EVENT_RESUME));
  assign sweep_room = sweep_free_count > 3'(start_in_flight);

  // Requests
  event_kind_t quote_kind;
  logic quote_ok;
  logic response_ok;
  logic timeout_ok;
  logic [SWEEPS-1:0] sweep_waits;
  logic [SWEEPS-1:0] sweep_ready;
  logic [SWEEPS-1:0] sweep_candidate;
  logic sweep_ok;
  logic order_ok;
  logic resume_ok;
  logic [CLASSES-1:0] request;

  always_comb begin
    if (quote_error) begin
      quote_kind = EVENT_QUOTE_ERROR;
    end else if (quote_op == QUOTE_OP_PULL) begin
      quote_kind = EVENT_QUOTE_PULL;
    end else begin
      quote_kind = EVENT_QUOTE_SET;
    end
  end

  // A timeout whose id a response in flight names may be closed by it, so it waits a slot.
  logic response_in_flight;
  logic timeout_answered;

  assign response_in_flight = grant_valid & ((grant_kind == EVENT_ACCEPT) | (grant_kind == EVENT_REJECT));
  assign timeout_answered = response_in_flight & (grant_id == timeout_id);

  assign quote_ok = quote_valid & ((quote_kind == EVENT_QUOTE_PULL) | report_ok_one);
  assign return_room = sweep_room | ~id_free_valid;
  assign response_ok = response_valid & report_ok_two & (response_accept | return_room);
  assign timeout_ok = timeout_valid & report_ok_two & return_room & ~timeout_answered;

  // A sweep whose fill is still in flight may be ending, and any sweep may be stopped by a reject
  // or timeout in flight, whose order is not known until its record is read. Such sweeps wait a
  // slot while anything else can go, and are granted anyway when nothing else can, to be squashed
  // if they did end.
  always_comb begin
    sweep_waits = '0;
    if (fill_in_flight) begin
      sweep_waits[grant_sweep] = 1'b1;
    end
    if (return_in_flight) begin
      sweep_waits = '1;
    end
  end

  assign sweep_ready = sweep_valid & ~sweep_waits;
  assign sweep_candidate = (|sweep_ready) ? sweep_ready : sweep_valid;
  assign sweep_ok = fill_room & (|sweep_ready);
  assign order_ok = order_valid
                  & (order_error ? report_ok_one : (fill_room & context_free_valid & sweep_room));

  // The waiting order named here is taken off the list at the grant, so a resume in flight never
  // repeats. Its slot starts the sweep only if the order still waits and an entry is free.
  assign resume_ok = waiting_valid & sweep_room;

  assign request[CLASS_QUOTE] = quote_ok;
  assign request[CLASS_RESPONSE] = response_ok;
  assign request[CLASS_TIMEOUT] = timeout_ok;
  assign request[CLASS_SWEEP] = sweep_ok;
  assign request[CLASS_ORDER] = order_ok;
  assign request[CLASS_RESUME] = resume_ok;

  // Round robin over the classes, and over the sweeps inside their class
  logic [2:0] last_class;
  logic [SWEEP_W-1:0] last_sweep;
  logic [2:0] chosen_class;
  logic chosen_any;
  logic [SWEEP_W-1:0] chosen_sweep;
  logic repeat_sweep;

  always_comb begin
    chosen_any = 1'b0;
    chosen_class = last_class;
    for (int step = CLASSES; step >= 1; step--) begin
      for (int candidate = 0; candidate < CLASSES; candidate++) begin
        if (candidate == (int'(last_class) + step) % CLASSES && request[candidate]) begin
          chosen_any = 1'b1;
          chosen_class = 3'(candidate);
        end
      end
    end
  end

  always_comb begin
    chosen_sweep = last_sweep;
    for (int step = SWEEPS; step >= 1; step--) begin
      for (int candidate = 0; candidate < SWEEPS; candidate++) begin
        if (candidate == (int'(last_sweep) + step) % SWEEPS && sweep_candidate[candidate]) begin
          chosen_sweep = SWEEP_W'(candidate);
        end
      end
    end
  end

  assign repeat_sweep = ~chosen_any & fill_room & (|sweep_valid);

  // Grant decision, taken in A cycles only
  logic deciding;
  logic grant_now;
  event_kind_t kind_now;

  assign deciding = ~phase_b & core_ready;
  assign grant_now = deciding & (chosen_any | repeat_sweep);

  always_comb begin
    kind_now = EVENT_FILL;
    if (chosen_any) begin
      case (chosen_class)
        3'(CLASS_QUOTE): kind_now = quote_kind;
        3'(CLASS_RESPONSE): kind_now = response_accept ? EVENT_ACCEPT : EVENT_REJECT;
        3'(CLASS_TIMEOUT): kind_now = EVENT_TIMEOUT;
        3'(CLASS_ORDER): kind_now = order_error ? EVENT_ORDER_ERROR : EVENT_FILL;
        3'(CLASS_RESUME): kind_now = EVENT_RESUME;
        default: kind_now = EVENT_FILL;
      endcase
    end
  end

  assign quote_take = grant_now & chosen_any & (chosen_class == 3'(CLASS_QUOTE));
  assign response_take = grant_now & chosen_any & (chosen_class == 3'(CLASS_RESPONSE));
  assign timeout_take = grant_now & chosen_any & (chosen_class == 3'(CLASS_TIMEOUT));
  assign order_take = grant_now & chosen_any & (chosen_class == 3'(CLASS_ORDER));
  assign resume_take = grant_now & chosen_any & (chosen_class == 3'(CLASS_RESUME));
  assign intake = order_take & ~order_error;
  assign context_allocate = intake;
  assign id_claim = grant_now & (kind_now == EVENT_FILL);

  // Pending id of the event
  // The record is read in the grant cycle itself, so that it is registered before phase A. The
  // id mux therefore drives the memory address directly and must stay shallow.
  logic [PENDING_ID_W-1:0] id_now;

  always_comb begin
    if (kind_now == EVENT_FILL) begin
      id_now = id_free;
    end else if (chosen_class == 3'(CLASS_TIMEOUT)) begin
      id_now = timeout_id;
    end else begin
      id_now = response_id;
    end
  end

  assign record_read_valid = grant_now & ((kind_now == EVENT_FILL) | (kind_now == EVENT_ACCEPT)
                                          | (kind_now == EVENT_REJECT) | (kind_now == EVENT_TIMEOUT));
  assign record_read_id = id_now;

  // Grant registers
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_kind <= EVENT_QUOTE_PULL;
      last_class <= '0;
      last_sweep <= '0;
    end else if (!phase_b) begin
      grant_valid <= grant_now;
      if (grant_now) begin
        grant_kind <= kind_now;
      end
      if (grant_now && chosen_any) begin
        last_class <= chosen_class;
      end
      if (grant_now && (repeat_sweep || chosen_class == 3'(CLASS_SWEEP))) begin
        last_sweep <= chosen_sweep;
      end
    end
  end

  // Not gated, because grant_now comes out of the round robin, too long a path for a gate's enable
  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_side <= quote_side;
      grant_lp <= (chosen_class == 3'(CLASS_RESPONSE)) ? response_lp : quote_lp;
      grant_tier <= quote_tier;
      grant_price <= quote_price;
      grant_qty <= quote_qty;
      grant_generation <= response_generation;
      grant_order_id <= order_id;
      grant_id <= id_now;
      grant_context <= waiting_id;
      if (chosen_any && chosen_class == 3'(CLASS_ORDER)) begin
        grant_sweep <= sweep_free_index;
      end else begin
        grant_sweep <= chosen_sweep;
      end
    end
  end

  // Checks
  one_grant_per_slot: assert property (@(posedge clk) disable iff (rst) !(phase_b && grant_now));

endmodule
