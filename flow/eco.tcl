# Late kit update, taken by ECO on the routed base layout

source [file join [file dirname [info script]] settings.tcl]

set base_dir $::env(BASE_LAYOUT_DIR)
set layout_dir $::env(ECO_LAYOUT_DIR)
set late_kit $::env(LATE_KIT_DIR)
set banned_cells $::env(LATE_BANNED_CELLS)
file mkdir $layout_dir/reports
set_thread_count $::env(THREADS)

# Late kit at both corners, macros as in the installed kit
set stage_corners {SS FF}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
  if {[llength $libs] != 15} {
    error "eco: [llength $libs] late Liberty files for $corner in $late_kit/lib, 15 expected"
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
  }
}
read_db $base_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $late_kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

set block [ord::get_db_block]
set report $layout_dir/reports/eco.rpt
set channel [open $report w]
puts $channel "Late kit ECO on $base_dir/final.odb"
close $channel

# Extraction with the late rules, for the timer at both corners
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
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  foreach command [list {report_worst_slack -max -digits 1} {report_tns -digits 1} \
                     {report_worst_slack -min -digits 1}] {
    tee -append -file $report $command
  }
  foreach corner $stage_corners {
    tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format end -digits 1"
  }
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Cells of the base layout, to tell the changed ones later
set base_masters [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
  dict set base_places [$inst getName] [$inst getLocation]
}

# Banned instances
# Each is swapped for the smallest allowed cell of its family at the same Vt (INVx1 for INVxp67,
# say). The HB delay cells come in one size only, and a plain buffer of the same pins takes their
# place. An adder, a majority gate or a 3-3-3 AOI or OAI has no allowed twin and needs a netlist
# patch, so the stage stops there.
proc banned {master_name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

set twin_families {HB1 BUF HB2 BUF HB3 BUF HB4 BUF}
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![banned $master_name]} continue
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive fraction vt]} {
    error "eco: [$inst getName] is a banned $master_name, whose family cannot be read from its name"
  }
  if {[dict exists $twin_families $family]} {
    set family [dict get $twin_families $family]
  }
  set twin ""
  set twin_area 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set cell_name [get_name $cell]
    if {[banned $cell_name] || [get_property $cell dont_use]} continue
    set area [get_property $cell area]
    if {$twin eq "" || $area < $twin_area} {
      set twin $cell_name
      set twin_area $area
    }
  }
  if {$twin eq "" || ![replace_cell [$inst getName] $twin]} {
    error "eco: [$inst getName] is a banned $master_name, and the late kit has no allowed cell of its function and pins"
  }
  puts "eco: [$inst getName] $master_name replaced by $twin"
  incr replaced
}
puts "eco: $replaced banned instances replaced"

# Timing under the late kit, before repair
extract_late eco_start
report_late "Base layout under the late kit"

# Repair by sizing and buffering
# Pins are not swapped, gates not cloned and buffers not removed, so that the logic stays as it
# was and every change is a resized or a new cell. The wires are extracted here, not estimated,
# so only ends that fail are repaired, without the margins of the placement stages.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0

# New and resized cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    dict set touched $name $inst
  }
}

# Legalize the touched cells alone
# Every other cell is LOCKED around detailed_placement and PLACED again after it, so that the
# legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets whose pins changed or moved
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [dict exists $touched $name]
  if {!$changed && [dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
    set changed 1
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary "eco: $replaced banned cells replaced, [dict size $touched] cells new or resized, [dict size $rerouted] nets routed again"
puts $summary
set channel [open $report a]
puts $channel "\n$summary"
close $channel
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco_congestion.rpt

set violations_file $layout_dir/reports/eco_route_violations.rpt
detailed_route -output_drc $violations_file -or_seed $route_seed \
  -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
set channel [open $violations_file]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: detailed route, $violations violations"
if {$violations != 0} {
  write_db $layout_dir/eco_failed.odb
  error "eco: $violations routing violations, listed in $violations_file"
}

# Fill and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# Timing after the ECO
extract_late eco_final
report_late "After the ECO"

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [lsort -unique $physical] $layout_dir/final.v
