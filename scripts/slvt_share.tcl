#!/usr/bin/env tclsh
# Share of SLVT cells among the standard cells of a flat netlist, held to a limit.
# Usage: slvt_share.tcl NETLIST.v [LIMIT_PERCENT]

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: slvt_share.tcl NETLIST.v \[LIMIT_PERCENT\]"
  exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? [lindex $argv 1] : 35.0}]

set channel [open $netlist r]
set text [read $channel]
close $channel

# Count instances by threshold flavour. Taps, fillers and decaps are physical cells and are left out.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
foreach {match cell flavour} [regexp -all -inline -line {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s} $text] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "slvt_share: no ASAP7 standard cell in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "cells %d (R %d, L %d, SL %d, SRAM %d)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
puts [format "slvt_share_pct %.2f (limit %.1f)" $share $limit]
if {$share > $limit} {
  puts "FAIL: SLVT cells are over the limit"
  exit 1
}
puts "PASS"
