// Quote sets and taker orders of 2^20 lots or more taken at the ports, printed as they are taken
module llme_guard_count
  import llme_pkg::*;
(
  input logic clk,
  input logic quote_valid,
  input logic quote_ready,
  input logic [127:0] quote_data,
  input logic taker_valid,
  input logic taker_ready,
  input logic [127:0] taker_data
);

  localparam int GUARD_BIT = 20;

  logic [QTY_W-1:0] quote_qty;
  logic [QTY_W-1:0] taker_qty;
  logic quote_guarded;
  logic taker_guarded;
  longint unsigned cycle = 0;
  longint unsigned quote_sets = 0;
  longint unsigned orders = 0;
  longint first = -1;

  assign quote_qty = quote_data[QUOTE_QTY_LSB +: QTY_W];
  assign taker_qty = taker_data[TAKER_QTY_LSB +: QTY_W];
  assign quote_guarded = quote_valid & quote_ready & (quote_data[QUOTE_OP_LSB +: 2] == QUOTE_OP_SET)
                       & (|quote_qty[QTY_W-1:GUARD_BIT]);
  assign taker_guarded = taker_valid & taker_ready & (|taker_qty[QTY_W-1:GUARD_BIT]);

  // Counted on the edge where the port register takes the transfer, with the cycle numbers of
  // the port trace
  always @(posedge clk) begin
    if (quote_guarded) begin
      $display("GUARD %0d quote set qty %0d", cycle, quote_qty);
      quote_sets <= quote_sets + 1;
    end
    if (taker_guarded) begin
      $display("GUARD %0d taker order qty %0d", cycle, taker_qty);
      orders <= orders + 1;
    end
    if ((quote_guarded || taker_guarded) && first < 0) first <= longint'(cycle);
    cycle <= cycle + 1;
  end

  final $display("GUARD COUNT quote_sets=%0d orders=%0d first=%0d", quote_sets, orders, first);

endmodule

bind llme_slice llme_guard_count u_guard_count (.*);
