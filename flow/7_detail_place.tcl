# Detailed placement and the placed timing report

set stage_input 6_global_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_gating.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

detailed_placement
spare_fix
improve_placement
check_placement -verbose

# Timing at SS on placement estimates
# The clocks are still ideal here, so skew and the tree's latency are not in these figures.
estimate_parasitics -placement
set report $layout_dir/reports/7_detail_place.rpt
set channel [open $report w]
puts $channel "Timing at SS, placed, with ideal clocks"
close $channel
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {check_setup -verbose}
  {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  {report_design_area}
  {report_cell_usage -verbose}
} {
  tee -append -file $report $command
}
report_clock_gating $report clk

write_stage 7_detail_place 1
write_verilog $layout_dir/7_detail_place.v
