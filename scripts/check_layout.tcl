# Holds a layout DEF (LAYOUT_DEF, CHECK_STAGE) and the layout settings to the floorplan and scan targets

set stage $::env(CHECK_STAGE)
source $::env(LAYOUT_SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.5
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set target_chains 16
set macro_sides {
  u_fine_wheel      south
  u_coarse_wheel    south
  u_pending_mem_lo  south
  u_pending_mem_hi  south
  u_context_mem_lo  north_west
  u_context_mem_hi  north_west
  u_report_queue    east
}
set pin_sides {
  taker_*   west
  quote_*   north
  lpr_*     north
  fill_*    north
  rpt_*     east
  apb_*     south
  vt_*      south
  scan_*    south
  test_mode south
  clk       south
  rst_n     south
  pclk      south
  presetn   south
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {double($value) / $::dbu}
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Settings against the targets
if {abs($core_utilization * 100 - $target_utilization) > 1e-6} {
  fail "settings: core_utilization is $core_utilization"
}
foreach layer $routing_layers {
  if {$layer ni $allowed_layers} {
    fail "settings: routing layer $layer"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {$layer ni $allowed_layers} {
    fail "settings: pin layer $layer"
  }
}
if {$core_chain_count + 1 != $target_chains} {
  fail "settings: $core_chain_count core chains and one APB chain"
}

# Core
set aspect [expr {$core_width / $core_height}]
puts [format "core: %.3f x %.3f um, %.4f wide by tall" $core_width $core_height $aspect]
if {abs($aspect - $target_aspect) > 0.005} {
  fail [format "core is %.4f wide by tall, not 3:2" $aspect]
}

# Utilization on the scan netlist, before taps, repair and the clock tree
if {$stage eq "floorplan"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "utilization: %.1f um2 of cells and %.1f um2 of macros, %.2f%% of the core" \
    $cell_area $macro_area $utilization]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is outside %.0f%% plus or minus %.0f" \
      $utilization $target_utilization $utilization_tolerance]
  }
}

# Placed utilization, with and without the spare cells, reported only
if {$stage ne "floorplan"} {
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
               && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
      }
    }
  }
  set free_area [expr {$core_width * $core_height - $macro_area}]
  puts [format "placed utilization: %.2f%% of the core outside the macros with the spares, %.2f%% without (%.1f um2 of spares)" \
    [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area - $spare_area) / $free_area}] $spare_area]
}

# Macros: side, orientation and the channel in front of the pin edge
set reach [expr {2 * $macro_halo + 0.01}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macro_key {inst} {
  foreach {key side} $::macro_sides {
    if {[string match "*$key*" [$inst getName]]} {
      return $key
    }
  }
  return ""
}
proc shared_partner {key} {
  foreach pair $::shared_channels {
    if {$key in $pair} {
      return [lindex $pair [expr {1 - [lsearch $pair $key]}]]
    }
  }
  return ""
}

# Required channel width, as the macro stage sizes it
proc required_channel {masters height} {
  global channel_vertical_tracks_per_um channel_track_share hold_buffers_per_input
  global hold_buffer_master channel_cell_density channel_min_width
  set pins 0
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      incr pins
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer_master]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  expr {max($pins / ($channel_vertical_tracks_per_um * $channel_track_share)
            + $inputs * $hold_buffers_per_input * $buffer_area / ($height * $channel_cell_density),
            $channel_min_width)}
}

set channels {}
set seen {}
foreach inst $macros {
  set key [macro_key $inst]
  set name [$inst getName]
  if {$key eq ""} {
    fail "macro $name is not one of the planned macros"
    continue
  }
  lappend seen $key
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  set side [dict get $macro_sides $key]
  set on_side [switch $side {
    south      {expr {$ly - $core_ly < $reach}}
    north_west {expr {$lx - $core_lx < $reach && $ly > $core_ly + $core_height / 2}}
    east       {expr {$core_ux - $ux < $reach}}
  }]
  if {!$on_side} {
    fail [format "macro %s at %.2f %.2f %.2f %.2f is not on the %s side" $name $lx $ly $ux $uy $side]
  }

  # Every fakeram has its pins on its west edge in R0
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    set facing west
  } elseif {$orient eq "MY"} {
    set facing east
  } else {
    fail "macro $name is in $orient, with its pins off a vertical edge"
    continue
  }
  set partner [shared_partner $key]
  set partner_inst ""
  foreach other $macros {
    if {$partner ne "" && [string match "*$partner*" [$other getName]]} {
      set partner_inst $other
    }
  }
  if {$partner_inst ne ""} {
    set partner_box [$partner_inst getBBox]
    set need [required_channel [list [$inst getMaster] [$partner_inst getMaster]] \
      [expr {max($uy - $ly, [um [$partner_box yMax]] - [um [$partner_box yMin]])}]]
  } else {
    set need [required_channel [list [$inst getMaster]] [expr {$uy - $ly}]]
  }
  if {$facing eq "east"} {
    set channel [list $ux $ly [expr {$ux + $need - 0.01}] $uy]
  } else {
    set channel [list [expr {$lx - $need + 0.01}] $ly $lx $uy]
  }
  lassign $channel cx1 cy1 cx2 cy2
  if {$cx1 < $core_lx || $cx2 > $core_ux} {
    fail "macro $name ($orient) faces its pins off the core edge"
  }
  foreach other $macros {
    if {$other eq $inst || $other eq $partner_inst} continue
    set other_box [$other getBBox]
    if {[um [$other_box xMin]] < $cx2 && [um [$other_box xMax]] > $cx1
        && [um [$other_box yMin]] < $cy2 && [um [$other_box yMax]] > $cy1} {
      fail [format "macro %s has %.2f um of channel in front of its pins, and %s stands in it" \
        $name $need [$other getName]]
    }
  }
  lappend channels [list $key $partner $channel]
  puts [format "macro: %-40s %-3s pins %-4s channel %.2f um" $name $orient $facing $need]
}
foreach {key side} $macro_sides {
  if {$key ni $seen} {
    fail "macro $key is missing"
  }
}
foreach first $channels {
  foreach second $channels {
    lassign $first key_a partner_a box_a
    lassign $second key_b partner_b box_b
    if {[string compare $key_a $key_b] >= 0 || $partner_a eq $key_b} continue
    lassign $box_a ax1 ay1 ax2 ay2
    lassign $box_b bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1} {
      fail "macros $key_a and $key_b share a channel"
    }
  }
}

# Pins: edge, and clear of macros and channels
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach entry $channels {
  lappend keep_outs [lindex $entry 2]
}
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set edge_reach [expr {$core_lx + $reach}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $allowed_layers} {
      fail "pin $name is on $layer"
    }
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y < 0.5} {
    set edge south
  } elseif {$y > $die_uy - 0.5} {
    set edge north
  } elseif {$x < 0.5} {
    set edge west
  } else {
    set edge east
  }
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern [regsub {\[.*} $name ""]]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$wanted ne $edge} {
    fail "pin $name is on the $edge edge, not the $wanted edge"
  }
  foreach keep_out $keep_outs {
    lassign $keep_out kx1 ky1 kx2 ky2
    set kx1 [expr {$kx1 - $macro_halo}]
    set ky1 [expr {$ky1 - $macro_halo}]
    set kx2 [expr {$kx2 + $macro_halo}]
    set ky2 [expr {$ky2 + $macro_halo}]
    set in_front [switch $edge {
      south {expr {$ky1 < $edge_reach && $x > $kx1 && $x < $kx2}}
      north {expr {$ky2 > $die_uy - $edge_reach && $x > $kx1 && $x < $kx2}}
      west  {expr {$kx1 < $edge_reach && $y > $ky1 && $y < $ky2}}
      east  {expr {$kx2 > $die_ux - $edge_reach && $y > $ky1 && $y < $ky2}}
    }]
    if {$in_front} {
      fail [format "pin %s at %.2f %.2f is in front of a macro or in a macro channel" $name $x $y]
    }
  }
}

# Signal wires, if routed
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode in $wire_opcodes} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {$layer ni $allowed_layers} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}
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
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } else {
      set iterm [single_input $inst]
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}
proc is_synchronizer {inst_name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# The next scan input or scan output behind a net, through buffers and inverters
proc next_in_chain {net} {
  set inversions 0
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
          return [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst $inversions]
        }
        set master [[$inst getMaster] getName]
        if {[single_input $inst] ne "" && [regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_front [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

if {$stage eq "placed"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops $inst [clock_port_of [$inst findITerm CLK]]
    }
  }
  set chained {}
  set core_sizes {}
  set chain 0
  while {1} {
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} break
    set net [$in_term getNet]
    set flops {}
    set inversions 0
    set end ""
    while {1} {
      set found [next_in_chain $net]
      if {$found eq ""} {
        fail "chain $chain breaks after [llength $flops] flops"
        break
      }
      lassign $found kind object extra
      incr inversions $extra
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $chained $object]} {
        fail "chain $chain loops back to [$object getName]"
        break
      }
      dict set chained $object $chain
      lappend flops $object
      incr inversions
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$object getName], whose QN is open"
        break
      }
    }
    if {$end ne "" && $end ne "$scan_out_port\[$chain\]"} {
      fail "chain $chain ends on $end"
    }
    set clocks [lsort -unique [lmap flop $flops {dict get $scan_flops $flop}]]
    set wanted [expr {$chain < $core_chain_count ? $core_clock_port : $apb_clock_port}]
    if {$clocks ne $wanted} {
      fail "chain $chain holds flops of clocks $clocks, not $wanted only"
    }
    foreach flop $flops {
      if {[is_synchronizer [$flop getName]]} {
        fail "chain $chain holds the synchronizer flop [$flop getName]"
      }
    }
    if {[llength $flops] > 0 && [is_synchronizer [[lindex $flops end] getName]]} {
      fail "chain $chain ends on a synchronizer"
    }
    if {[llength $flops] > 0 && [string match spare_* [[lindex $flops end] getName]]} {
      fail "chain $chain ends on the spare flop [[lindex $flops end] getName]"
    }
    if {$chain < $core_chain_count} {
      lappend core_sizes [llength $flops]
    }
    puts [format "chain %2d: %5d flops on %s, %s" $chain [llength $flops] $clocks \
      [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    incr chain
  }
  if {$chain != $target_chains} {
    fail "$chain scan chains, not $target_chains"
  }
  if {[llength $core_sizes] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$core_sizes] - [tcl::mathfunc::min {*}$core_sizes]}]
    if {$spread > 1} {
      fail "core chains differ by $spread flops"
    }
  }
  set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
  if {$unchained > 0} {
    fail "$unchained scan flops are in no chain"
  }
}

if {$failures > 0} {
  puts "check_layout: $failures failures in [file tail $::env(LAYOUT_DEF)]"
  exit 1
}
puts "check_layout: [file tail $::env(LAYOUT_DEF)] meets the floorplan and scan targets"
exit 0
