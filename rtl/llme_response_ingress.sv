// LP response port: port register, two-entry skid buffer and field decode.
// lpr_valid and lpr_data are registered as they arrive and the transfer is qualified after that
// register, which keeps the input side to a single flop stage. A beat in the port register is
// passed to the core at once when the buffer is empty, so the port keeps up with one response
// every cycle. Responses have no field to check, since their reserved bits are ignored.
module llme_response_ingress
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_enable,
  input  logic core_ready,

  input  logic lpr_valid,
  input  logic [63:0] lpr_data,
  output logic lpr_ready,

  output logic out_valid,
  input  logic out_ready,
  output logic accept,
  output logic [PENDING_ID_W-1:0] pending_id,
  output logic [GEN_W-1:0] generation,
  output logic [LP_W-1:0] lp
);

  typedef struct packed {
    logic accept;
    logic [PENDING_ID_W-1:0] pending_id;
    logic [GEN_W-1:0] generation;
    logic [LP_W-1:0] lp;
  } response_t;

  // Port register
  logic port_valid;
  logic [63:0] port_data;
  logic port_ready;
  logic ready_reg;

  always_ff @(posedge clk) begin
    port_valid <= lpr_valid;
    port_data <= lpr_data;
    port_ready <= lpr_ready;
  end

  assign lpr_ready = ready_reg & port_enable;

  // Decode
  logic arrived;
  response_t arrived_response;

  assign arrived = port_valid & port_ready & ~rst;
  assign arrived_response.accept = port_data[LPR_ACCEPT_BIT];
  assign arrived_response.pending_id = port_data[LPR_ID_LSB +: PENDING_ID_W];
  assign arrived_response.generation = port_data[LPR_GEN_LSB +: GEN_W];
  assign arrived_response.lp = port_data[LPR_LP_LSB +: LP_W];

  // Skid buffer, entry 0 is the older
  logic [1:0] entry_valid;
  response_t entry [2];
  logic pop;
  logic [1:0] next_valid;
  response_t next_entry [2];

  assign out_valid = entry_valid[0] | arrived;
  assign pop = out_valid & out_ready;

  always_comb begin
    next_entry[0] = entry[0];
    next_entry[1] = entry[1];
    if (pop) begin
      next_valid[0] = entry_valid[0] & (entry_valid[1] | arrived);
      next_valid[1] = entry_valid[1] & arrived;
      next_entry[0] = entry_valid[1] ? entry[1] : arrived_response;
      next_entry[1] = arrived_response;
    end else begin
      next_valid[0] = entry_valid[0] | arrived;
      next_valid[1] = entry_valid[1] | (entry_valid[0] & arrived);
      if (!entry_valid[0]) begin
        next_entry[0] = arrived_response;
      end
      if (!entry_valid[1]) begin
        next_entry[1] = arrived_response;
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
  response_t out_response;

  assign out_response = entry_valid[0] ? entry[0] : arrived_response;
  assign accept = out_response.accept;
  assign pending_id = out_response.pending_id;
  assign generation = out_response.generation;
  assign lp = out_response.lp;

endmodule
