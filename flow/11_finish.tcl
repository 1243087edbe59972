# Fill, supply connections and the final views: database, DEF and netlist

set stage_input 10_detail_route
source [file join [file dirname [info script]] load.tcl]

# Every gap in the rows gets fill, and the taps stay where they are
filler_placement $fill_cells
check_placement -verbose
global_connect

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
set physical [lsort -unique $physical]
puts "finish: physical-only masters $physical"

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical $layout_dir/final.v
