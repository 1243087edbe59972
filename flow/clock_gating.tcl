# Clock gates: enable timing, and insertion delay of gated and ungated sinks

# Walks a clock pin back through buffers and inverters to a clock gate's output or a port, and
# gives {gate INSTANCE}, {port NAME} or {open ""}
proc clock_source_of {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {open ""}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {open ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return {open ""}
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return {open ""}
    }
  }
  return {open ""}
}

proc report_clock_gating {report clock_port} {
  set block [ord::get_db_block]

  # Gates and their enable pins
  set gates {}
  set enable_pins {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      lappend enable_pins [get_pins [$inst getName]/ENA]
    }
  }

  # Register clock pins by source
  set delays [dict create gated {} ungated {} macro {}]
  set gate_loads [dict create]
  set gate_places [dict create]
  set open_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
      set kind register
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![get_property $pin is_register_clock]} continue
      lassign [clock_source_of $iterm] source name
      if {$source eq "open"} {
        incr open_pins
        continue
      }
      if {$source eq "port" && $name ne $clock_port} continue
      if {$source eq "gate"} {
        lassign [clock_source_of [[$block findInst $name] findITerm CLK]] root_source root_name
        if {$root_source ne "port" || $root_name ne $clock_port} continue
        dict incr gate_loads $name
        if {$kind eq "macro"} {
          dict lappend gate_places $name [lrange [$iterm getAvgXY] 1 2]
        } else {
          dict lappend gate_places $name [$inst getLocation]
        }
      }
      set group [expr {$kind eq "macro" ? "macro" : ($source eq "gate" ? "gated" : "ungated")}]
      dict lappend delays $group [get_property $pin arrival_max_rise]
    }
  }
  if {$open_pins > 0} {
    error "clock gating: $open_pins register clock pins trace to neither a gate nor a port"
  }

  set channel [open $report a]
  puts $channel "\nClock gates: [llength $gates] on $clock_port"
  if {[dict size $gate_loads] > 0} {
    set counts [dict values $gate_loads]
    puts $channel [format "sinks per gate (registers or a macro pin): %d to %d, %.1f on average" \
      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
      [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]]
  }
  puts $channel "Insertion delay of $clock_port sinks (ps, latest rising arrival at the clock pin)"
  puts $channel [format "%-10s %7s %8s %8s %8s %8s" sinks count min mean max skew]
  set all {}
  dict for {group values} $delays {
    if {[llength $values] == 0} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$group ne "macro"} {
      lappend all {*}$values
    }
  }
  if {[llength $all] > 0} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $channel [format "%-10s %7d %8.1f %8s %8.1f %8.1f" registers [llength $all] $low "" $high [expr {$high - $low}]]
  }
  close $channel

  # Enable slack and distance to the sinks, by gate group (indices dropped from the name)
  set groups [dict create]
  foreach inst $gates {
    set group [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}]
    set pin [get_pins [$inst getName]/ENA]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set far 0.0
    if {[dict exists $gate_places [$inst getName]]} {
      lassign [$inst getLocation] gx gy
      set dbu [$block getDefUnits]
      foreach place [dict get $gate_places [$inst getName]] {
        lassign $place sx sy
        set far [expr {max($far, (abs($sx - $gx) + abs($sy - $gy)) / double($dbu))}]
      }
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $setup $hold 0.0]
    }
    lassign [dict get $groups $group] count worst_setup worst_hold farthest
    dict set groups $group [list [expr {$count + 1}] [expr {min($worst_setup, $setup)}] \
      [expr {min($worst_hold, $hold)}] [expr {max($farthest, $far)}]]
  }
  set channel [open $report a]
  puts $channel "\nGate groups: enable slack (ps) and the farthest sink from its gate (um, Manhattan)"
  puts $channel [format "%-56s %5s %8s %8s %8s" group gates setup hold sink_um]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count worst_setup worst_hold farthest
    puts $channel [format "%-56s %5d %8.1f %8.1f %8.1f" $group $count $worst_setup $worst_hold $farthest]
  }
  close $channel

  # Worst enable paths
  if {[llength $enable_pins] > 0} {
    tee -append -file $report [list report_checks -path_delay max -to $enable_pins -group_path_count 5 -format end -digits 1]
    tee -append -file $report [list report_checks -path_delay min -to $enable_pins -group_path_count 5 -format end -digits 1]
  }
}
