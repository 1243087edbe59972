# Timing view against flat timing: the view stands in for the block in a wrapper, under the same
# check constraints, and its port figures must equal the flat design's

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

# A quarter of the 8 ps hold uncertainty that the block is closed with. A view that is further off
# would use up a real share of that margin at the chip, and interpolation in the view's tables
# accounts for far less.
set tolerance 2.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Wrapper with the view as its only instance
set ports [netlist_ports $::env(HANDOFF_NETLIST)]
set names [lmap port $ports {lindex $port 1}]
set wrapper $::env(HANDOFF_WORK)/wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design_top}_wrapper ([join $names {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  $design_top u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(HANDOFF_TIMING_MODEL)
read_verilog $wrapper
link_design ${design_top}_wrapper
if {[llength [get_cells u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne $design_top} {
  puts "FAIL: the wrapper did not link $design_top from $::env(HANDOFF_TIMING_MODEL)"
  exit 1
}

# The SRAM derates name cells that are inside the view, and the design is the wrapper.
set channel [open $::env(HANDOFF_CHECK_SDC)]
set check_lines {}
foreach line [split [read $channel] \n] {
  if {[string match *get_lib_cells* $line] || [string match current_design* $line]} continue
  lappend check_lines $line
}
close $channel
set wrapper_sdc $::env(HANDOFF_WORK)/wrapper.sdc
set channel [open $wrapper_sdc w]
puts $channel [join $check_lines \n]
close $channel
read_sdc $wrapper_sdc

# Flat figures
set flat [dict create]
set channel [open $::env(HANDOFF_FLAT_TABLE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [llength $line] != 5} continue
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Comparison
lassign [check_sdc_clocks $::env(HANDOFF_CHECK_SDC)] periods sources port_clocks
set report [open $::env(HANDOFF_REPORT) w]
puts $report "# $::env(HANDOFF_TIMING_MODEL) against $::env(HANDOFF_FLAT_TABLE), tolerance $tolerance ps"
puts $report "# port direction clock flat_late view_late flat_early view_early"
set compared 0
set largest 0.0
set largest_at ""
dict for {name direction} [netlist_port_bits $::env(HANDOFF_NETLIST)] {
  if {![dict exists $flat $name]} {
    fail "port $name is missing from the flat figures"
    continue
  }
  lassign [dict get $flat $name] flat_direction clock flat_late flat_early
  if {$flat_late eq "clock"} {
    puts $report "$name $direction $clock clock clock clock clock"
    continue
  }
  set period [expr {$clock eq "none" ? 0 : [dict get $periods $clock]}]
  lassign [port_figures $name $direction $period] view_late view_early
  puts $report "$name $direction $clock $flat_late $view_late $flat_early $view_early"
  if {$direction eq "input"} {
    set kinds {setup hold}
  } else {
    set kinds {{late clock-to-output} {early clock-to-output}}
  }
  foreach kind $kinds flat_value [list $flat_late $flat_early] view_value [list $view_late $view_early] {
    if {$flat_value eq "none" && $view_value eq "none"} continue
    if {$flat_value eq "none" || $view_value eq "none"} {
      fail "$name $kind is $flat_value in the flat design and $view_value in the view"
      continue
    }
    incr compared
    set difference [expr {abs($view_value - $flat_value)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_at "$name $kind"
    }
    if {$difference > $tolerance} {
      fail "$name $kind is $flat_value ps in the flat design and $view_value ps in the view"
    }
  }
}
close $report

if {$compared == 0} {
  fail "no figure of the view could be compared"
}
if {$failures > 0} {
  puts "Timing view check of $::env(HANDOFF_TIMING_MODEL): $failures failures"
  exit 1
}
puts "PASS: $compared port figures within $tolerance ps of flat timing, largest difference\
  [format %.2f $largest] ps ($largest_at)"
