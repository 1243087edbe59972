// Scan flush of the stitched netlist: all chains shift at once in shift mode
`timescale 1ns/1ps

module llme_scan_flush_tb;

  `include "chains.svh"

  // Each chain gets a single one among zeros, then random bits, each part longer than the
  // longest chain, so a chain that is cut, short, long or crossed with another shows.
  localparam int PART = LONGEST_CHAIN + MARGIN;
  localparam int PATTERN = 2 * PART;
  localparam int CYCLES = PATTERN + LONGEST_CHAIN;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [PATTERN];
  int checked [CHAINS];
  int wrong [CHAINS];

  llme_slice dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .pclk(shift_clock),
    .presetn(1'b1),
    .taker_valid(1'b0),
    .taker_data('0),
    .taker_ready(),
    .quote_valid(1'b0),
    .quote_data('0),
    .quote_ready(),
    .lpr_valid(1'b0),
    .lpr_data('0),
    .lpr_ready(),
    .fill_valid(),
    .fill_data(),
    .fill_ready(1'b1),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(1'b1),
    .vt_valid(1'b0),
    .vt_time('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    int index;
    logic expected;

    // Pattern
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < PART) begin
          pattern[cycle][chain] = (cycle == 3 * chain + 1);
        end else begin
          pattern[cycle][chain] = $urandom_range(1);
        end
      end
    end

    // Shift at 100 MHz. Inputs change and outputs are read on the falling edge.
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = cycle < PATTERN ? pattern[cycle] : '0;
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - CHAIN_LENGTH[chain] + 1;
        if (index < 0 || index >= PATTERN) continue;
        expected = pattern[index][chain] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 4) begin
            $display("scan flush: chain %0d, cycle %0d: scan_out is %b, %b expected (bit %0d in)",
                     chain, cycle, scan_out[chain], expected, index);
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], wrong[chain]);
    end
    if (wrong.sum() != 0) begin
      $error("scan flush: %0d bits wrong", wrong.sum());
    end else begin
      $display("scan flush: PASS, %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
