# llme_slice, scan shift mode (times in ps, loads in fF)

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Shift: every scan flop takes its scan input, every clock gate is open, and test_mode takes the
# reset synchronizers out of the reset path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# The tester drives and samples every port at 40% of the period (4 ns) each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains. Chains 0 to 14 hold the clk flops and chain 15 the pclk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Core ports
set core_inputs [get_ports {taker_valid taker_data[*] quote_valid quote_data[*] lpr_valid lpr_data[*] fill_ready rpt_ready vt_valid vt_time[*]}]
set core_outputs [get_ports {taker_ready quote_ready lpr_ready fill_valid fill_data[*] rpt_valid rpt_data[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets are asynchronous inputs here too, bounded by one clock period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# The APB crossing keeps its synchronizers in this mode, so paths between the clocks keep the bound of
# one period and no hold check, as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
