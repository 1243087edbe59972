# Global routing on M2 to M7, and repair on the routed estimates

set stage_input 8_clock_tree
set stage_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# Without -allow_congestion the router stops on overflow, and so does this stage
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $layout_dir/reports/9_congestion.rpt -verbose

# Repair
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/9_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $stage_corners {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1
}
report_design_area

# Detailed routing starts only from a route that nearly meets setup and meets hold
set period [get_property [get_clocks $core_clock_port] period]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -$route_setup_reach * $period || $hold_slack < 0} {
  write_stage 9_global_route_failed 1
  error [format "global route: setup slack %.1f and hold slack %.1f, too far for detailed routing" \
    $setup_slack $hold_slack]
}

write_guides $layout_dir/9_global_route.guide
write_stage 9_global_route 1
