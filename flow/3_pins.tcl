# Pins by edge, from the data flow, clear of macros and their channels

set stage_input 2_macros
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set reach [expr {double([$core xMin] - [$die xMin]) / $dbu + 2 * $macro_halo}]

# Keep-outs: the stretch of each edge that a macro or a channel faces
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
set excluded {}
foreach box $boxes {
  set lx [expr {double([$box xMin]) / $dbu - $macro_halo}]
  set ly [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set ux [expr {double([$box xMax]) / $dbu + $macro_halo}]
  set uy [expr {double([$box yMax]) / $dbu + $macro_halo}]
  if {$ly < $reach} {
    lappend excluded [format "bottom:%.3f-%.3f" $lx $ux]
  }
  if {$uy > $die_height - $reach} {
    lappend excluded [format "top:%.3f-%.3f" $lx $ux]
  }
  if {$lx < $reach} {
    lappend excluded [format "left:%.3f-%.3f" $ly $uy]
  }
  if {$ux > $die_width - $reach} {
    lappend excluded [format "right:%.3f-%.3f" $ly $uy]
  }
}
puts "pins: keep-outs $excluded"

# Groups
set edge_names {west left east right north top south bottom}
foreach group $pin_groups {
  lassign $group patterns edge start end
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  if {$edge in {north south}} {
    set length $die_width
  } else {
    set length $die_height
  }
  set region [format "%s:%.3f-%.3f" [dict get $edge_names $edge] [expr {$start * $length}] [expr {$end * $length}]]
  set_io_pin_constraint -pin_names $ports -region $region
}

set exclude_args {}
foreach span $excluded {
  lappend exclude_args -exclude $span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks \
  -corner_avoidance $pin_corner_avoidance {*}$exclude_args

write_stage 3_pins
