// Reset synchronizer: asserted with rst_n_in, released two clk edges after it rises
module llme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // These two flops keep their asynchronous clear and are left out of scan.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the reset pin straight to the core so the tester controls it:
  // rst_n_out = test_mode ? rst_n_in : second_stage. The select is built from kit cells, as the
  // clock gate is, so that synthesis cannot rebuild it with a term in which rst_n_in reaches the
  // output while test_mode is 0. The kit has no 2:1 multiplexer; an AO22 and an inverter serve,
  // and the layout keeps both cells as they are (dont_touch).
  logic functional_mode;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass_select (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional_mode),
    .B2(second_stage),
    .Y(rst_n_out)
  );

endmodule
