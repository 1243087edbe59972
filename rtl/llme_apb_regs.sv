// APB registers (CONFIG, STATUS, event counters and the per-LP hold windows), all kept on clk.
// An access is launched on pclk by flipping a request toggle, and its address and data stay in
// pclk registers until the core flips the acknowledge toggle back. The core performs the access in
// one clk cycle and keeps its read data and error steady until the next request, and pready rises
// once the acknowledge has crossed back.
module llme_apb_regs
  import llme_pkg::*;
(
  // APB side, presetn from the APB reset synchronizer
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Core side
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,
  output logic [4:0] tick_shift,
  input  logic [LP_W-1:0] hold_lp,
  output logic [HOLD_W-1:0] hold_ticks,
  input  logic count_stale,
  input  logic count_quote_reject,
  input  logic count_error,
  input  logic count_timeout,
  input  logic count_fill
);

  localparam logic [4:0] TICK_SHIFT_MIN = 5'd4;
  localparam logic [4:0] TICK_SHIFT_MAX = 5'd16;
  localparam logic [4:0] TICK_SHIFT_RESET = 5'd8;
  localparam logic [HOLD_W-1:0] HOLD_RESET = 12'd16;

  // Crossing signals
  logic request_toggle;
  logic [11:0] request_addr;
  logic request_write;
  logic [HOLD_W-1:0] request_data;
  logic request_data_high;
  logic apb_settling;
  logic acknowledge_toggle;
  logic [31:0] response_data;
  logic response_error;

  logic request_seen;
  logic settling_seen;
  logic park_hold;
  logic parked;
  logic acknowledge_seen;
  logic park_seen;

  llme_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_seen)
  );

  llme_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_settling_sync (
    .clk(clk),
    .d(apb_settling),
    .q(settling_seen)
  );

  llme_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
  );

  llme_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_park_sync (
    .clk(pclk),
    .d(park_hold),
    .q(park_seen)
  );

  // APB side reset and settling
  // A reset of the APB side first parks the core's side of the handshake, where nothing is
  // performed. Once the park has been seen here the request toggle is cleared, and the settling
  // ends. The core holds its park until it has seen both toggles at 0, so neither a replay nor a
  // phantom access can come out of the reset. Accesses start again when the core has left the park.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_settling <= 1'b1;
    end else if (park_seen && !request_toggle) begin
      apb_settling <= 1'b0;
    end
  end

  // APB side handshake
  logic launched;
  logic pready_reg;
  logic [31:0] prdata_reg;
  logic pslverr_reg;
  logic idle;
  logic launch;
  logic answered;
  logic complete;

  assign idle = request_toggle == acknowledge_seen;
  assign launch = presetn & apb_psel & ~launched & ~apb_settling & ~park_seen & idle;
  assign answered = launched & ~pready_reg & idle;
  assign complete = pready_reg & apb_psel & apb_penable;

  // The toggle is cleared under the park, whatever the acknowledge holds, and has no reset of its
  // own. A clear made by presetn itself could reach the core before the park and replay the last
  // access.
  always_ff @(posedge pclk) begin
    if (apb_settling && park_seen) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      launched <= 1'b0;
      pready_reg <= 1'b0;
      prdata_reg <= '0;
      pslverr_reg <= 1'b0;
    end else begin
      if (launch) begin
        launched <= 1'b1;
      end else if (complete) begin
        launched <= 1'b0;
      end
      pready_reg <= answered | (pready_reg & ~complete);
      if (answered) begin
        prdata_reg <= response_data;
        pslverr_reg <= response_error;
      end
    end
  end

  // Held for the core until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_addr <= apb_paddr;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[HOLD_W-1:0];
      request_data_high <= |apb_pwdata[31:HOLD_W];
    end
  end

  assign apb_pready = pready_reg & presetn;
  assign apb_prdata = prdata_reg;
  assign apb_pslverr = pslverr_reg;

  // Core side registers
  logic [4:0] tick_shift_reg;
  logic [HOLD_W-1:0] hold [NUM_LPS];
  logic [31:0] stale_count;
  logic [31:0] quote_reject_count;
  logic [31:0] error_count;
  logic [31:0] timeout_count;
  logic [31:0] fill_count;

  assign tick_shift = tick_shift_reg;
  assign hold_ticks = hold[hold_lp];

  // Address decode
  logic pending;
  logic perform;
  logic select_config;
  logic select_status;
  logic select_hold;
  logic select_counter;
  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic mapped;
  logic read_only;
  logic value_bad;
  logic access_error;
  logic write_config;
  logic write_hold;

  assign pending = request_seen != acknowledge_toggle;
  assign parked = settling_seen | park_hold;
  assign perform = pending & ~parked & ~rst;

  assign select_config = request_addr == 12'h000;
  assign select_status = request_addr == 12'h004;
  assign select_hold = (request_addr[11:8] == 4'h1) & (request_addr[1:0] == 2'b00);

  always_comb begin
    select_counter = 1'b1;
    counter_value = '0;
    case (request_addr)
      12'h010: counter_value = stale_count;
      12'h014: counter_value = quote_reject_count;
      12'h018: counter_value = error_count;
      12'h01C: counter_value = timeout_count;
      12'h020: counter_value = fill_count;
      default: select_counter = 1'b0;
    endcase
  end

  always_comb begin
    read_value = counter_value;
    if (select_config) begin
      read_value = {27'd0, tick_shift_reg};
    end else if (select_status) begin
      read_value = {31'd0, core_ready};
    end else if (select_hold) begin
      read_value = {{(32 - HOLD_W){1'b0}}, hold[request_addr[7:2]]};
    end
  end

  assign mapped = select_config | select_status | select_hold | select_counter;
  assign read_only = select_status | select_counter;
  // The whole 32-bit value is checked, so a set bit above a field makes the write fail.
  assign value_bad = request_write
                   & (request_data_high
                      | (select_config & ((request_data < HOLD_W'(TICK_SHIFT_MIN))
                                          | (request_data > HOLD_W'(TICK_SHIFT_MAX))))
                      | (select_hold & (request_data > HOLD_W'(MAX_HOLD))));
  assign access_error = ~core_ready | ~mapped | (request_write & read_only) | value_bad;

  assign write_config = perform & ~access_error & request_write & select_config;
  assign write_hold = perform & ~access_error & request_write & select_hold;

  // Core side handshake
  // The acknowledge copies the synchronized request in every cycle, so it is known as soon as the
  // request is. While parked nothing is performed and the response is left alone, and in core
  // reset every request is answered with an error, so nothing is left over to be replayed after
  // either reset.
  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_seen;
  end

  // The park is held after the settling ends until both toggles read 0 here, because the cleared
  // request can arrive a cycle after the end of the settling.
  always_ff @(posedge clk) begin
    park_hold <= settling_seen | (park_hold & (request_seen | acknowledge_toggle));
  end

  // Response
  logic response_clk;

  llme_clock_gate u_response_gate (
    .clk(clk),
    .enable(~parked & pending),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst || access_error) begin
      response_error <= 1'b1;
      response_data <= '0;
    end else begin
      response_error <= 1'b0;
      response_data <= request_write ? '0 : read_value;
    end
  end

  // Configuration and hold windows
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_shift_reg <= TICK_SHIFT_RESET;
    end else if (write_config) begin
      tick_shift_reg <= request_data[4:0];
    end
  end

  // The gate enables decode the held APB request, a pclk register that stays stable while its
  // toggle crosses. They fall under the same pclk to clk maximum delay as the old load path.
  for (genvar lp = 0; lp < NUM_LPS; lp++) begin : g_hold
    logic hold_clk;
    logic [HOLD_W-1:0] window;

    llme_clock_gate u_hold_gate (
      .clk(clk),
      .enable(rst | (write_hold & (request_addr[7:2] == LP_W'(lp)))),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (rst) begin
        window <= HOLD_RESET;
      end else begin
        window <= request_data;
      end
    end

    assign hold[lp] = window;
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= '0;
      quote_reject_count <= '0;
      error_count <= '0;
      timeout_count <= '0;
      fill_count <= '0;
    end else begin
      stale_count <= stale_count + {31'd0, count_stale};
      quote_reject_count <= quote_reject_count + {31'd0, count_quote_reject};
      error_count <= error_count + {31'd0, count_error};
      timeout_count <= timeout_count + {31'd0, count_timeout};
      fill_count <= fill_count + {31'd0, count_fill};
    end
  end

endmodule
