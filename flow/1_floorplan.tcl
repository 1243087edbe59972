# Floorplan: a 3:2 core sized on the scan netlist

set stage_input ""
source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

# Area on the scan netlist
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set inverter_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name] && ![is_synchronizer [$inst getName]]} {
    lassign [dict get $scan_twins $name] twin inverter
    set area [master_area [$db findMaster $twin]]
    if {$inverter ne ""} {
      set area [expr {$area + [master_area [$db findMaster $inverter]]}]
      incr inverter_count
    }
    incr flop_count
  } else {
    set area [master_area $master]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of whole rows and sites at exactly 3:2
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set dbu [$block getDefUnits]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set target_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sites_per_row_step [expr {$core_aspect * $row_height / $site_width}]
set row_count [expr {2 * round(sqrt($target_area / ($core_aspect * $row_height * $row_height)) / 2)}]
set site_count [expr {round($row_count * $sites_per_row_step)}]
puts [format "floorplan: the rule gives %d rows of %d sites" $row_count $site_count]
if {[info exists core_rows_sites]} {
  lassign $core_rows_sites row_count site_count
}
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d scan flops (%d with an inverter), scan-netlist cell area %.1f um2, macro area %.1f um2" \
  $flop_count $inverter_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), utilization %.2f%%" \
  $core_width $core_height $row_count $site_count $utilization]

write_stage 1_floorplan
