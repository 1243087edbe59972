# Taps and power grid

set stage_input 3_pins
source [file join [file dirname [info script]] load.tcl]

# Taps
# The halo cuts the rows around each macro, and row pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grids
# The macros' supply pins are M4 bars across their whole width, joined here by M5 straps.
lassign $macro_strap_m5 width spacing pitch offset
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_grid
