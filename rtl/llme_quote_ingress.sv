// Quote update port: port register, two-entry skid buffer, field decode and checks.
// quote_valid and quote_data are registered as they arrive and the transfer is qualified after
// that register, which keeps the input side to a single flop stage. A beat in the port register
// is passed to the core at once when the buffer is empty, so the port keeps up with one update
// every cycle.
module llme_quote_ingress
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_enable,
  input  logic core_ready,

  input  logic quote_valid,
  input  logic [127:0] quote_data,
  output logic quote_ready,

  output logic out_valid,
  input  logic out_ready,
  output logic [1:0] op,
  output logic side,
  output logic [LP_W-1:0] lp,
  output logic [TIER_W-1:0] tier,
  output logic [PRICE_W-1:0] price,
  output logic [QTY_W-1:0] qty,
  output logic error
);

  typedef struct packed {
    logic [1:0] op;
    logic side;
    logic [LP_W-1:0] lp;
    logic [TIER_W-1:0] tier;
    logic [PRICE_W-1:0] price;
    logic [QTY_W-1:0] qty;
    logic error;
  } update_t;

  // Port register
  logic port_valid;
  logic [127:0] port_data;
  logic port_ready;
  logic ready_reg;

  always_ff @(posedge clk) begin
    port_valid <= quote_valid;
    port_data <= quote_data;
    port_ready <= quote_ready;
  end

  assign quote_ready = ready_reg & port_enable;

  // Decode
  logic arrived;
  update_t arrived_update;

  assign arrived = port_valid & port_ready & ~rst;
  assign arrived_update.op = port_data[QUOTE_OP_LSB +: 2];
  assign arrived_update.side = port_data[QUOTE_SIDE_BIT];
  assign arrived_update.lp = port_data[QUOTE_LP_LSB +: LP_W];
  assign arrived_update.tier = port_data[QUOTE_TIER_LSB +: TIER_W];
  assign arrived_update.price = port_data[QUOTE_PRICE_LSB +: PRICE_W];
  assign arrived_update.qty = port_data[QUOTE_QTY_LSB +: QTY_W];
  // Release 1.1: a set with price 0 is an error too, like a set with quantity 0; a pull is not
  // checked
  // So is a set with a quantity of 2^20 lots or more (any of bits 23:20 set). An op
  // with bit 1 set errs already, so bit 0 low is enough to tell a set from a pull here.
  assign arrived_update.error = port_data[QUOTE_OP_LSB + 1]
                              | ((port_data[QUOTE_OP_LSB +: 2] == QUOTE_OP_SET)
                                 & ((port_data[QUOTE_QTY_LSB +: QTY_W] == '0)
                                    | (port_data[QUOTE_PRICE_LSB +: PRICE_W] == '0)))
                              | (~port_data[QUOTE_OP_LSB]
                                 & (|port_data[QUOTE_QTY_LSB + QTY_GUARD_BIT +: QTY_W - QTY_GUARD_BIT]));

  // Skid buffer, entry 0 is the older
  logic [1:0] entry_valid;
  update_t entry [2];
  logic pop;
  logic [1:0] next_valid;
  update_t next_entry [2];

  assign out_valid = entry_valid[0] | arrived;
  assign pop = out_valid & out_ready;

  always_comb begin
    next_entry[0] = entry[0];
    next_entry[1] = entry[1];
    if (pop) begin
      next_valid[0] = entry_valid[0] & (entry_valid[1] | arrived);
      next_valid[1] = entry_valid[1] & arrived;
      next_entry[0] = entry_valid[1] ? entry[1] : arrived_update;
      next_entry[1] = arrived_update;
    end else begin
      next_valid[0] = entry_valid[0] | arrived;
      next_valid[1] = entry_valid[1] | (entry_valid[0] & arrived);
      if (!entry_valid[0]) begin
        next_entry[0] = arrived_update;
      end
      if (!entry_valid[1]) begin
        next_entry[1] = arrived_update;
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
  update_t out_update;

  assign out_update = entry_valid[0] ? entry[0] : arrived_update;
  assign op = out_update.op;
  assign side = out_update.side;
  assign lp = out_update.lp;
  assign tier = out_update.tier;
  assign price = out_update.price;
  assign qty = out_update.qty;
  assign error = out_update.error;

endmodule
