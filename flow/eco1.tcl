# Release 1.1 price guard, taken by functional ECO on the late variant's routed layout

source [file join [file dirname [info script]] settings.tcl]

set start_dir $::env(LATE_LAYOUT_DIR)
set layout_dir $::env(ECO1_LAYOUT_DIR)
set late_kit $::env(LATE_KIT_DIR)
set banned_cells $::env(LATE_BANNED_CELLS)
file mkdir $layout_dir/reports
file delete {*}[glob -nocomplain $layout_dir/eco1_*.spef]
set_thread_count $::env(THREADS)

# Late kit at both corners
set stage_corners {SS FF}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
  if {[llength $libs] != 15} {
    error "eco1: [llength $libs] late Liberty files for $corner in $late_kit/lib, 15 expected"
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
  }
}
read_db $start_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $late_kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_dont_use $banned_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

set block [ord::get_db_block]
set report $layout_dir/reports/eco1.rpt
set channel [open $report w]
puts $channel "Release 1.1 price guard on $start_dir/final.odb"
close $channel

proc note {text} {
  puts "eco1: $text"
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc extract_late {name} {
  global late_kit layout_dir stage_corners
  extract_parasitics -ext_model_file $late_kit/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

proc report_late {title} {
  global report stage_corners
  note "\n$title"
  foreach command [list {report_worst_slack -max -digits 1} {report_tns -digits 1} \
                     {report_worst_slack -min -digits 1}] {
    tee -append -file $report $command
  }
  foreach corner $stage_corners {
    tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format end -digits 1"
  }
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

extract_late eco1_start
report_late "Late layout before the change"

# Netlist walking
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers and ports that a net's logic starts from
proc start_points {net} {
  global start_memo
  set key [$net getName]
  if {[info exists start_memo($key)]} {
    return $start_memo($key)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set points [list port:$key]
  } elseif {[[[$driver getInst] getMaster] isSequential]} {
    set points [list [[$driver getInst] getName]]
  } else {
    set points {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend points {*}[start_points [$iterm getNet]]
    }
    set points [lsort -unique $points]
  }
  set start_memo($key) $points
  return $points
}

# Liberty function of a cell output, as a Tcl expression over the array v of its input pins
proc function_expression {function} {
  set expression ""
  set previous ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|\S} $function] {
    if {[regexp {^[A-Za-z_01]} $token] || $token in {( !}} {
      if {$previous eq "operand"} {
        append expression " & "
      }
    }
    switch -- $token {
      * - & { append expression " & "; set previous operator }
      + - | { append expression " | "; set previous operator }
      ^ { append expression " ^ "; set previous operator }
      ! - ( { append expression $token; set previous operator }
      ) - 0 - 1 { append expression $token; set previous operand }
      default {
        if {![regexp {^[A-Za-z_]} $token]} {
          error "eco1: cannot read '$token' in the function '$function'"
        }
        append expression "\$v($token)"
        set previous operand
      }
    }
  }
  return $expression
}

# Value of a net with the given registers holding the given values (others 0)
proc net_value {net stored} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco1: [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isSequential]} {
    set value [expr {[dict exists $stored [$inst getName]] ? [dict get $stored [$inst getName]] : 0}]
    return [expr {$pin eq "QN" ? !$value : $value}]
  }
  set function ""
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]] {
    if {[get_name $lib_pin] eq $pin} {
      set function [$lib_pin function]
    }
  }
  if {$function eq ""} {
    error "eco1: no function for [[$inst getMaster] getName]/$pin"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $stored]
  }
  return [expr !!([function_expression $function])]
}

# Instances by their names as the netlist spells them, without the escapes of the database
foreach inst [$block getInsts] {
  set instance_by_name([string map {\\ {}} [$inst getName]]) $inst
}

proc find_inst {name} {
  if {![info exists ::instance_by_name($name)]} {
    error "eco1: no instance $name"
  }
  return $::instance_by_name($name)
}

# Port register bits of an ingress unit, by index
proc port_registers {unit} {
  set registers [dict create]
  foreach name [array names ::instance_by_name $unit.port_data*] {
    if {[regexp {\[([0-9]+)\]} $name -> bit]} {
      dict set registers $bit $::instance_by_name($name)
    }
  }
  return $registers
}

proc register_names {registers bits} {
  set names {}
  foreach bit $bits {
    if {![dict exists $registers $bit]} {
      error "eco1: no port register for bit $bit"
    }
    lappend names [[dict get $registers $bit] getName]
  }
  return [lsort $names]
}

proc inverted_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "eco1: [$inst getName] has no QN net"
  }
  return [$output getNet]
}

# The error term of an ingress unit
# The synthesized error term is the one net in the cone of the error register whose logic starts
# exactly at the port register bits that the released check reads, and whose driver takes no
# such net. Its polarity is read from two port values whose error is known.
proc find_error_net {unit support error_value clean_value} {
  set register [find_inst "$unit.entry\[0\]\[0\]\$_DFF_P_"]
  set front [list [[$register findITerm D] getNet]]
  set seen [dict create]
  set candidates {}
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[start_points $net] eq $support} {
        lappend candidates $net
      }
      set driver [driver_of $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  set roots {}
  foreach net $candidates {
    set from_candidate 0
    foreach iterm [[[driver_of $net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [start_points [$iterm getNet]] eq $support} {
        set from_candidate 1
      }
    }
    if {!$from_candidate} {
      lappend roots $net
    }
  }
  if {[llength $roots] != 1} {
    error "eco1: [llength $roots] error terms found in $unit, one expected"
  }
  set net [lindex $roots 0]
  set at_error [net_value $net $error_value]
  set at_clean [net_value $net $clean_value]
  if {$at_error == $at_clean} {
    error "eco1: [$net getName] in $unit does not follow the error term"
  }
  return [list $net $at_error]
}

# New gates, named for what they do, next to the given instances
set eco_cells {}
set eco_nets {}
proc gate {name master inputs anchors} {
  global block eco_cells eco_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not make $name of $master"
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] ax ay
    incr x $ax
    incr y $ay
  }
  $inst setLocation [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]
  $inst setPlacementStatus PLACED
  foreach pin {A B C D} net $inputs {
    if {$net eq ""} break
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  lappend eco_cells $inst
  lappend eco_nets $net
  return $net
}

# A 24-bit zero detect over inverted register outputs: six NAND4 give "some bit set" for each
# nibble, and two NOR3 "none set" for each half
proc zero_detect {prefix registers bits} {
  global eco_vt
  set halves {}
  foreach half {0 1} {
    set nibbles {}
    set anchors {}
    foreach nibble {0 1 2} {
      set inputs {}
      set flops {}
      foreach bit [lrange $bits [expr {12 * $half + 4 * $nibble}] [expr {12 * $half + 4 * $nibble + 3}]] {
        set flop [dict get $registers $bit]
        lappend inputs [inverted_output $flop]
        lappend flops $flop
      }
      set name ${prefix}_nonzero[expr {3 * $half + $nibble}]
      lappend nibbles [gate $name NAND4xp25_ASAP7_75t_$eco_vt $inputs $flops]
      lappend anchors {*}$flops
    }
    lappend halves [gate ${prefix}_zero$half NOR3xp33_ASAP7_75t_$eco_vt $nibbles $anchors]
  }
  return $halves
}

# Every load of a net but the given gate goes to a new net
proc move_loads {net new_net keep} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $keep} continue
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  return $moved
}

proc bits {first count} {
  set list {}
  for {set i 0} {$i < $count} {incr i} {
    lappend list [expr {$first + $i}]
  }
  return $list
}

set eco_vt L

# Snapshot of the start, to count what moved
set start_snapshot [dict create]
foreach inst [$block getInsts] {
  dict set start_snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Quote ingress: a set (op 0) with price 0 joins the error term
# Fields of the quote update: op 1:0, price 34:11, quantity 58:35.
set quote [port_registers u_quote_ingress]
set quote_support [register_names $quote [concat {0 1} [bits 35 24]]]
lassign [find_error_net u_quote_ingress $quote_support [dict create] \
           [dict create [[dict get $quote 35] getName] 1]] quote_error quote_polarity
note "quote error term: net [$quote_error getName] from [[[driver_of $quote_error] getInst] getName], [expr {$quote_polarity ? {error high} : {error low}}]"

global_route -start_incremental
set anchor [[driver_of $quote_error] getInst]
lassign [zero_detect eco1_quote_price $quote [bits 11 24]] zero_low zero_high
set op_set_n [list [inverted_output [dict get $quote 0]] [inverted_output [dict get $quote 1]]]
if {$quote_polarity} {
  set term [gate eco1_quote_price_error AND4x1_ASAP7_75t_$eco_vt [concat $zero_low $zero_high $op_set_n] [list $anchor]]
  set new_error [gate eco1_quote_error OR2x2_ASAP7_75t_$eco_vt [list $quote_error $term] [list $anchor]]
} else {
  set term [gate eco1_quote_price_ok NAND4xp25_ASAP7_75t_$eco_vt [concat $zero_low $zero_high $op_set_n] [list $anchor]]
  set new_error [gate eco1_quote_error AND2x2_ASAP7_75t_$eco_vt [list $quote_error $term] [list $anchor]]
}
set quote_loads [move_loads $quote_error $new_error [lindex $eco_cells end]]
note "quote error term: $quote_loads loads moved to [$new_error getName]"

# Taker ingress: limit 0 joins the error term
# Fields of the taker order: limit 55:32, quantity 79:56, reserved 127:81.
set taker [port_registers u_taker_ingress]
set taker_support [register_names $taker [concat [bits 56 24] [bits 81 47]]]
lassign [find_error_net u_taker_ingress $taker_support [dict create] \
           [dict create [[dict get $taker 56] getName] 1]] taker_error taker_polarity
note "taker error term: net [$taker_error getName] from [[[driver_of $taker_error] getInst] getName], [expr {$taker_polarity ? {error high} : {error low}}]"

set anchor [[driver_of $taker_error] getInst]
lassign [zero_detect eco1_taker_limit $taker [bits 32 24]] zero_low zero_high
if {$taker_polarity} {
  set term [gate eco1_taker_limit_error AND2x2_ASAP7_75t_$eco_vt [list $zero_low $zero_high] [list $anchor]]
  set new_error [gate eco1_taker_error OR2x2_ASAP7_75t_$eco_vt [list $taker_error $term] [list $anchor]]
} else {
  set term [gate eco1_taker_limit_ok NAND2xp5_ASAP7_75t_$eco_vt [list $zero_low $zero_high] [list $anchor]]
  set new_error [gate eco1_taker_error AND2x2_ASAP7_75t_$eco_vt [list $taker_error $term] [list $anchor]]
}
set taker_loads [move_loads $taker_error $new_error [lindex $eco_cells end]]
note "taker error term: $taker_loads loads moved to [$new_error getName]"
global_connect

# Placement of the new gates
# Fill comes out only near them, so that they take free sites beside the decode, and every other
# cell is LOCKED while they are legalized.
set fill_window 3000
set removed_fill 0
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  dict set start_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  lassign [$inst getLocation] x y
  foreach cell $eco_cells {
    lassign [$cell getLocation] cx cy
    if {abs($x - $cx) < $fill_window && abs($y - $cy) < $fill_window} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
check_placement -verbose
set fill_back 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr fill_back
  }
}
note "\n[llength $eco_cells] gates added, $removed_fill fill cells taken out around them and the gaps filled again"
note "fill cells of the start: [dict size $start_fill], [expr {[dict size $start_fill] - $fill_back}] of them not back as they were"
foreach cell $eco_cells {
  lassign [$cell getLocation] x y
  note [format "  %-28s %-24s at %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Routing
# Only the nets whose pins changed lose their wires: the new nets, the error terms whose loads
# moved, and the register outputs that feed the new gates.
set rerouted [dict create]
foreach cell $eco_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict set rerouted [$quote_error getName] $quote_error
dict set rerouted [$taker_error getName] $taker_error
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco1_congestion.rpt

proc route_detail {} {
  global layout_dir route_seed routing_layers
  set violations_file $layout_dir/reports/eco1_route_violations.rpt
  detailed_route -output_drc $violations_file -or_seed $route_seed \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
  set channel [open $violations_file]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $violations
}

set violations [route_detail]
if {$violations != 0} {
  write_db $layout_dir/eco1_failed.odb
  error "eco1: $violations routing violations, listed in $layout_dir/reports/eco1_route_violations.rpt"
}
note "[dict size $rerouted] nets routed again, 0 router violations"

extract_late eco1_final
report_late "After the change"
note "\nPaths through the new error terms"
foreach corner $stage_corners {
  foreach term {eco1_quote_error eco1_taker_error} {
    tee -append -file $report "report_checks -through $term/Y -path_delay min_max -scenes $corner -format end -digits 1"
  }
}

# Timing of the change
# The paths through the new gates are the only ones that the change lengthens. They are left
# unrepaired while they meet setup and hold, and the stage stops if one of them misses.
foreach term {eco1_quote_error eco1_taker_error} {
  set pin [get_pins $term/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  note [format "%s: worst setup slack %.1f ps, hold %.1f ps through its output" $term $setup $hold]
  if {$setup < 0 || $hold < 0} {
    write_db $layout_dir/eco1_failed.odb
    error "eco1: a path through $term misses, and the change needs timing repair"
  }
}
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  write_db $layout_dir/eco1_failed.odb
  error "eco1: the layout misses setup or hold after the change"
}

# Changes against the late layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {![dict exists $start_snapshot $name]} {
    incr added
  } elseif {[lindex [dict get $start_snapshot $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $start_snapshot $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
note "\nAgainst the late layout: $added cells added, $resized resized, $moved moved"

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [lsort -unique $physical] $layout_dir/final.v
