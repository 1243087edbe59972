`timescale 1ns / 1ps

// Top of the slice's self-checking testbench; +test=NAME picks the run
module llme_tb;

  import llme_bench_tests_pkg::*;

  llme_ports ports();
  llme_bench bench;
  real period_ns = 1.111;
  logic [15:0] scan_out;

  // The design reads what apply() drives from plain variables, not from the interface. A netlist
  // has paths from rst_n and presetn to outputs through the port gates, and the simulator then
  // wakes the interface's processes again on every pass and never settles.
  logic rst_n_pin;
  logic presetn_pin;
  logic apb_psel_pin;
  logic apb_penable_pin;
  logic apb_pwrite_pin;
  logic [11:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    ports.clk = 1'b0;
    forever #(period_ns / 2.0) ports.clk = ~ports.clk;
  end

  initial begin
    ports.pclk = 1'b0;
    #3.7;
    forever #5.0 ports.pclk = ~ports.pclk;
  end

  // Design

  llme_slice dut (
    .clk(ports.clk),
    .rst_n(rst_n_pin),
    .pclk(ports.pclk),
    .presetn(presetn_pin),
    .taker_valid(ports.taker_valid),
    .taker_data(ports.taker_data),
    .taker_ready(ports.taker_ready),
    .quote_valid(ports.quote_valid),
    .quote_data(ports.quote_data),
    .quote_ready(ports.quote_ready),
    .lpr_valid(ports.lpr_valid),
    .lpr_data(ports.lpr_data),
    .lpr_ready(ports.lpr_ready),
    .fill_valid(ports.fill_valid),
    .fill_data(ports.fill_data),
    .fill_ready(ports.fill_ready),
    .rpt_valid(ports.rpt_valid),
    .rpt_data(ports.rpt_data),
    .rpt_ready(ports.rpt_ready),
    .vt_valid(ports.vt_valid),
    .vt_time(ports.vt_time),
    .apb_psel(apb_psel_pin),
    .apb_penable(apb_penable_pin),
    .apb_pwrite(apb_pwrite_pin),
    .apb_paddr(apb_paddr_pin),
    .apb_pwdata(apb_pwdata_pin),
    .apb_prdata(ports.apb_prdata),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Monitor and drivers on every clk edge

  always @(posedge ports.clk) begin
    if (bench != null) begin
      bench.on_edge();
      ports.taker_valid <= bench.taker_valid_next;
      ports.taker_data <= bench.taker_data_next;
      ports.quote_valid <= bench.quote_valid_next;
      ports.quote_data <= bench.quote_data_next;
      ports.lpr_valid <= bench.lpr_valid_next;
      ports.lpr_data <= bench.lpr_data_next;
      ports.fill_ready <= bench.fill_ready_next;
      ports.rpt_ready <= bench.rpt_ready_next;
      ports.vt_valid <= bench.vt_valid_next;
      ports.vt_time <= bench.vt_time_next;
    end
  end

  // Resets and APB, whenever the bench changes them
  always @(ports.drive) begin
    ports.rst_n = bench.rst_n_value;
    rst_n_pin = bench.rst_n_value;
    ports.presetn = bench.presetn_value;
    presetn_pin = bench.presetn_value;
    ports.apb_psel = bench.apb_psel_value;
    apb_psel_pin = bench.apb_psel_value;
    ports.apb_penable = bench.apb_penable_value;
    apb_penable_pin = bench.apb_penable_value;
    ports.apb_pwrite = bench.apb_pwrite_value;
    apb_pwrite_pin = bench.apb_pwrite_value;
    ports.apb_paddr = bench.apb_paddr_value;
    apb_paddr_pin = bench.apb_paddr_value;
    ports.apb_pwdata = bench.apb_pwdata_value;
    apb_pwdata_pin = bench.apb_pwdata_value;
  end

  // A reset pulse between two edges still counts
  always @(negedge ports.rst_n) if (bench != null) bench.core_reset_seen = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(ports, period_ns);
    bench.run();
  end

endmodule
