// A few cells of llme_slice, in the routed netlist's form and in synthesis's form
module llme_slice (clk,
    pclk,
    rst_n,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output data_out;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_leaf_1_clk;
 wire gated_clock;
 wire clknet_0_gated_clock;
 wire inverted_clock;
 wire enable;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_1_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_1_clk));
 ICGx1_ASAP7_75t_L \u_timer.u_deadline_gate.u_icg  (.ENA(enable),
    .GCLK(gated_clock),
    .SE(scan_en),
    .CLK(clknet_leaf_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_0_gated_clock (.A(gated_clock),
    .Y(clknet_0_gated_clock));
 SDFHx1_ASAP7_75t_L \u_timer.deadline[0][0]$_DFFE_PP_  (.CLK(clknet_0_gated_clock),
    .QN(deadline_0),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_timer.deadline[0][1]$_DFFE_PP_  (.CLK(gated_clock),
    .QN(deadline_1),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(deadline_0));
 SDFHx1_ASAP7_75t_L \u_timer.due[0]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(due_0),
    .D(deadline_1),
    .SE(scan_en),
    .SI(deadline_1));
 NAND2xp33_ASAP7_75t_L _000101_ (.A(due_0),
    .B(rst_n),
    .Y(enable));
 CKINVDCx16_ASAP7_75t_L _000102_ (.A(clknet_leaf_1_clk),
    .Y(inverted_clock));
 DFFHQNx1_ASAP7_75t_L \state_reg$_DFF_N_  (.CLK(inverted_clock),
    .QN(data_out),
    .D(due_0));
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.prdata_reg[0]$_DFFE_PP_  (
    .QN(prdata_0),
    .CLK(pclk),
    .D(data_in[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.hold[0][0]$_DFFE_PP_  (
    .QN(hold_0),
    .CLK(clk),
    .D(prdata_0)
  );
endmodule
