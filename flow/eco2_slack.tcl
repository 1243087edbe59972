# Worst slack through each net of the release 1.5 fix, in one routed layout (SLACK_LAYOUT_DIR) at
# one corner (SLACK_CORNER): setup at SS, hold at FF. Nets that the layout lacks read "-".

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(SLACK_CORNER)
set layout_dir $::env(SLACK_LAYOUT_DIR)
set late_kit $::env(LATE_KIT_DIR)
set_thread_count $::env(THREADS)

set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
if {[llength $libs] != 15} {
  error "eco2_slack: [llength $libs] late Liberty files for $corner, 15 expected"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $layout_dir/final_$corner.spef

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $::env(ECO2_NETS)]
set count 0
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 2} {
    continue
  }
  lassign $line name kind
  if {$kind eq "tie"} {
    continue
  }
  set slack -
  if {[llength [get_nets -quiet $name]] == 1} {
    set ends [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {[llength $ends] > 0} {
      set slack [format %.1f [get_property [lindex $ends 0] slack]]
    }
  }
  puts "slack $name $kind $slack"
  incr count
}
close $channel
if {$count == 0} {
  error "eco2_slack: no net read from $::env(ECO2_NETS)"
}
