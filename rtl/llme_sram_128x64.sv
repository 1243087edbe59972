// Taker-context memory half, 128 words of 64 bits
module llme_sram_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro takes clock energy on every edge, enabled or not, so its clock stops when idle.
  logic macro_clk;

  llme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
