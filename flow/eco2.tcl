# Release 1.5: the quantity guard as a metal-only fix on the late layout
#
# The guard joins each ingress unit's error check through spare gates taken from one cluster.
# scripts/eco2_terms.py finds, by logic, the net that already carries |qty[23:20] and the nets
# of the error check that can take it. Every other net keeps its wiring: while the changed nets
# are routed, every other routed net is held as special wiring, and a tapped net gets only a
# branch from one of its own pins.

source [file join [file dirname [info script]] settings.tcl]

set late_dir $::env(LATE_LAYOUT_DIR)
set eco2_dir $::env(ECO2_LAYOUT_DIR)
set late_kit $::env(LATE_KIT_DIR)
file mkdir $eco2_dir/reports
set_thread_count $::env(THREADS)

set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_SS_nldm_*.lib]
if {[llength $libs] != 15} {
  error "eco2: [llength $libs] late Liberty files for SS in $late_kit/lib, 15 expected"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_db $late_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $late_kit/setRC.tcl
read_spef $late_dir/final_SS.spef
source $::env(ECO2_TERMS)

set report [open $eco2_dir/reports/eco2_$::env(ECO2_STEP).rpt w]
proc note {text} {
  puts $::report $text
  puts $text
}

# Helpers

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc top_level {net} {
  set level 0
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
    } else {
      set layer [lindex $shape 1]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}
}

proc worst_slack {net} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    error "eco2: no timed path through $net"
  }
  get_property [lindex $ends 0] slack
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: net [$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set microns [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer [lindex $eco2_routing_layers 1]] getRoutingLevel]

# Spare clusters: a cluster is full while none of its gates drives a net (ties and flops aside)
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
proc cluster_full {members} {
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}
note "Spare clusters: [dict size $clusters], full: [llength [lmap {cluster members} $clusters {expr {[cluster_full $members] ? $cluster : [continue]}}]]"

# Gates of each way the guard can join, and the pins they take: the join net, the guard, the
# quote's op bit 0 from its port flop (low for a set), and the net between two gates
set join_gates {
  or {{or A join} {or B guard} {or Y out}}
  or_set {{ao A1 set} {ao A2 guard} {ao B1 join} {ao B2 join} {ao Y out}}
  and_not {{inv A guard} {inv Y between} {and A join} {and B between} {and Y out}}
}
set spare_masters [dict create or $eco2_spare_or ao $eco2_spare_or_set inv $eco2_spare_inverter and $eco2_spare_and]

proc cluster_spares {members roles} {
  set found [dict create]
  foreach role $roles {
    foreach inst $members {
      if {[[$inst getMaster] getName] eq [dict get $::spare_masters $role] && $inst ni [dict values $found]} {
        dict set found $role $inst
        break
      }
    }
    if {![dict exists $found $role]} {
      return {}
    }
  }
  return $found
}

# Connects a join, its spares given by role. The spares' pins leave their tie nets, the join
# net's loads go to the new output net. Returns what undo_join needs.
proc connect_join {unit join kind spares guard set_net} {
  global block join_gates
  set moves {}
  set created {}
  set ties {}
  set nets [dict create join $join guard $guard set $set_net]
  foreach inst [dict values $spares] {
    $inst setDoNotTouch 0
  }
  set out [odb::dbNet_create $block eco2_${unit}_[$join getName]_guarded]
  lappend created $out
  dict set nets out $out
  foreach load [loads_of $join] {
    lappend moves [list $load $join]
    $load disconnect
    $load connect $out
  }
  if {$kind eq "and_not"} {
    set between [odb::dbNet_create $block eco2_${unit}_guard_inverted]
    lappend created $between
    dict set nets between $between
  }
  foreach pin [dict get $join_gates $kind] {
    lassign $pin role name net
    set iterm [[dict get $spares $role] findITerm $name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old ni $ties} {
        lappend ties $old
        $old setDoNotTouch 0
      }
      $iterm disconnect
    }
    lappend moves [list $iterm $old]
    $iterm connect [dict get $nets $net]
  }
  foreach inst [dict values $spares] {
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  list $moves $created [dict values $spares] $ties $out
}

proc undo_join {undo} {
  lassign $undo moves created spares ties
  foreach inst $spares {
    $inst setDoNotTouch 0
  }
  foreach tie $ties {
    $tie setDoNotTouch 0
  }
  foreach move [lreverse $moves] {
    lassign $move iterm old
    $iterm disconnect
    if {$old ne "NULL"} {
      $iterm connect $old
    }
  }
  foreach net $created {
    odb::dbNet_destroy $net
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
}

proc slack_or_none {net} {
  set ends [find_timing_paths -through [get_nets [$net getName]] -path_delay max -group_path_count 1]
  expr {[llength $ends] == 0 ? 1e9 : [get_property [lindex $ends 0] slack]}
}

# Choice of join point and spares, each port in turn. The joins with the most setup slack
# before the fix are each tried with the spares of the nearest full cluster that holds the
# gates, on estimated wiring, and the one that leaves the most slack on its new paths is taken.
# A cut net is routed again whole, so its wiring must lie on M1 to M5.
set plan {}
set used_clusters {}
set step $::env(ECO2_STEP)
if {$step ni {choose draw}} {
  error "eco2: ECO2_STEP must be choose or draw, not $step"
}
if {$step eq "draw"} {
  source $eco2_dir/eco2_plan.tcl
  foreach entry $eco2_plan {
    lassign $entry unit join kind cluster spares
    set spare_insts [dict create]
    dict for {role name} $spares {
      dict set spare_insts $role [$block findInst $name]
    }
    set set_net [expr {[dict exists $eco2_terms $unit set_net] ? [$block findNet [dict get $eco2_terms $unit set_net]] : "NULL"}]
    lappend plan [list $unit [$block findNet $join] $kind [$block findNet [dict get $eco2_terms $unit guard_net]] \
      $set_net $cluster $spare_insts]
  }
}
foreach unit [expr {$step eq "choose" ? {quote taker} : {}}] {
  set guard [$block findNet [dict get $eco2_terms $unit guard_net]]
  set set_net [expr {[dict exists $eco2_terms $unit set_net] ? [$block findNet [dict get $eco2_terms $unit set_net]] : "NULL"}]
  if {$guard eq "NULL"} {
    error "eco2: $unit guard net [dict get $eco2_terms $unit guard_net] is not in the database"
  }
  set candidates {}
  foreach candidate [dict get $eco2_terms $unit joins] {
    lassign $candidate name kind
    set net [$block findNet $name]
    if {[top_level $net] > $top_level} {
      note "$unit: join $name ($kind) left out, its wiring reaches above [lindex $eco2_routing_layers 1]"
      continue
    }
    lappend candidates [list $net $kind [worst_slack $name]]
  }
  set candidates [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$eco2_join_trials - 1}]]

  set best {}
  foreach candidate $candidates {
    lassign $candidate join kind before
    set roles [lsort -unique [lmap pin [dict get $join_gates $kind] {lindex $pin 0}]]
    set points {}
    foreach iterm [concat [list [driver_of $join]] [loads_of $join] [list [driver_of $guard]]] {
      lappend points [center [$iterm getInst]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set nearest {}
    dict for {cluster members} $clusters {
      if {$cluster in $used_clusters || ![cluster_full $members]} {
        continue
      }
      set spares [cluster_spares $members $roles]
      if {$spares eq ""} {
        continue
      }
      lassign [center [lindex [dict values $spares] 0]] spare_x spare_y
      set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $microns}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $cluster $spares $distance]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest cluster spares distance
    set undo [connect_join $unit $join $kind $spares $guard $set_net]
    set out [lindex $undo 4]
    set after [slack_or_none $out]
    foreach net [list $guard $set_net] {
      if {$net ne "NULL"} {
        set after [expr {min($after, [slack_or_none $net])}]
      }
    }
    undo_join $undo
    note [format "%s: join %-10s %-8s before %6.1f ps, cluster %s at %4.1f um, estimated after %6.1f ps" \
      $unit [$join getName] $kind $before $cluster $distance $after]
    if {$best eq "" || $after > [lindex $best 5]} {
      set best [list $unit $join $kind $cluster $spares $after $before]
    }
  }
  if {$best eq ""} {
    error "eco2: no join of $unit could be tried"
  }
  lassign $best - join kind cluster spares after before
  lappend used_clusters $cluster
  note [format "%s: join at %s (%s), spares %s of cluster %s, estimated slack %.1f ps" $unit [$join getName] $kind \
    [join [lmap inst [dict values $spares] {$inst getName}] " "] $cluster $after]
  lappend plan [list $unit $join $kind $guard $set_net $cluster $spares]
}


# The trials connect and disconnect pins, which reorders the nets' pins in the database, so the
# choice is written out and the fix drawn in a session of its own
if {$step eq "choose"} {
  set channel [open $eco2_dir/eco2_plan.tcl w]
  puts $channel "# Written by flow/eco2.tcl, the spares and join point of each port"
  puts $channel "set eco2_plan {}"
  foreach entry $plan {
    lassign $entry unit join kind guard set_net cluster spares
    set names [dict map {role inst} $spares {$inst getName}]
    puts $channel [list lappend eco2_plan [list $unit [$join getName] $kind $cluster $names]]
  }
  close $channel
  close $report
  exit
}

# Slack before the fix through every net that the fix taps or cuts
note "\nWorst setup slack at SS before the fix (ps)"
foreach step $plan {
  lassign $step unit join kind guard set_net
  foreach net [list $join $guard $set_net] {
    if {$net ne "NULL"} {
      note [format "  %-10s %-34s %8.1f" $unit [$net getName] [worst_slack [$net getName]]]
    }
  }
}

# Connections. The spares and their tie nets are dont_touch in the late layout, and the
# database refuses to connect to them, so the flag is cleared on exactly these and set again.
# Each tapped net keeps its wiring and gains a branch from its driver's pin, on a net of its own
# while it is routed. A driver's output pin has more room for a second via than an input pin.
set changed_nets {}
set net_kinds {}
set branches {}
set used_spares {}
foreach step $plan {
  lassign $step unit join kind guard set_net cluster spares
  set undo [connect_join $unit $join $kind $spares $guard $set_net]
  lassign $undo moves created - ties out
  lappend used_spares {*}[lmap {role inst} $spares {list $inst $cluster $unit $role}]
  foreach net [concat [list $join] $ties] {
    if {[top_level $net] > $top_level} {
      error "eco2: [$net getName] has wiring above [lindex $eco2_routing_layers 1] and cannot be routed again whole"
    }
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $join {*}$created {*}$ties
  lappend net_kinds $join cut
  foreach net $created {
    lappend net_kinds $net new
  }
  foreach tie $ties {
    lappend net_kinds $tie tie
  }

  foreach tapped [list $guard $set_net] {
    if {$tapped eq "NULL" || ($tapped eq $set_net && $kind ne "or_set")} {
      continue
    }
    lappend changed_nets $tapped
    lappend net_kinds $tapped tapped
    set pins {}
    foreach iterm [$tapped getITerms] {
      if {[$iterm getInst] in [dict values $spares]} {
        lappend pins $iterm
      }
    }
    set anchor [driver_of $tapped]
    set branch [odb::dbNet_create $block eco2_[$tapped getName]_branch]
    $anchor disconnect
    $anchor connect $branch
    foreach iterm $pins {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      $inst setDoNotTouch 1
    }
    lappend branches [list $tapped $branch $anchor $pins]
  }
}

# Every routed net, the guard nets too, is held as special wiring while the new wiring is routed,
# because the router otherwise moves neighbours and drops the wires of nets it has no guides for.
# Each net's own wire is detached meanwhile and put back after.
# A guard net's M1 shapes and V1 vias on the anchor pin are left out while it is held: they read
# as too small and as a short to the pin, which belongs to the branch meanwhile
set anchor_boxes [dict create]
foreach entry $branches {
  lassign $entry guard branch anchor
  set box [$anchor getBBox]
  dict set anchor_boxes [$guard getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}
}

set routed_nets {}
foreach net [concat $changed_nets [lmap branch $branches {lindex $branch 1}]] {
  if {[$net getWire] eq "NULL"} {
    lappend routed_nets $net
  }
}
set held {}
foreach net [$block getNets] {
  if {$net in $routed_nets || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      if {[dict exists $anchor_boxes [$net getName]] && [[$via getBottomLayer] getRoutingLevel] == 1
          && [inside $x $y $x $y [dict get $anchor_boxes [$net getName]]]} {
        continue
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape - layer x0 y0 x1 y1
      if {[dict exists $anchor_boxes [$net getName]] && [$layer getRoutingLevel] == 1
          && [inside $x0 $y0 $x1 $y1 [dict get $anchor_boxes [$net getName]]]} {
        continue
      }
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
note "\nHeld as special wiring while routing: [llength $held] nets"

set_routing_layers -signal [join $eco2_routing_layers -]
global_route -verbose
set violations_file $eco2_dir/reports/eco2_route_violations.rpt
detailed_route -output_drc $violations_file -or_seed $route_seed \
  -bottom_routing_layer [lindex $eco2_routing_layers 0] -top_routing_layer [lindex $eco2_routing_layers 1]
set channel [open $violations_file]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
note "Router violations: $violations"

# Put the held wiring back
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# The branches join their guard nets
foreach entry $branches {
  lassign $entry tapped branch anchor pins
  set wire [$branch getWire]
  if {$wire eq "NULL"} {
    error "eco2: the branch [$branch getName] was not routed"
  }
  [$tapped getWire] append $wire
  $anchor disconnect
  $anchor connect $tapped
  foreach iterm $pins {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tapped
    $inst setDoNotTouch 1
  }
  odb::dbNet_destroy $branch
}

if {$violations != 0} {
  write_db $eco2_dir/eco2_failed.odb
  error "eco2: $violations router violations, listed in $violations_file"
}

# Slack after the fix, on the new wiring extracted with the late kit's rules
extract_parasitics -ext_model_file $late_kit/rcx_patterns.rules
write_spef $eco2_dir/eco2_SS.spef
read_spef $eco2_dir/eco2_SS.spef
note "\nWorst setup slack at SS after the fix (ps)"
foreach {net kind} $net_kinds {
  if {$kind ne "tie"} {
    note [format "  %-8s %-40s %8.1f" $kind [$net getName] [slack_or_none $net]]
  }
}
note [format "\nDesign after the fix: worst setup slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Nets that the fix changed, with their routed lengths, for the change report
set channel [open $eco2_dir/reports/eco2_nets.txt w]
puts $channel "# net kind length_um top_layer"
foreach {net kind} $net_kinds {
  set layer [[$tech findRoutingLayer [top_level $net]] getName]
  puts $channel [format "%s %s %.2f %s" [$net getName] $kind [wire_length $net] $layer]
}
close $channel

set channel [open $eco2_dir/reports/eco2_spares.txt w]
puts $channel "# spare master cluster unit role"
foreach entry $used_spares {
  lassign $entry inst cluster unit role
  puts $channel "[$inst getName] [[$inst getMaster] getName] $cluster $unit $role"
}
close $channel

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_db $eco2_dir/final.odb
write_def $eco2_dir/final.def
write_verilog -remove_cells [lsort -unique $physical] $eco2_dir/final.v
close $report
