# Macro placement from the data flow

set stage_input 1_floorplan
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Find the macros of the plan
foreach entry $macro_plan {
  lassign $entry pattern master_name side order
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro plan: $pattern ($master_name) matches [llength $found] instances"
  }
  dict set planned [lindex $found 0] [list $side $order]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $planned $inst]} {
    error "macro [$inst getName] is not in the macro plan"
  }
}

# Channel in front of a pin edge
proc channel_width {masters height} {
  global channel_vertical_tracks_per_um channel_track_share hold_buffers_per_input
  global hold_buffer_master channel_cell_density channel_min_width site_width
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
  set buffer_area [master_area [[ord::get_db] findMaster $hold_buffer_master]]
  set routing [expr {$pins / ($channel_vertical_tracks_per_um * $channel_track_share)}]
  set buffers [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($height * $channel_cell_density)}]
  set width [expr {max($routing + $buffers, $channel_min_width)}]
  set width [expr {ceil($width / (10 * $site_width)) * 10 * $site_width}]
  puts [format "macros: channel for %s, %d pins (%d inputs), %.2f um of routing and %.2f um of hold buffers, %.2f um" \
    [lmap master $masters {$master getName}] $pins $inputs $routing $buffers $width]
  return $width
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc macros_on {side} {
  global planned
  set found {}
  dict for {inst place} $planned {
    if {[lindex $place 0] eq $side} {
      lappend found [list $inst [lindex $place 1]]
    }
  }
  lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

proc shares_channel {first second} {
  foreach pair $::shared_channels {
    if {[string match *[lindex $pair 0]* [$first getName]] && [string match *[lindex $pair 1]* [$second getName]]} {
      return 1
    }
  }
  return 0
}

proc keep_out {x1 y1 x2 y2} {
  global dbu block
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  puts [format "macros: channel keep-out %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
}

# South row, west to east
# Every fakeram has its pins on its west edge in R0, so a macro that is mirrored (MY) faces
# its pins east. The second macro of a shared pair stays in R0 and faces the same channel.
set x $core_lx
set row [macros_on south]
for {set index 0} {$index < [llength $row]} {incr index} {
  set inst [lindex $row $index]
  set next [lindex $row [expr {$index + 1}]]
  set previous [expr {$index > 0 ? [lindex $row [expr {$index - 1}]] : ""}]
  lassign [macro_size $inst] width height
  if {$previous ne "" && [shares_channel $previous $inst]} {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0 -exact
    set x [snap_up [expr {$x + $width + $macro_halo}] $core_lx $site_width]
    continue
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MY -exact
  set channel_lx [expr {$x + $width}]
  if {$next ne "" && [shares_channel $inst $next]} {
    lassign [macro_size $next] next_width next_height
    set channel [channel_width [list [$inst getMaster] [$next getMaster]] [expr {max($height, $next_height)}]]
    set channel_height [expr {max($height, $next_height)}]
  } else {
    set channel [channel_width [list [$inst getMaster]] $height]
    set channel_height $height
  }
  set x [snap_up [expr {$channel_lx + $channel}] $core_lx $site_width]
  keep_out $channel_lx $core_ly $x [expr {$core_ly + $channel_height}]
}
if {$x > $core_ux} {
  error "macros: the south row needs [format %.2f [expr {$x - $core_lx}]] um of a [format %.2f [expr {$core_ux - $core_lx}]] um core"
}

# North-west stack, pins east
set y $core_uy
foreach inst [macros_on north_west] {
  lassign [macro_size $inst] width height
  set y [snap_down [expr {$y - $height}] $core_ly $macro_grid]
  place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation MY -exact
  set channel [channel_width [list [$inst getMaster]] $height]
  keep_out [expr {$core_lx + $width}] $y [snap_up [expr {$core_lx + $width + $channel}] $core_lx $site_width] \
    [expr {$y + $height}]
  set y [expr {$y - $macro_halo}]
}

# East edge, pins west
foreach inst [macros_on east] {
  lassign [macro_size $inst] width height
  set x [snap_down [expr {$core_ux - $width}] $core_lx $site_width]
  set y [snap_down [expr {$core_ly + $report_queue_height * ($core_uy - $core_ly)}] $core_ly $macro_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set channel [channel_width [list [$inst getMaster]] $height]
  keep_out [snap_down [expr {$x - $channel}] $core_lx $site_width] $y $x [expr {$y + $height}]
}

foreach inst [dict keys $planned] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-4s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_stage 2_macros
