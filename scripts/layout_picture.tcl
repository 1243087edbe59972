# Picture of a placed layout (LAYOUT_DEF) as a small PNG (LAYOUT_PICTURE)

source $::env(LAYOUT_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Macros, pins, channel keep-outs and the cell density
# Single cells are under a pixel at this size, so the density map stands in for them. The
# supply wires would cover it and are left out.
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Instances/* true
  Instances/Physical/* false
  Blockages/Placement true
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(LAYOUT_PICTURE)
