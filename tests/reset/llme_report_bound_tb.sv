// Report unit alone, for its buffer bound check before and after the first reset
`timescale 1ns/1ps

module llme_report_bound_tb;

  import llme_pkg::*;
  import llme_engine_pkg::*;

  localparam int BEFORE_RESET_CYCLES = 40;
  localparam int RST_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 400;

  logic clk = 1'b0;
  always #0.5555 clk = ~clk;

  logic rst = 1'b0;
  logic phase_b = 1'b0;
  logic [RPT_TIME_W-1:0] time_low = '0;
  logic [1:0] report_valid = 2'b00;
  logic [127:0] report_first = '0;
  logic [127:0] report_second = '0;
  logic rpt_ready = 1'b0;
  logic [1:0] report_level;
  logic [5:0] report_free;
  logic rpt_valid;
  logic [127:0] rpt_data;

  llme_report dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .port_enable(1'b1),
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

  // Slot phase, as the arbiter keeps it
  always @(posedge clk) begin
    phase_b <= rst ? 1'b0 : ~phase_b;
  end

  int errors;
  int cycle;
  int pushes;
  int reports_out;
  int fullest;
  bit checking;
  logic [127:0] expected [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("report bound: error: %s at cycle %0d", text, cycle);
  endtask

  function automatic logic [127:0] stamped(input logic [127:0] report);
    stamped = report;
    stamped[RPT_TIME_LSB +: RPT_TIME_W] = time_low;
  endfunction

  // Scoreboard
  // The unit takes the offered reports at the edge that ends an A cycle, stamped with the time of
  // that cycle. Reports leave in the order offered, first before second.
  always @(posedge clk) begin
    if (checking && !rst) begin
      if (rpt_valid && rpt_ready) begin
        if (expected.size() == 0) begin
          error("a report left that was never offered");
        end else begin
          if (rpt_data !== expected[0]) error("a report left changed or out of order");
          void'(expected.pop_front());
        end
        reports_out++;
      end
      if (!phase_b && report_valid[0]) begin
        expected.push_back(stamped(report_first));
        pushes++;
      end
      if (!phase_b && report_valid[1]) begin
        expected.push_back(stamped(report_second));
        pushes++;
      end
    end
  end

  // Offers, set on the falling edge for the edge that ends the cycle
  task automatic offer(input int count);
    report_first = {$urandom, $urandom, $urandom, $urandom};
    report_second = {$urandom, $urandom, $urandom, $urandom};
    report_valid = count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
  endtask

  // The most a slot may offer, as the arbiter works it out: the buffer holds at most two after
  // the writer has taken one, and the writer takes none while the queue is full.
  function automatic int allowed();
    int level;
    int queued;
    int after;
    level = report_level;
    queued = REPORT_QUEUE + REPORT_BUFFER - report_free - report_level;
    after = REPORT_BUFFER + (queued < REPORT_QUEUE ? 1 : 0) - level;
    allowed = after > 2 ? 2 : after < 0 ? 0 : after;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    time_low = time_low + 1'b1;
    if (checking && !rst && report_level > fullest) fullest = report_level;
  endtask

  initial begin
    int ready_percent;

    // Before any reset: two reports in every slot and nothing read, so the buffer overflows at
    // once from any start state. The check must not fire yet.
    rpt_ready = 1'b0;
    repeat (BEFORE_RESET_CYCLES) begin
      next_cycle();
      offer(phase_b ? 0 : 2);
    end

    // Reset, with the offers still coming
    rst = 1'b1;
    repeat (RST_CYCLES) next_cycle();
    rst = 1'b0;
    offer(0);
    checking = 1'b1;

    // Legal traffic that fills the queue and the buffer to the bound, with the reader stalled in
    // bursts
    for (int index = 0; index < TRAFFIC_CYCLES; index++) begin
      next_cycle();
      ready_percent = (index / 500) % 2 == 0 ? 20 : 90;
      rpt_ready = $urandom_range(99) < ready_percent;
      offer(phase_b ? 0 : $urandom_range(allowed()));
    end

    // Drain
    rpt_ready = 1'b1;
    for (int index = 0; index < DRAIN_CYCLES && expected.size() != 0; index++) begin
      next_cycle();
      offer(0);
    end
    next_cycle();
    if (expected.size() != 0) error($sformatf("%0d reports still in the unit after the drain", expected.size()));
    if (fullest != REPORT_BUFFER) error($sformatf("the buffer held at most %0d reports, never its bound", fullest));
    $display("report bound: %0d reports offered, %0d came out, buffer at most %0d", pushes, reports_out, fullest);

`ifdef LLME_REPORT_OVERFLOW
    // Overflow: two reports in three slots running, with the queue empty. The writer takes one a
    // slot, so the third slot leaves three in the two-entry buffer, once.
    checking = 1'b0;
    while (phase_b) next_cycle();
    for (int slot = 0; slot < 3; slot++) begin
      if (slot == 2) $display("report bound: the slot ending at cycle %0d leaves three reports in the buffer", cycle + 1);
      offer(2);
      next_cycle();
      offer(0);
      next_cycle();
    end
    repeat (20) next_cycle();
    $display("report bound: overflow run ended with %0d errors", errors);
`else
    $display("report bound: %s", errors == 0 ? "PASS" : "FAIL");
`endif
    $finish;
  end

endmodule
