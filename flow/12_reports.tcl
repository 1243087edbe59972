# Timing, clock and port-register reports of the routed design at one corner (REPORT_CORNER)

# With REPORT_LATE_KIT set, the late variant's layout is read with the late kit's Liberty and
# extraction rules in place of the installed kit's, and the report says so.

set stage_input final
set stage_corners $::env(REPORT_CORNER)
if {[info exists ::env(REPORT_LATE_KIT)]} {
  source [file join [file dirname [info script]] settings.tcl]
  set late_kit $::env(REPORT_LATE_KIT)
  set layout_dir $::env(BUILD_DIR)/layout
  file mkdir $layout_dir/reports
  set_thread_count $::env(THREADS)
  set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_${stage_corners}_nldm_*.lib]
  if {[llength $libs] != 15} {
    error "12_reports: [llength $libs] late Liberty files for $stage_corners in $late_kit/lib, 15 expected"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach macro $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  read_db $layout_dir/final.odb
  set rc_setting $late_kit/setRC.tcl
  set rc_rules $late_kit/rcx_patterns.rules
  set kit_words "the late kit's Liberty and extraction rules"
} else {
  source [file join [file dirname [info script]] load.tcl]
  set rc_setting $kit_dir/setRC.tcl
  set kit_words "the platform's rules"
}
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_gating.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $rc_setting
extract_parasitics -ext_model_file $rc_rules
write_spef $layout_dir/final_$stage_corners.spef
read_spef $layout_dir/final_$stage_corners.spef

set report $layout_dir/reports/12_reports_$stage_corners.rpt
set channel [open $report w]
puts $channel "Routed design at $stage_corners, parasitics extracted with $kit_words"
close $channel
foreach command [list \
  {report_worst_slack -max -digits 1} \
  {report_tns -digits 1} \
  {report_worst_slack -min -digits 1} \
  {check_setup -verbose} \
  {report_checks -path_delay max -group_path_count 10 -format end -digits 1} \
  {report_checks -path_delay min -group_path_count 10 -format end -digits 1} \
  {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1} \
  {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
  {report_clock_skew -digits 1} \
  [list report_port_skew $port_groups $port_skew_bound] \
  {report_design_area} \
] {
  tee -append -file $report $command
}
report_clock_gating $report clk

# scan_en tree: buffers and inverters behind the port, their depth, and the largest fanout
set block [ord::get_db_block]
set front [list [[$block findBTerm $scan_enable_port] getNet]]
set cells 0
set levels 0
set largest 0
set scan_pins 0
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr cells
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr scan_pins
      }
    }
  }
  set front $next
  incr levels
}
set channel [open $report a]
puts $channel "scan_en: $cells buffers and inverters in [expr {$levels - 1}] levels to $scan_pins SE pins, largest fanout $largest"
close $channel
