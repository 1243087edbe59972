# Picture of a layout (LAYOUT_DEF) as a small PNG (LAYOUT_PICTURE), of the placement, the routing
# or the global-routing congestion (LAYOUT_VIEW)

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
  default {
    error "layout picture: no view '$view'"
  }
}

set options {}
foreach {control value} $settings {
  lappend options -display_option [list $control $value]
}
save_image -width 480 {*}$options $::env(LAYOUT_PICTURE)
