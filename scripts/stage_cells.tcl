# Cell counts of one layout database (STAGE_DB), printed on one line under STAGE_NAME

set database $::env(STAGE_DB)
set stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : [file rootname [file tail $database]]}]
if {![file readable $database]} {
  puts stderr "stage cells: cannot read $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count by master
# Taps, fillers and decaps are left out. Spare cells are counted apart from the others.
set counts [dict create cells 0 R 0 L 0 SL 0 buffers 0 inverters 0 hold 0 flops 0 spares 0]
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
    set spare_area [expr {$spare_area + $cell_area}]
    continue
  }
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  switch -regexp -- $name {
    {^HB} {dict incr counts hold}
    {^BUF} {dict incr counts buffers}
    {^INV} {dict incr counts inverters}
    {^(DFF|SDF)} {dict incr counts flops}
  }
}

set cells [dict get $counts cells]
if {$cells == 0} {
  puts stderr "stage cells: no standard cell in $database"
  exit 1
}
puts [format "stage %-16s cells %6d  SL %6d %5.2f%%  L %6d  R %5d  buf %5d  inv %5d  hold %5d  flops %5d  area %8.1f  spares %4d %6.1f" \
  $stage $cells [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  [dict get $counts L] [dict get $counts R] [dict get $counts buffers] [dict get $counts inverters] \
  [dict get $counts hold] [dict get $counts flops] $area [dict get $counts spares] $spare_area]
