# Clock trees, then setup and hold repair at SS and FF against the built trees

set stage_input 7_detail_place
set stage_corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_gating.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
estimate_parasitics -placement

# SRAM clocks off the tree
# Left on the clock net, the macros join the flops as sinks of one tree, which came out 48 ps
# longer and needed about 380 more hold buffers. Each macro clock pin has a clock gate of its own
# in front of it, and the gate's clock pin is taken off here and hung on the flop tree, one level
# early, once the tree stands. A pin with no gate gets a buffer there instead.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_name $pin]]
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    set taken $iterm
    if {$gate ne ""} {
      set taken [$gate findITerm CLK]
    }
    lappend macro_clocks [list $inst $iterm $gate [[$taken getNet] getName]]
    $taken disconnect
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Spare flops keep their size and place from here on, like the spare gates. The tree builder
# stops on a dont_touch sink, so they get it only now.
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 1
  }
}

# Buffers of the tree under a net that drive flops directly. Clock gates are left out, because
# the tree reaches them well ahead of the flops.
proc flop_drivers {net_name} {
  set drivers {}
  set front [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL"} continue
        foreach load [$out_net getITerms] {
          if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            lappend drivers $inst
            break
          }
        }
        lappend next $out_net
      }
    }
    set front $next
  }
  return $drivers
}

# SRAM clock pins onto the flop tree
# Each macro gets a buffer of its own, a copy of the nearest buffer that drives flops, so that
# its 25 fF pin loads no flop buffer. The copy is fed macro_clock_advance tree levels higher than
# the buffer it copies, and clocks the macro that much early.
set drivers {}
foreach entry $macro_clocks {
  set net_name [lindex $entry 3]
  if {![dict exists $drivers $net_name]} {
    dict set drivers $net_name [flop_drivers $net_name]
  }
}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst iterm gate net_name
  lassign [$iterm getAvgXY] placed x y
  set nearest ""
  set best -1
  foreach leaf [dict get $drivers $net_name] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no buffer drives flops under the clock net of [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_advance} {incr level} {
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set feed [[[$feed_iterm getInst] findITerm A] getNet]
      }
    }
  }
  if {$gate ne ""} {
    set clock_cell $gate
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    [$gate findITerm CLK] connect $feed
  } else {
    set clock_cell [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$index"]
    set macro_net [odb::dbNet_create $block "macro_clock_$index"]
    $macro_net setSigType CLOCK
    [$clock_cell findITerm A] connect $feed
    [$clock_cell findITerm Y] connect $macro_net
    $iterm connect $macro_net
  }
  $clock_cell setLocation $x $y
  $clock_cell setPlacementStatus PLACED
  puts [format "clock tree: %s/%s through %s, fed beside %s (%s), %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$clock_cell getName] [$nearest getName] [[$nearest getMaster] getName] \
    [expr {$best / double([$block getDefUnits])}]]
  incr index
}
global_connect
detailed_placement

# Constraints against the built tree
# The port delays refer to the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $stage_corners {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1
}
report_clock_skew
file delete $layout_dir/reports/8_clock_tree_gating.rpt
report_clock_gating $layout_dir/reports/8_clock_tree_gating.rpt clk
report_design_area

write_stage 8_clock_tree 1
