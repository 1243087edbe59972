// Output ports of the slice, printed at each clk edge where any of them changed
module llme_port_trace (
  input logic clk,
  input logic taker_ready,
  input logic quote_ready,
  input logic lpr_ready,
  input logic fill_valid,
  input logic [127:0] fill_data,
  input logic rpt_valid,
  input logic [127:0] rpt_data,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic [15:0] scan_out
);

  logic [310:0] ports_now;
  logic [310:0] ports_last;
  longint unsigned cycle = 0;

  assign ports_now = {taker_ready, quote_ready, lpr_ready, fill_valid, fill_data, rpt_valid, rpt_data,
                      apb_prdata, apb_pready, apb_pslverr, scan_out};

  always @(posedge clk) begin
    if (cycle == 0 || ports_now !== ports_last) $display("PORTS %0d %h", cycle, ports_now);
    ports_last <= ports_now;
    cycle <= cycle + 1;
  end

endmodule

bind llme_slice llme_port_trace u_port_trace (.*);
