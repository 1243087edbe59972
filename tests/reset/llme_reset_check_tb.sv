// Four-state reset check: no control output unknown after minimum-length resets and some traffic
`timescale 1ns/1ps

module llme_reset_check_tb;

  import llme_pkg::*;

  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int READY_WAIT = 150;
  localparam int RUN_CYCLES = 1500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5555 clk = ~clk;
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  // Inputs, all known from time 0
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
  logic vt_valid = 1'b0;
  logic [63:0] vt_time = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h5a3c;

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

`ifdef LLME_WINDOW_DEPTH
  llme_slice #(.WINDOW_DEPTH(`LLME_WINDOW_DEPTH)) dut (
`else
  llme_slice dut (
`endif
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int core_samples;
  int apb_samples;
  int fills;
  int reports;
  int apb_answers;
  bit core_checking;
  bit apb_checking;
  bit traffic_done;

  // The first occurrence of each output's problem is reported, and every one is counted.
  bit [9:0] reported;
  task automatic unknown(input int which, input string name);
    errors++;
    if (!reported[which]) begin
      reported[which] = 1'b1;
      $display("reset check: error: %s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  // Both resets at their minimum lengths. They fall just after time 0, because a level that is
  // low from the start gives the asynchronous clears no edge to act on in simulation.
  initial begin
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        @(posedge clk);
        core_checking = 1'b1;
        repeat (RST_CYCLES - 1) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        apb_checking = 1'b1;
        repeat (PRESET_CYCLES - 1) @(posedge pclk);
        #2 presetn = 1'b1;
      end
    join
  end

  // Checks on the falling edge, once each domain has seen one edge in reset. Data outputs may be
  // unknown while their valid is low, so they are checked only under a high valid or pready.
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(taker_ready)) unknown(0, "taker_ready");
      if ($isunknown(quote_ready)) unknown(1, "quote_ready");
      if ($isunknown(lpr_ready)) unknown(2, "lpr_ready");
      if ($isunknown(fill_valid)) unknown(3, "fill_valid");
      if ($isunknown(rpt_valid)) unknown(4, "rpt_valid");
      if (fill_valid === 1'b1 && $isunknown(fill_data)) unknown(5, "fill_data under fill_valid");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) unknown(6, "rpt_data under rpt_valid");
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) unknown(7, "apb_pready");
      if ($isunknown(apb_pslverr)) unknown(8, "apb_pslverr");
      if (apb_pready === 1'b1 && apb_psel && !apb_pwrite && $isunknown(apb_prdata)) begin
        unknown(9, "apb_prdata under apb_pready");
      end
    end
  end

  // Venue time, one fine tick (256 ns at reset) every four cycles
  always @(posedge clk) begin
    if (rst_n) begin
      vt_valid <= #0.1 1'b1;
      vt_time <= #0.1 vt_time + 64;
    end
  end

  // Output sides: fills always taken, reports taken three cycles in four
  logic [PENDING_ID_W-1:0] fill_ids [$];
  logic [GEN_W-1:0] fill_generations [$];
  logic [LP_W-1:0] fill_lps [$];

  // A transfer is counted on the falling edge before the rising edge that makes it, because a
  // netlist's flops change on the rising edge itself, in a race with the bench.
  always @(negedge clk) begin
    if (fill_valid === 1'b1 && fill_ready) begin
      fills++;
      fill_ids.push_back(fill_data[FILL_ID_LSB +: PENDING_ID_W]);
      fill_generations.push_back(fill_data[FILL_GEN_LSB +: GEN_W]);
      fill_lps.push_back(fill_data[FILL_LP_LSB +: LP_W]);
    end
    if (rpt_valid === 1'b1 && rpt_ready) begin
      reports++;
    end
  end

  always @(posedge clk) begin
    rpt_ready <= #0.1 ($urandom_range(3) != 0);
  end

  // Port handshakes, each bounded
  localparam int TAKER = 0;
  localparam int QUOTE = 1;
  localparam int RESPONSE = 2;

  function automatic logic ready_of(input int port);
    case (port)
      TAKER: return taker_ready;
      QUOTE: return quote_ready;
      default: return lpr_ready;
    endcase
  endfunction

  // Ready is read on the falling edge, and the transfer is the next rising edge.
  task automatic wait_ready(input int port, input string name);
    int cycles;
    forever begin
      @(negedge clk);
      if (ready_of(port) === 1'b1) break;
      cycles++;
      if (cycles > READY_WAIT) begin
        errors++;
        $display("reset check: error: %s stayed low for %0d cycles", name, READY_WAIT);
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic send_quote(input logic [1:0] op, input logic side, input int lp, input int tier,
                            input int price, input int qty);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[QUOTE_OP_LSB +: 2] = op;
    data[QUOTE_SIDE_BIT] = side;
    data[QUOTE_LP_LSB +: LP_W] = lp;
    data[QUOTE_TIER_LSB +: TIER_W] = tier;
    data[QUOTE_PRICE_LSB +: PRICE_W] = price;
    data[QUOTE_QTY_LSB +: QTY_W] = qty;
    #0.1;
    quote_valid = 1'b1;
    quote_data = data;
    wait_ready(QUOTE, "quote_ready");
    #0.1;
    quote_valid = 1'b0;
    quote_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic send_order(input int order_id, input logic side, input int limit, input int qty);
    logic [127:0] data;
    data = '0;
    data[TAKER_ORDER_ID_LSB +: ORDER_ID_W] = order_id;
    data[TAKER_LIMIT_LSB +: PRICE_W] = limit;
    data[TAKER_QTY_LSB +: QTY_W] = qty;
    data[TAKER_SIDE_BIT] = side;
    #0.1;
    taker_valid = 1'b1;
    taker_data = data;
    wait_ready(TAKER, "taker_ready");
    #0.1;
    taker_valid = 1'b0;
    taker_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic send_response(input logic accept, input int id, input int generation, input int lp);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[LPR_ACCEPT_BIT] = accept;
    data[LPR_ID_LSB +: PENDING_ID_W] = id;
    data[LPR_GEN_LSB +: GEN_W] = generation;
    data[LPR_LP_LSB +: LP_W] = lp;
    #0.1;
    lpr_valid = 1'b1;
    lpr_data = data;
    wait_ready(RESPONSE, "lpr_ready");
    #0.1;
    lpr_valid = 1'b0;
    lpr_data = {$urandom, $urandom};
  endtask

  // APB access on pclk, bounded, with pready read on the falling edge
  logic apb_error;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready === 1'b1) begin
      apb_answers++;
      apb_error = apb_pslverr;
    end else begin
      errors++;
      $display("reset check: error: APB access to 0x%03h got no answer", addr);
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
  endtask

  // Core traffic: three quotes, an invalid quote, two orders and a bad one, then an accept,
  // a reject, a stale response and a timeout
  initial begin
    wait (rst_n === 1'b1);
    wait_ready(TAKER, "taker_ready after reset");
    send_quote(QUOTE_OP_SET, SIDE_ASK, 5, 0, 1000, 100);
    send_quote(QUOTE_OP_SET, SIDE_ASK, 6, 1, 1001, 50);
    send_quote(QUOTE_OP_SET, SIDE_BID, 7, 0, 990, 80);
    send_quote(2'd3, SIDE_BID, 8, 0, 995, 10);
    send_order(32'h1001, 1'b0, 1001, 120);
    send_order(32'h1002, 1'b1, 990, 30);
    send_order(32'h1003, 1'b0, 1001, 0);
    repeat (40) @(posedge clk);
    if (fill_ids.size() >= 1) begin
      send_response(1'b1, fill_ids[0], fill_generations[0], fill_lps[0]);
    end
    if (fill_ids.size() >= 2) begin
      send_response(1'b0, fill_ids[1], fill_generations[1], fill_lps[1]);
    end
    send_response(1'b1, 8'd200, 16'h1234, 9);
    traffic_done = 1'b1;
  end

  // APB traffic: status until it reads without error, a hold window, and an unmapped address
  initial begin
    int polls;
    wait (presetn === 1'b1);
    do begin
      apb_access(1'b0, 12'h004, '0);
      polls++;
    end while (apb_error !== 1'b0 && polls < 20);
    apb_access(1'b1, 12'h100 + 4 * 7, 32'd8);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h002, '0);
  end

  // Results
  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    if (!traffic_done) begin
      errors++;
      $display("reset check: error: the traffic did not finish in %0d cycles", RUN_CYCLES);
    end
    if (fills == 0 || reports == 0 || apb_answers == 0) begin
      errors++;
      $display("reset check: error: %0d fills, %0d reports and %0d APB answers, so not every output moved",
               fills, reports, apb_answers);
    end
    $display("reset check: %0d core samples, %0d APB samples, %0d fills, %0d reports, %0d APB answers",
             core_samples, apb_samples, fills, reports, apb_answers);
    if (errors != 0) begin
      $error("reset check: %0d errors", errors);
    end else begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
