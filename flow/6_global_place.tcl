# Global placement, scan stitching by location, and repair

set stage_input 5_scan_swap
source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Spare clusters, on the placed cells' query
source [file join [file dirname [info script]] spares.tcl]
spare_dump $layout_dir/6_spares.dump
set spare_plan $layout_dir/reports/6_spare_plan.txt
puts [exec python3 [file join [file dirname [info script]] spare_plan.py] $layout_dir/6_spares.dump \
  --out $spare_plan --grid {*}$spare_grid --units {*}$spare_units --width $spare_cluster_width \
  --near $spare_near_aim --second $spare_second_aim]
spare_create $spare_plan

# Scan flops by clock
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  if {$port eq $core_clock_port} {
    lappend core_flops [list $inst $x $y]
  } elseif {$port eq $apb_clock_port} {
    lappend apb_flops [list $inst $x $y]
  } else {
    error "scan: [$inst getName] is clocked from '$port'"
  }
}

# Chains 0 to 14: core flops in strips from west to east, each strip run north along its
# west half and back south along its east half, so both ends are near the south edge
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set size [expr {$total / $core_chain_count + ($chain < $total % $core_chain_count ? 1 : 0)}]
  set strip [lrange $core_flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
}

# Chain 15: APB flops, nearest neighbour from the scan input pin
proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [pin_location "$scan_in_port\[$core_chain_count\]"] x y
set left $apb_flops
set order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [lindex $left $index] inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $left $best] inst x y
  lappend order $inst
  set left [lreplace $left $best $best]
}
lappend chains $order

# A spare flop never ends a chain, so that a fix that uses it cannot leave a chain's last stage
# without a path to its port.
proc spare_off_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_spare [lindex $flops $index]]} break
  }
  if {$index < 0 || $index == [llength $flops] - 1} {
    return $flops
  }
  set last [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $last
}
set chains [lmap chain $chains {spare_off_end $chain}]

# Stitch
# Each chain runs scan_in[i], SI to QN through its flops, and a buffer onto scan_out[i].
set buffer_master [$db findMaster $hold_buffer_master]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no port pair for chain $chain"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_term connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $net
    }
  }

  # The port is tied off in the netlist: take it off that net, and drop the net and the tie
  # cell once nothing else uses them
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
      foreach tie $ties {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set out_net [$block findNet "$scan_out_port\[$chain\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_port\[$chain\]"]
  } else {
    set out_net [odb::dbNet_create $block "${scan_out_port}_$chain"]
  }
  $out_term connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [pin_location "$scan_out_port\[$chain\]"] px py
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set spares [llength [lmap flop $flops {expr {[is_spare $flop] ? 1 : [continue]}}]]
  puts [format "scan: chain %2d holds %5d flops (%d spare), and %s" $chain [llength $flops] $spares \
    [expr {[llength $flops] % 2 ? "inverts" : "does not invert"}]]
}
global_connect

# Repair
# Every port that switches gets a buffer of its own, which sign-off asks for. Ports held by case
# analysis (test_mode) are left out.
# The reset pins feed the bypass cells, whose dont_touch keeps buffer_ports off the pins, so it
# is lifted for this one command.
set bypass_cells [lmap inst [$block getInsts] {
  expr {[string match *.u_bypass_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $bypass_cells {
  $inst setDoNotTouch 0
}
buffer_ports
foreach inst $bypass_cells {
  $inst setDoNotTouch 1
}

# Each port keeps the net to its own buffer as buffer_ports leaves it. Repair restructured the
# logic behind fill_ready and took its input buffer away, which sign-off's port buffer check fails.
# The clock ports are left to the tree builder, and the supply nets to global_connect, which
# skips a dont_touch net.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list $core_clock_port $apb_clock_port]} continue
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  $net setDoNotTouch 1
  incr kept_port_nets
}
puts "ports: $kept_port_nets port nets kept as buffered"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

report_worst_slack -max
report_tns

write_stage 6_global_place 1
write_verilog $layout_dir/6_global_place.v
