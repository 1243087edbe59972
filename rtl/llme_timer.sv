// Fine ticks from venue time, the two timeout wheels and the due mask.
// Each pending id keeps its full 12-bit deadline here. The fine wheel holds deadlines in the
// current and next coarse period and the coarse wheel the later ones, one slot a period. Every
// wheel access goes through one merge register: an insert sets a bit in it, an expiry reads the
// due bits out of it, and a cascade ORs a coarse slot's bits into it one fine slot at a time. A
// wheel bit counts only while its id is live and its deadline equals the slot being processed.
module llme_timer
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Venue time
  input  logic vt_valid,
  input  logic [63:0] vt_time,
  input  logic [4:0] tick_shift,
  output logic [RPT_TIME_W-1:0] time_low,
  output logic fill_tick_ok,

  // Initialisation
  output logic core_ready,

  // Deadline of a new record
  input  logic insert_valid,
  input  logic [PENDING_ID_W-1:0] insert_id,
  input  logic [HOLD_W-1:0] insert_hold,
  output logic insert_room,

  // Due ids
  input  logic [NUM_PENDING-1:0] live,
  input  logic close_valid,
  input  logic [PENDING_ID_W-1:0] close_id,
  output logic timeout_valid,
  output logic [PENDING_ID_W-1:0] timeout_id,
  input  logic timeout_take
);

  localparam int TICK_FULL_W = 60;
  localparam int SLOT_W = 6;
  localparam int QUEUE_DEPTH = 8;

  // Venue time sample
  logic sample_valid;
  logic sample_seen;
  logic [63:0] sample_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_seen <= 1'b0;
      sample_time <= '0;
    end else begin
      sample_valid <= vt_valid;
      sample_seen <= sample_seen | sample_valid;
      if (vt_valid) begin
        sample_time <= vt_time;
      end
    end
  end

  assign time_low = sample_time[RPT_TIME_W-1:0];

  // Sampled tick
  // TICK_SHIFT is held to 4 or more by the register check, so the lowest four bits never count.
  logic [TICK_FULL_W-1:0] tick_sampled;
  logic [4:0] extra_shift;

  assign extra_shift = tick_shift - 5'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_sampled <= '0;
    end else begin
      tick_sampled <= sample_time[63:4] >> extra_shift;
    end
  end

  // Progress flags
  // An expiry may start in the cycle the target reaches its tick, because a fill that read the
  // older target has put its deadline into the insert queue at that same edge. The resync flag
  // and the tick condition are registered and lag the tick counter by a cycle.
  logic [TICK_FULL_W-1:0] tick_target;
  logic [TICK_FULL_W-1:0] tick_next;
  logic [TICK_FULL_W:0] tick_distance;
  logic distance_negative;
  logic tick_ready;
  logic flags_stale;
  logic resync_needed;
  logic [SLOT_W-1:0] current_period;
  logic [SLOT_W-1:0] next_period;

  assign tick_distance = {1'b0, tick_target} - {1'b0, tick_next};
  assign distance_negative = tick_distance[TICK_FULL_W];
  assign tick_ready = tick_target >= tick_next;
  assign current_period = tick_next[11:6];
  assign next_period = current_period + 1'b1;

  // A jump of a whole wheel turn or more, or venue time going back, restarts the tick count.
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_needed <= 1'b0;
    end else begin
      resync_needed <= (~distance_negative & (tick_distance[TICK_FULL_W-1:0] >= 4095))
                     | (distance_negative & (tick_distance != '1));
    end
  end

  // Tick condition for fills
  // A fill is granted only while the sampled tick lies in the period being processed, so that no
  // deadline lands 64 periods ahead and aliases a slot. The fill takes its deadline from the
  // target three cycles after the grant, so a sampled tick that breaks the condition is kept out
  // of the target until the condition has been false for three cycles.
  logic [TICK_FULL_W:0] sampled_distance;
  logic sampled_fits;
  logic [1:0] fill_ok_history;
  logic target_hold;

  assign sampled_distance = {1'b0, tick_sampled} - {1'b0, tick_next};
  assign sampled_fits = (sampled_distance == '1)
                      | (~sampled_distance[TICK_FULL_W] & (sampled_distance[TICK_FULL_W-1:0] < 64)
                         & (tick_sampled[11:6] == current_period));
  assign target_hold = ~sampled_fits & (fill_tick_ok | (|fill_ok_history));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_tick_ok <= 1'b0;
      fill_ok_history <= '0;
      tick_target <= '0;
    end else begin
      fill_tick_ok <= sampled_fits;
      fill_ok_history <= {fill_ok_history[0], fill_tick_ok};
      if (!target_hold) begin
        tick_target <= tick_sampled;
      end
    end
  end

  // Insert queue
  logic [PENDING_ID_W-1:0] queue_id [QUEUE_DEPTH];
  logic [TICK_W-1:0] queue_deadline [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_pop;
  logic [TICK_W-1:0] insert_deadline;

  assign insert_deadline = tick_target[TICK_W-1:0] + insert_hold + 1'b1;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic entry_clk;
    logic [PENDING_ID_W-1:0] queued_id;
    logic [TICK_W-1:0] queued_deadline;

    llme_clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert_valid & (queue_tail == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queued_id <= insert_id;
      queued_deadline <= insert_deadline;
    end

    assign queue_id[entry] = queued_id;
    assign queue_deadline[entry] = queued_deadline;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      insert_room <= 1'b0;
    end else begin
      if (insert_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 4'(insert_valid) - 4'(queue_pop);
      insert_room <= (queue_count + 4'(insert_valid) - 4'(queue_pop)) <= 4'(QUEUE_DEPTH - 2);
    end
  end

  // A queued insert into the fine slot about to expire holds the expiry back.
  logic [QUEUE_DEPTH-1:0] queue_occupied;
  logic [QUEUE_DEPTH-1:0] queue_blocks;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_occupied[entry] = (3'(entry - int'(queue_head)) < queue_count[2:0]) | queue_count[3];
      queue_blocks[entry] = queue_occupied[entry] & (queue_deadline[entry][5:0] == tick_next[5:0]);
    end
  end

  // Head insert target
  logic [TICK_W-1:0] head_deadline;
  logic [PENDING_ID_W-1:0] head_id;
  logic head_coarse;
  logic [SLOT_W-1:0] head_slot;

  assign head_deadline = queue_deadline[queue_head];
  assign head_id = queue_id[queue_head];
  assign head_coarse = (head_deadline[11:6] != current_period) & (head_deadline[11:6] != next_period);
  assign head_slot = head_coarse ? head_deadline[11:6] : head_deadline[5:0];

  // Deadlines
  // One gate per id. The enable is the insert strobe and a decode of the registered id, and it
  // is the longest gate enable in the block, so its clock-gating check must be read again after
  // the clock tree is built.
  logic [TICK_W-1:0] deadline [NUM_PENDING];

  for (genvar id = 0; id < NUM_PENDING; id++) begin : g_deadline
    logic deadline_clk;
    logic [TICK_W-1:0] value;

    llme_clock_gate u_deadline_gate (
      .clk(clk),
      .enable(insert_valid & (insert_id == PENDING_ID_W'(id))),
      .test_enable(scan_en),
      .gated_clk(deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
      value <= insert_deadline;
    end

    assign deadline[id] = value;
  end

  // Deadline match against the value under test
  logic [TICK_W-1:0] compare_value;
  logic [NUM_PENDING-1:0] deadline_match;

  always_comb begin
    for (int id = 0; id < NUM_PENDING; id++) begin
      deadline_match[id] = live[id] & (deadline[id] == compare_value);
    end
  end

  // Sequencer
  typedef enum logic [2:0] {
    ST_INIT,
    ST_IDLE,
    ST_WRITEBACK,
    ST_READ,
    ST_CAPTURE,
    ST_ACT,
    ST_KEEP,
    ST_CASCADE_CAPTURE
  } state_t;

  typedef enum logic [1:0] {
    JOB_INSERT,
    JOB_EXPIRE,
    JOB_CASCADE
  } job_t;

  state_t state;
  job_t job;
  logic job_coarse;
  logic [SLOT_W-1:0] job_slot;
  logic [SLOT_W-1:0] init_slot;

  logic merge_valid;
  logic merge_coarse;
  logic [SLOT_W-1:0] merge_slot;
  logic [NUM_PENDING-1:0] merge_word;

  // Occupancy
  // A clear flag means the slot holds no bit, in the wheel or in the merge register, so an
  // expiry or a cascade of it can be skipped. This keeps the catch-up after a jump of venue time
  // at one cycle a tick.
  logic [63:0] fine_occupied;
  logic [63:0] coarse_occupied;

  logic cascade_active;
  logic [SLOT_W-1:0] cascaded_slot;
  logic [SLOT_W-1:0] cascade_slot;
  logic [SLOT_W-1:0] cascade_fine;
  logic [NUM_PENDING-1:0] cascade_word;
  logic [NUM_PENDING-1:0] cascade_bits;

  assign cascade_slot = cascaded_slot + 1'b1;
  assign cascade_bits = cascade_word & deadline_match;

  always_comb begin
    if (state == ST_ACT && job == JOB_EXPIRE) begin
      compare_value = tick_next[TICK_W-1:0];
    end else if (state == ST_KEEP) begin
      compare_value = tick_next[TICK_W-1:0] + 12'd64;
    end else begin
      compare_value = {cascade_slot, cascade_fine};
    end
  end

  // Choice of work
  logic period_ready;
  logic cascade_needed;
  logic may_expire;
  logic do_resync;
  logic do_expire;
  logic do_insert;
  logic do_cascade;
  logic expire_skip;
  logic expire_load;
  logic cascade_done_empty;
  logic cascade_begin;
  logic cascade_skip;
  logic cascade_load;
  logic cascade_last;
  logic idle_coarse;
  logic [SLOT_W-1:0] idle_slot;
  logic idle_start;
  logic merge_hit;
  logic head_in_merge;
  logic head_read;

  assign period_ready = (cascaded_slot == current_period) | (cascaded_slot == next_period);
  assign cascade_needed = cascaded_slot != next_period;
  assign may_expire = tick_ready & ~(|queue_blocks);

  always_comb begin
    do_resync = 1'b0;
    do_expire = 1'b0;
    do_insert = 1'b0;
    do_cascade = 1'b0;
    if (state == ST_IDLE) begin
      if (resync_needed && !flags_stale) begin
        do_resync = 1'b1;
      end else if (may_expire && period_ready) begin
        do_expire = 1'b1;
      end else if (may_expire && cascade_needed) begin
        do_cascade = 1'b1;
      end else if (queue_count != '0) begin
        do_insert = 1'b1;
      end else if (cascade_needed) begin
        do_cascade = 1'b1;
      end
    end
  end

  assign expire_skip = do_expire & ~fine_occupied[tick_next[5:0]];
  assign expire_load = do_expire & fine_occupied[tick_next[5:0]];
  assign cascade_done_empty = do_cascade & ~cascade_active & ~coarse_occupied[cascade_slot];
  assign cascade_begin = do_cascade & ~cascade_active & coarse_occupied[cascade_slot];
  assign cascade_skip = do_cascade & cascade_active & ~(|cascade_bits);
  assign cascade_load = do_cascade & cascade_active & (|cascade_bits);
  assign cascade_last = cascade_fine == '1;

  always_comb begin
    idle_coarse = 1'b0;
    idle_slot = cascade_fine;
    if (do_expire) begin
      idle_slot = tick_next[5:0];
    end else if (do_insert) begin
      idle_coarse = head_coarse;
      idle_slot = head_slot;
    end
  end

  assign idle_start = expire_load | do_insert | cascade_load;
  assign merge_hit = merge_valid & (merge_coarse == idle_coarse) & (merge_slot == idle_slot);
  assign head_in_merge = merge_valid & (merge_coarse == head_coarse) & (merge_slot == head_slot);
  assign head_read = (queue_count != '0) & ~head_in_merge;

  // Wheel ports
  // An insert into another slot costs two cycles. Its slot is read in the cycle it is chosen,
  // while the merge register still holds the old slot, and the old word is written back in the
  // next cycle as the read data is captured. While inserts wait, the head's slot is read in every
  // idle cycle, whatever work is then chosen, so that the 60-bit tick compare behind that choice
  // stays off the wheels' address and enable. Only an insert uses the word.
  logic fine_enable;
  logic fine_write;
  logic [SLOT_W-1:0] fine_address;
  logic [NUM_PENDING-1:0] fine_wdata;
  logic [NUM_PENDING-1:0] fine_rdata;
  logic coarse_enable;
  logic coarse_write;
  logic [SLOT_W-1:0] coarse_address;
  logic [NUM_PENDING-1:0] coarse_wdata;
  logic [NUM_PENDING-1:0] coarse_rdata;
  logic merge_holds_cascade;

  assign merge_holds_cascade = merge_valid & merge_coarse & (merge_slot == cascade_slot);

  always_comb begin
    fine_enable = 1'b0;
    fine_write = 1'b0;
    fine_address = job_slot;
    fine_wdata = merge_word;
    coarse_enable = 1'b0;
    coarse_write = 1'b0;
    coarse_address = job_slot;
    coarse_wdata = merge_word;
    case (state)
      ST_INIT: begin
        fine_enable = 1'b1;
        fine_write = 1'b1;
        fine_address = init_slot;
        fine_wdata = '0;
        coarse_enable = 1'b1;
        coarse_write = 1'b1;
        coarse_address = init_slot;
        coarse_wdata = '0;
      end
      ST_WRITEBACK: begin
        if (merge_coarse) begin
          coarse_enable = 1'b1;
          coarse_write = 1'b1;
          coarse_address = merge_slot;
        end else begin
          fine_enable = 1'b1;
          fine_write = 1'b1;
          fine_address = merge_slot;
        end
        if (merge_coarse != job_coarse) begin
          if (job_coarse) begin
            coarse_enable = 1'b1;
          end else begin
            fine_enable = 1'b1;
          end
        end
      end
      ST_READ: begin
        if (job_coarse) begin
          coarse_enable = 1'b1;
        end else begin
          fine_enable = 1'b1;
        end
      end
      ST_IDLE: begin
        if (cascade_begin) begin
          coarse_enable = 1'b1;
          coarse_write = merge_holds_cascade;
          coarse_address = cascade_slot;
          coarse_wdata = '0;
        end
        if (head_read) begin
          if (!head_coarse) begin
            fine_enable = 1'b1;
            fine_address = head_slot;
          end else if (!cascade_begin) begin
            coarse_enable = 1'b1;
            coarse_address = head_slot;
          end
        end
      end
      ST_CAPTURE: begin
        if (merge_valid) begin
          if (merge_coarse) begin
            coarse_enable = 1'b1;
            coarse_write = 1'b1;
            coarse_address = merge_slot;
          end else begin
            fine_enable = 1'b1;
            fine_write = 1'b1;
            fine_address = merge_slot;
          end
        end
      end
      ST_CASCADE_CAPTURE: begin
        coarse_enable = 1'b1;
        coarse_write = 1'b1;
        coarse_address = cascade_slot;
        coarse_wdata = '0;
      end
      default: begin
      end
    endcase
  end

  llme_sram_64x256 u_fine_wheel (
    .clk(clk),
    .scan_en(scan_en),
    .ce(fine_enable),
    .we(fine_write),
    .addr(fine_address),
    .wdata(fine_wdata),
    .rdata(fine_rdata)
  );

  llme_sram_64x256 u_coarse_wheel (
    .clk(clk),
    .scan_en(scan_en),
    .ce(coarse_enable),
    .we(coarse_write),
    .addr(coarse_address),
    .wdata(coarse_wdata),
    .rdata(coarse_rdata)
  );

  // Sequencer state
  logic [NUM_PENDING-1:0] due_set;
  logic [NUM_PENDING-1:0] kept_word;
  logic [TICK_FULL_W-1:0] resync_next;

  assign resync_next = tick_target + 1'b1;
  assign queue_pop = ((state == ST_CAPTURE) | (state == ST_ACT)) & (job == JOB_INSERT);
  assign due_set = (state == ST_ACT && job == JOB_EXPIRE) ? (merge_word & deadline_match) : '0;
  assign kept_word = merge_word & deadline_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_INIT;
      init_slot <= '0;
      core_ready <= 1'b0;
      job <= JOB_INSERT;
      job_coarse <= 1'b0;
      job_slot <= '0;
      merge_valid <= 1'b0;
      merge_coarse <= 1'b0;
      merge_slot <= '0;
      fine_occupied <= '0;
      coarse_occupied <= '0;
      cascade_active <= 1'b0;
      cascaded_slot <= '0;
      cascade_fine <= '0;
      tick_next <= TICK_FULL_W'(1);
      flags_stale <= 1'b0;
    end else begin
      flags_stale <= 1'b0;
      case (state)
        ST_INIT: begin
          init_slot <= init_slot + 1'b1;
          if (init_slot == '1) begin
            state <= ST_IDLE;
            core_ready <= 1'b1;
          end
        end

        ST_IDLE: begin
          if (do_resync) begin
            tick_next <= resync_next;
            cascaded_slot <= resync_next[11:6];
            cascade_active <= 1'b0;
            flags_stale <= 1'b1;
          end

          if (expire_skip) begin
            tick_next <= tick_next + 1'b1;
          end

          if (cascade_done_empty) begin
            cascaded_slot <= cascade_slot;
          end

          if (cascade_begin) begin
            cascade_fine <= '0;
            coarse_occupied[cascade_slot] <= 1'b0;
            if (merge_holds_cascade) begin
              cascade_active <= 1'b1;
              merge_valid <= 1'b0;
            end else begin
              state <= ST_CASCADE_CAPTURE;
            end
          end

          if (cascade_skip) begin
            cascade_fine <= cascade_fine + 1'b1;
            if (cascade_last) begin
              cascade_active <= 1'b0;
              cascaded_slot <= cascade_slot;
            end
          end

          if (idle_start) begin
            job_coarse <= idle_coarse;
            job_slot <= idle_slot;
            if (do_expire) begin
              job <= JOB_EXPIRE;
            end else if (do_insert) begin
              job <= JOB_INSERT;
            end else begin
              job <= JOB_CASCADE;
            end
            if (merge_hit) begin
              state <= ST_ACT;
            end else if (do_insert) begin
              state <= ST_CAPTURE;
            end else if (merge_valid) begin
              state <= ST_WRITEBACK;
            end else begin
              state <= ST_READ;
            end
          end
        end

        ST_WRITEBACK: begin
          merge_valid <= 1'b0;
          if (merge_coarse != job_coarse) begin
            state <= ST_CAPTURE;
          end else begin
            state <= ST_READ;
          end
        end

        ST_READ: begin
          state <= ST_CAPTURE;
        end

        ST_CAPTURE: begin
          merge_valid <= 1'b1;
          merge_coarse <= job_coarse;
          merge_slot <= job_slot;
          if (job == JOB_INSERT) begin
            if (job_coarse) begin
              coarse_occupied[job_slot] <= 1'b1;
            end else begin
              fine_occupied[job_slot] <= 1'b1;
            end
            state <= ST_IDLE;
          end else begin
            state <= ST_ACT;
          end
        end

        ST_ACT: begin
          if (job == JOB_EXPIRE) begin
            state <= ST_KEEP;
          end else begin
            state <= ST_IDLE;
          end
          if (job == JOB_INSERT) begin
            if (job_coarse) begin
              coarse_occupied[job_slot] <= 1'b1;
            end else begin
              fine_occupied[job_slot] <= 1'b1;
            end
          end
          if (job == JOB_CASCADE) begin
            fine_occupied[job_slot] <= 1'b1;
            cascade_fine <= cascade_fine + 1'b1;
            if (cascade_last) begin
              cascade_active <= 1'b0;
              cascaded_slot <= cascade_slot;
            end
          end
        end

        ST_KEEP: begin
          if (kept_word == '0) begin
            fine_occupied[job_slot] <= 1'b0;
          end
          tick_next <= tick_next + 1'b1;
          state <= ST_IDLE;
        end

        ST_CASCADE_CAPTURE: begin
          cascade_active <= 1'b1;
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Merge word
  logic merge_clk;
  logic merge_enable;

  assign merge_enable = (state == ST_CAPTURE) | (state == ST_ACT) | (state == ST_KEEP);

  llme_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (state == ST_CAPTURE) begin
      merge_word <= job_coarse ? coarse_rdata : fine_rdata;
      if (job == JOB_INSERT) begin
        merge_word[head_id] <= 1'b1;
      end
    end else if (state == ST_KEEP) begin
      merge_word <= kept_word;
    end else if (job == JOB_INSERT) begin
      merge_word[head_id] <= 1'b1;
    end else if (job == JOB_CASCADE) begin
      merge_word <= merge_word | cascade_bits;
    end
  end

  // Cascade word
  logic cascade_clk;
  logic cascade_enable;

  assign cascade_enable = (state == ST_CASCADE_CAPTURE) | (cascade_begin & merge_holds_cascade);

  llme_clock_gate u_cascade_gate (
    .clk(clk),
    .enable(cascade_enable),
    .test_enable(scan_en),
    .gated_clk(cascade_clk)
  );

  always_ff @(posedge cascade_clk) begin
    if (state == ST_CASCADE_CAPTURE) begin
      cascade_word <= coarse_rdata;
    end else begin
      cascade_word <= merge_word;
    end
  end

  // Due mask
  logic [NUM_PENDING-1:0] due;
  logic [NUM_PENDING-1:0] due_next;
  logic [NUM_PENDING-1:0] due_clear;
  logic due_found;
  logic [PENDING_ID_W-1:0] due_first;

  always_comb begin
    due_clear = '0;
    if (close_valid) begin
      due_clear[close_id] = 1'b1;
    end
    if (timeout_take) begin
      due_clear[timeout_id] = 1'b1;
    end
  end

  assign due_next = (due | due_set | (do_resync ? live : '0)) & ~due_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= '0;
    end else begin
      due <= due_next;
    end
  end

  // Timeout candidate
  // The search starts one past the id last taken and wraps round, so a due id waits for at most
  // one timeout of every other id. It reads the registered mask only, which keeps the grant off
  // this path. A candidate that a response closes at this edge is withdrawn for a cycle instead.
  logic [PENDING_ID_W-1:0] due_start;
  logic candidate_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_start <= '0;
    end else if (timeout_take) begin
      due_start <= timeout_id + 1'b1;
    end
  end

  llme_find_first #(
    .WIDTH(NUM_PENDING)
  ) u_due_first (
    .bits(due),
    .start(due_start),
    .found(due_found),
    .index(due_first)
  );

  assign candidate_closed = close_valid & (close_id == due_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_valid <= 1'b0;
      timeout_id <= '0;
    end else begin
      timeout_valid <= due_found & ~timeout_take & ~candidate_closed;
      timeout_id <= due_first;
    end
  end

  // Queue bound kept by the arbiter
  insert_never_overflows: assert property (@(posedge clk) disable iff (rst)
                                           !(insert_valid && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));

endmodule
