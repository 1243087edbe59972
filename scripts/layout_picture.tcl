# Picture of a layout (LAYOUT_DEF) as a small PNG (LAYOUT_PICTURE), of the placement, the routing,
# the global-routing congestion or the floorplan overview of the README (LAYOUT_VIEW)

source $::env(LAYOUT_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set view placed
if {[info exists ::env(LAYOUT_VIEW)]} {
  set view $::env(LAYOUT_VIEW)
}

# Single cells are under a pixel at this size, so the density map stands in for them. The
# supply wires would cover everything and are left out of every view.
switch $view {
  placed {
    set settings {
      Nets/Power false
      Nets/Ground false
      Instances/* true
      Instances/Physical/* false
      Blockages/Placement true
      {Heat Maps/Placement Density} true
    }
  }
  routed {
    set settings {
      Nets/Power false
      Nets/Ground false
      Instances/* true
      Instances/StdCells/* false
      Instances/Physical/* false
    }
  }
  congestion {
    # The router draws no picture, so the open router routes the same placement with the same
    # layer adjustments for the heat map. Its figures are not the flow's.
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
    foreach {layer share} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    set settings {
      Nets/* false
      Instances/* true
      Instances/StdCells/* false
      Instances/Physical/* false
      {Heat Maps/Routing Congestion} true
    }
  }
  spares {
    set settings {
      Nets/Power false
      Nets/Ground false
      Instances/* true
      Instances/Physical/* false
      Blockages/Placement true
    }
  }
  overview {
  }
  default {
    error "layout picture: no view '$view'"
  }
}

# Spare clusters, each marked by its number at its cells' centre and its cells highlighted
if {$view eq "spares"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[dict size $centres] == 0} {
    error "layout picture: no spare cells in $::env(LAYOUT_DEF)"
  }
  gui::show {
    foreach {control value} $settings {
      gui::set_display_controls $control visible $value
    }
    select -type Inst -name spare_* -highlight 1
    dict for {cluster points} $centres {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      add_label -position [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]] \
        -anchor center -color #ffff00 -size 14 [scan $cluster %d]
    }
    set die [$block getDieArea]
    save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 960 $::env(LAYOUT_PICTURE)
    gui::hide
  }
  exit
}

if {$view ne "overview"} {
  set options {}
  foreach {control value} $settings {
    lappend options -display_option [list $control $value]
  }
  save_image -width 480 {*}$options $::env(LAYOUT_PICTURE)
  exit
}

# Overview
# Macros by unit name, the rows, the channels and the pin groups, with every wire and the
# supply left out. It is drawn at twice the 420 px that the README shows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# The viewer draws pin markers 2% of the die's longer side deep, outside the die
set marker_depth [expr {0.02 * max($die_right - $die_left, $die_top - $die_bottom)}]
set picture_width 840
set label_size 20
set side_margin [expr {$marker_depth + 1.5}]
set pixels_per_um [expr {$picture_width / ($die_right - $die_left + 2 * $side_margin)}]

# Label sizes in um, from the font's average advance and line height in pixels
set char_width [expr {0.8 * $label_size / $pixels_per_um}]
set line_height [expr {1.4 * $label_size / $pixels_per_um}]
set gap [expr {0.4 * $line_height}]
set end_margin [expr {$marker_depth + $line_height + $gap}]
set area [list [expr {$die_left - $side_margin}] [expr {$die_bottom - $end_margin}] \
  [expr {$die_right + $side_margin}] [expr {$die_top + $end_margin}]]

set macro_color #3a6fc4
set label_color #1a1a1a
set pin_color #a52a2a
set labels {}

# Macros
# A pair of macros whose names differ only in a last word (lo, hi) is named once beside the
# pair, with that word inside each macro.
set macros {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros [$inst getName]
  set words [split [regsub {^u_} [lindex [split [$inst getName] .] end-1] {}] _]
  set stem $words
  if {[lindex $words end] in {lo hi}} {
    set stem [lrange $words 0 end-1]
    set box [$inst getBBox]
    lappend labels [list [lindex $words end] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] center white]
  }
  dict lappend groups [join $stem " "] $inst
}

dict for {name insts} $groups {
  set side ""
  foreach entry $macro_plan {
    if {[string match [lindex $entry 0] [[lindex $insts 0] getName]]} {
      set side [lindex $entry 2]
    }
  }
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin] / double($dbu))}]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
    set top [expr {max($top, [$box yMax] / double($dbu))}]
  }
  set middle [expr {($bottom + $top) / 2}]
  switch $side {
    south {
      lappend labels [list $name $left [expr {$top + $macro_halo + $gap}] "bottom left" $label_color]
    }
    north {
      lappend labels [list $name $left [expr {$bottom - $macro_halo - $gap}] "top left" $label_color]
    }
    north_west - west {
      lappend labels [list $name [expr {$right + $macro_halo + $gap}] $middle "left center" $label_color]
    }
    east {
      lappend labels [list $name $right [expr {$top + $macro_halo + $gap}] "bottom right" $label_color]
    }
    default {
      error "layout picture: no side in macro_plan for $name"
    }
  }
}

# Standard-cell area, named at the die's centre, and a key to the channels
set note_color #6a6a6a
lappend labels [list "standard cells" [expr {($die_left + $die_right) / 2}] \
  [expr {($die_bottom + $die_top) / 2}] center $note_color]
lappend labels [list "hatched: macro channels" $die_left \
  [expr {$die_bottom - $marker_depth - $gap}] "top left" $note_color]

# Pin groups
# North and south groups are named outside the die, past their markers. West and east ones are
# named inside, beside the longest stretch of their pins that no macro sits against.
set pin_group_names {
  taker_* "taker orders"
  quote_* "quotes"
  lpr_*   "LP responses"
  fill_*  "fills"
  rpt_*   "reports"
  apb_*   "APB, venue time, scan"
}
foreach group $pin_groups {
  lassign $group patterns edge
  set name [dict get $pin_group_names [lindex $patterns 0]]
  set positions {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          if {$edge in {north south}} {
            lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          } else {
            lappend positions [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          }
        }
        break
      }
    }
  }
  if {$positions eq {}} {
    error "layout picture: no pins for [lindex $patterns 0]"
  }
  set positions [lsort -real $positions]
  set first [lindex $positions 0]
  set last [lindex $positions end]
  set width [expr {[string length $name] * $char_width}]

  if {$edge in {north south}} {
    set x [expr {($first + $last) / 2}]
    set x [expr {min(max($x, $die_left + $width / 2), $die_right - $width / 2)}]
    if {$edge eq "north"} {
      lappend labels [list $name $x [expr {$die_top + $marker_depth + $gap}] "bottom center" $pin_color]
    } else {
      lappend labels [list $name $x [expr {$die_bottom - $marker_depth - $gap}] "top center" $pin_color]
    }
    continue
  }

  set blocked {}
  set reach [expr {$width + $macro_halo + 2 * $gap}]
  foreach macro $macros {
    set box [[$block findInst $macro] getBBox]
    if {($edge eq "west" && [$box xMin] / double($dbu) < $die_left + $reach)
        || ($edge eq "east" && [$box xMax] / double($dbu) > $die_right - $reach)} {
      lappend blocked [list [expr {[$box yMin] / double($dbu) - $macro_halo - $line_height / 2}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo + $line_height / 2}]]
    }
  }
  set best_length -1
  set start $first
  foreach stretch [concat [lsort -real -index 0 $blocked] [list [list $last $last]]] {
    lassign $stretch blocked_start blocked_end
    set end [expr {min($blocked_start, $last)}]
    if {$end - $start > $best_length} {
      set best_length [expr {$end - $start}]
      set y [expr {($start + $end) / 2}]
    }
    set start [expr {max($start, $blocked_end)}]
  }
  if {$edge eq "west"} {
    lappend labels [list $name [expr {$die_left + $core_margin + $gap}] $y "left center" $pin_color]
  } else {
    lappend labels [list $name [expr {$die_right - $core_margin - $gap}] $y "right center" $pin_color]
  }
}

# Drawing
# The viewer fills only regions with a plain color of our choice, so every macro gets a region
# of its own outline here. The database is never written.
foreach macro $macros {
  set box [[$block findInst $macro] getBBox]
  set region [odb::dbRegion_create $block picture_$macro]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rows stand for the standard-cell area, and the channels' partial blockages show through them.
# Markers of the supply pins would fill the die, so the supply nets stay hidden. Pin markers are
# drawn only while pin names are on, so those stay on. The names are left out by the viewer
# itself, because they do not fit the margin.
set display {
  {Shape Types/Routing/*} visible false
  {Shape Types/Special Routing/*} visible false
  Nets/Power visible false
  Nets/Ground visible false
  Instances/StdCells/* visible false
  Instances/Physical/* visible false
  Misc/Instances/* visible false
  {Misc/Scale bar} visible false
  {Misc/Detailed view} visible true
  Rows/* visible true
  Rows/* color #e0e0e040
  Blockages/Placement color #707070
  Misc/Background color white
}
lappend display Misc/Regions color $macro_color
lappend display Layers/$pin_layer_horizontal color $pin_color Layers/$pin_layer_vertical color $pin_color

# Labels and colors work only in a session of the viewer, which gui::show opens without a window
gui::show {
  foreach {control type value} $display {
    gui::set_display_controls $control $type $value
  }
  foreach label $labels {
    lassign $label text x y anchor color
    add_label -position [list $x $y] -anchor $anchor -color $color -size $label_size $text
  }
  save_image -area $area -width $picture_width $::env(LAYOUT_PICTURE)
  gui::hide
} false
