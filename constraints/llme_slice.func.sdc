# llme_slice, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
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

# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional operation. The layout sets SCAN_EN_FREE to time scan_en as an input
# instead, so that the shift paths get hold repair in the same run.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) == 1}]
if {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Taker port
set_input_delay {*}$core -max 722 [get_ports {taker_valid taker_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {taker_valid taker_data[*]}]
set_output_delay {*}$core -max 722 [get_ports taker_ready]
set_output_delay {*}$core -min 0 [get_ports taker_ready]

# Quote updates
set_input_delay {*}$core -max 500 [get_ports {quote_valid quote_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {quote_valid quote_data[*]}]
set_output_delay {*}$core -max 500 [get_ports quote_ready]
set_output_delay {*}$core -min 0 [get_ports quote_ready]

# LP responses
set_input_delay {*}$core -max 500 [get_ports {lpr_valid lpr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lpr_valid lpr_data[*]}]
set_output_delay {*}$core -max 500 [get_ports lpr_ready]
set_output_delay {*}$core -min 0 [get_ports lpr_ready]

# Provisional fills
set_input_delay {*}$core -max 555 [get_ports fill_ready]
set_input_delay {*}$core -min 0 [get_ports fill_ready]
set_output_delay {*}$core -max 555 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]

# Execution reports
set_input_delay {*}$core -max 444 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 444 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# Venue time
set_input_delay {*}$core -max 389 [get_ports {vt_valid vt_time[*]}]
set_input_delay {*}$core -min 0 [get_ports {vt_valid vt_time[*]}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports carry nothing in this mode, and keep the tester's timing of shift mode, 40% of their
# clock's period each way. Chains 0 to 14 hold the clk flops and chain 15 the pclk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 444 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 444 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
if {$scan_en_free} {
  set_input_delay {*}$core -max 444 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Resets are asserted asynchronously and released through synchronizers. Their paths through the
# synchronizers' clears to the core flops and the port handshake gates are bounded by one period of
# the clock they reset.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# APB crossing. The request and acknowledge toggles pass two-stage synchronizers, and the address, data
# and read words that they qualify hold still while a toggle crosses. One clk period bounds every path
# between the two clocks, and hold between them is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
