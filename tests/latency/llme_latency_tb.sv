// Taker order to first provisional fill, in cycles, against the published bound
`timescale 1ns/1ps

module llme_latency_tb;

  import llme_pkg::*;

  localparam int BOUND = `LLME_LATENCY_BOUND;
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int READY_WAIT = 150;
  localparam int FILL_WAIT = 40;
  localparam int REPORT_WAIT = 60;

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
  logic [15:0] scan_in = '0;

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

  task automatic error(input string text);
    errors++;
    $display("latency check: error: %s", text);
  endtask

  // Rising edges since time 0. Edge numbers are read 0.1 ns after an edge or on a falling
  // edge, so they never race the counter.
  int edge_count;
  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic logic ready_of(input string port);
    case (port)
      "taker_ready": return taker_ready;
      "quote_ready": return quote_ready;
      default: return lpr_ready;
    endcase
  endfunction

  // Ready is read on the falling edge, and the transfer is the next rising edge.
  task automatic wait_ready(input string port);
    int cycles;
    forever begin
      @(negedge clk);
      if (ready_of(port) === 1'b1) break;
      cycles++;
      if (cycles > READY_WAIT) begin
        error($sformatf("%s stayed low for %0d cycles", port, READY_WAIT));
        $finish;
      end
    end
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_quote(input logic side, input int lp, input int price, input int qty);
    logic [127:0] data;
    data = '0;
    data[QUOTE_OP_LSB +: 2] = QUOTE_OP_SET;
    data[QUOTE_SIDE_BIT] = side;
    data[QUOTE_LP_LSB +: LP_W] = lp;
    data[QUOTE_PRICE_LSB +: PRICE_W] = price;
    data[QUOTE_QTY_LSB +: QTY_W] = qty;
    #0.1;
    quote_valid = 1'b1;
    quote_data = data;
    wait_ready("quote_ready");
    #0.1;
    quote_valid = 1'b0;
  endtask

  // Returns the edge at which the order was taken
  task automatic send_order(input int order_id, input logic side, input int limit, input int qty,
                            output int taken);
    logic [127:0] data;
    data = '0;
    data[TAKER_ORDER_ID_LSB +: ORDER_ID_W] = order_id;
    data[TAKER_LIMIT_LSB +: PRICE_W] = limit;
    data[TAKER_QTY_LSB +: QTY_W] = qty;
    data[TAKER_SIDE_BIT] = side;
    #0.1;
    taker_valid = 1'b1;
    taker_data = data;
    wait_ready("taker_ready");
    #0.1;
    taker_valid = 1'b0;
    taker_data = '0;
    taken = edge_count;
  endtask

  task automatic send_response(input logic [127:0] fill);
    logic [63:0] data;
    data = '0;
    data[LPR_ACCEPT_BIT] = 1'b1;
    data[LPR_ID_LSB +: PENDING_ID_W] = fill[FILL_ID_LSB +: PENDING_ID_W];
    data[LPR_GEN_LSB +: GEN_W] = fill[FILL_GEN_LSB +: GEN_W];
    data[LPR_LP_LSB +: LP_W] = fill[FILL_LP_LSB +: LP_W];
    #0.1;
    lpr_valid = 1'b1;
    lpr_data = data;
    wait_ready("lpr_ready");
    #0.1;
    lpr_valid = 1'b0;
  endtask

  // First fill of one order, counted as the interface counts it: from the edge that took the
  // order to the first edge that sees fill_valid high. fill_valid is read on the falling edge
  // before that edge.
  task automatic first_fill(input int order_id, input int taken, output int cycles,
                            output logic [127:0] fill);
    cycles = -1;
    while (cycles < 0) begin
      @(negedge clk);
      if ($isunknown(fill_valid)) begin
        error($sformatf("fill_valid is unknown at %0.3f ns", $realtime));
        $finish;
      end
      if (fill_valid === 1'b1) begin
        fill = fill_data;
        if (fill[FILL_ORDER_ID_LSB +: ORDER_ID_W] !== order_id) begin
          error($sformatf("fill for order %0d while order %0d waits",
                          fill[FILL_ORDER_ID_LSB +: ORDER_ID_W], order_id));
        end
        cycles = edge_count + 1 - taken;
      end else if (edge_count - taken > FILL_WAIT) begin
        error($sformatf("no fill for order %0d within %0d cycles", order_id, FILL_WAIT));
        $finish;
      end
    end
  endtask

  // The FILL report of the accept, with last set, so the slice is idle again
  task automatic wait_report(input int order_id);
    int cycles;
    forever begin
      @(negedge clk);
      if (rpt_valid === 1'b1 && rpt_data[RPT_KIND_LSB +: 4] == RPT_FILL
          && rpt_data[RPT_ORDER_ID_LSB +: ORDER_ID_W] == order_id) begin
        if (rpt_data[RPT_LAST_BIT] !== 1'b1) begin
          error($sformatf("the FILL report of order %0d does not end it", order_id));
        end
        break;
      end
      cycles++;
      if (cycles > REPORT_WAIT) begin
        error($sformatf("no FILL report for order %0d within %0d cycles", order_id, REPORT_WAIT));
        $finish;
      end
    end
  endtask

  // Resets at their minimum lengths, falling just after time 0 so the asynchronous clears
  // see an edge
  initial begin
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        #2 presetn = 1'b1;
      end
    join
  end

  // One ask and one bid, deep enough for every order
  localparam int ASK_LP = 3;
  localparam int ASK_PRICE = 1000;
  localparam int BID_LP = 4;
  localparam int BID_PRICE = 990;

  // Orders: a buy and a sell, each with its limit at the quote and beyond it, each taken once on
  // an even and once on an odd edge, so that every case meets both phases of the two-cycle slot
  int worst;
  int best;
  int measured;

  initial begin
    logic side;
    int limit;
    int price;
    int order_id;
    int taken;
    int cycles;
    logic [127:0] fill;

    worst = 0;
    best = 1000;
    wait (rst_n === 1'b1);
    wait_ready("taker_ready");
    send_quote(SIDE_ASK, ASK_LP, ASK_PRICE, 1000);
    send_quote(SIDE_BID, BID_LP, BID_PRICE, 1000);
    idle(20);

    for (int order = 0; order < 8; order++) begin
      side = order[0];
      price = side ? BID_PRICE : ASK_PRICE;
      if (!order[1]) begin
        limit = price;
      end else begin
        limit = side ? price - 10 : price + 10;
      end
      order_id = 32'h100 + order;

      idle(8);
      #0.1;
      if ((edge_count + 1) % 2 != order[2]) idle(1);
      send_order(order_id, side, limit, 1 + order, taken);
      if (taken % 2 != order[2]) begin
        error($sformatf("order %0d was taken at edge %0d, which has the other slot phase", order_id, taken));
      end
      first_fill(order_id, taken, cycles, fill);
      measured++;
      worst = cycles > worst ? cycles : worst;
      best = cycles < best ? cycles : best;
      $display("latency check: order %0d, %s at limit %0d, taken at %s edge %0d: first fill after %0d cycles",
               order_id, side ? "sell" : "buy", limit, taken % 2 ? "odd" : "even", taken, cycles);
      if (fill[FILL_PRICE_LSB +: PRICE_W] != price || fill[FILL_SIDE_BIT] != !side
          || fill[FILL_QTY_LSB +: QTY_W] != 1 + order) begin
        error($sformatf("order %0d was filled at price %0d, side %0d, %0d lots", order_id,
                        fill[FILL_PRICE_LSB +: PRICE_W], fill[FILL_SIDE_BIT], fill[FILL_QTY_LSB +: QTY_W]));
      end
      if (cycles > BOUND) begin
        error($sformatf("order %0d took %0d cycles to its first fill, over the bound of %0d",
                        order_id, cycles, BOUND));
      end

      send_response(fill);
      wait_report(order_id);
    end

    $display("latency check: %0d orders, first fill after %0d to %0d cycles, bound %0d",
             measured, best, worst, BOUND);
    if (errors != 0) begin
      $error("latency check: %0d errors", errors);
    end else begin
      $display("latency check: PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    error("the bench ran past 20 us");
    $finish;
  end

endmodule
