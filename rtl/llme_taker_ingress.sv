// Taker order port: port register, two-entry skid buffer, field decode and checks.
// taker_valid and taker_data go straight into flip-flops with no enable, because the sequencer
// leaves little of the cycle inside the block, and the transfer is qualified after that register
// with a registered copy of the ready we presented. A beat in the port register is passed to the
// core at once when the buffer is empty, so the port keeps up with one order every cycle.
module llme_taker_ingress
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_enable,
  input  logic core_ready,

  input  logic taker_valid,
  input  logic [127:0] taker_data,
  output logic taker_ready,

  output logic out_valid,
  input  logic out_ready,
  output logic [ORDER_ID_W-1:0] order_id,
  output logic [PRICE_W-1:0] limit,
  output logic [QTY_W-1:0] qty,
  output logic side,
  output logic error
);

  typedef struct packed {
    logic [ORDER_ID_W-1:0] order_id;
    logic [PRICE_W-1:0] limit;
    logic [QTY_W-1:0] qty;
    logic side;
    logic error;
  } order_t;

  // Port register
  logic port_valid;
  logic [127:0] port_data;
  logic port_ready;
  logic ready_reg;

  always_ff @(posedge clk) begin
    port_valid <= taker_valid;
    port_data <= taker_data;
    port_ready <= taker_ready;
  end

  assign taker_ready = ready_reg & port_enable;

  // Decode
  logic arrived;
  order_t arrived_order;

  assign arrived = port_valid & port_ready & ~rst;
  assign arrived_order.order_id = port_data[TAKER_ORDER_ID_LSB +: ORDER_ID_W];
  assign arrived_order.limit = port_data[TAKER_LIMIT_LSB +: PRICE_W];
  assign arrived_order.qty = port_data[TAKER_QTY_LSB +: QTY_W];
  assign arrived_order.side = port_data[TAKER_SIDE_BIT];
  // Release 1.1: an order with limit 0, on either side, is an error too, like one with quantity 0
  // So is an order with a quantity of 2^20 lots or more (any of bits 23:20 set)
  assign arrived_order.error = (port_data[TAKER_QTY_LSB +: QTY_W] == '0)
                             | (port_data[TAKER_LIMIT_LSB +: PRICE_W] == '0)
                             | (|port_data[TAKER_QTY_LSB + QTY_GUARD_BIT +: QTY_W - QTY_GUARD_BIT])
                             | (|port_data[127:TAKER_RESERVED_LSB]);

  // Skid buffer, entry 0 is the older
  logic [1:0] entry_valid;
  order_t entry [2];
  logic pop;
  logic [1:0] next_valid;
  order_t next_entry [2];

  assign out_valid = entry_valid[0] | arrived;
  assign pop = out_valid & out_ready;

  always_comb begin
    next_entry[0] = entry[0];
    next_entry[1] = entry[1];
    if (pop) begin
      next_valid[0] = entry_valid[0] & (entry_valid[1] | arrived);
      next_valid[1] = entry_valid[1] & arrived;
      next_entry[0] = entry_valid[1] ? entry[1] : arrived_order;
      next_entry[1] = arrived_order;
    end else begin
      next_valid[0] = entry_valid[0] | arrived;
      next_valid[1] = entry_valid[1] | (entry_valid[0] & arrived);
      if (!entry_valid[0]) begin
        next_entry[0] = arrived_order;
      end
      if (!entry_valid[1]) begin
        next_entry[1] = arrived_order;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry[0] <= next_entry[0];
    entry[1] <= next_entry[1];
  end

  // Ready
  // A ready raised now lets a beat in at the next edge, which reaches the buffer an edge later,
  // after the beat already in the port register and one more that the current ready may admit.
  // Counting those three against the two entries keeps the buffer from overflowing and still
  // lets a beat through every cycle while the core takes them.
  logic [2:0] committed;

  assign committed = {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]} + {2'b00, arrived}
                   + {2'b00, ready_reg} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= core_ready & (committed <= 3'd1);
    end
  end

  // Outputs
  order_t out_order;

  assign out_order = entry_valid[0] ? entry[0] : arrived_order;
  assign order_id = out_order.order_id;
  assign limit = out_order.limit;
  assign qty = out_order.qty;
  assign side = out_order.side;
  assign error = out_order.error;

endmodule
