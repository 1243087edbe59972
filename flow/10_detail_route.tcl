# Detailed routing

set stage_input 9_global_route
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_guides $layout_dir/9_global_route.guide

set violations_file $layout_dir/reports/10_route_violations.rpt
detailed_route -output_drc $violations_file -or_seed $route_seed \
  -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
set channel [open $violations_file]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "detailed route: $violations violations"

# A route with violations is kept for a look, under another name, and stops the flow
if {$violations != 0} {
  write_stage 10_detail_route_failed 1
  error "detailed route: $violations violations, listed in $violations_file"
}
write_stage 10_detail_route 1
