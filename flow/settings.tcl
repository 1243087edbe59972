# Layout settings of llme_slice, by stage

set design_top llme_slice

# Kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz
                 OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz
                 SEQ_${vt}_FF_nldm_220123.lib} {
    lappend fast_libs $kit_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
# The macros have one typical view, read at both corners under the derate of the SDC
foreach macro $macro_masters {
  lappend slow_libs $kit_dir/lib/NLDM/$macro.lib
  lappend fast_libs $kit_dir/lib/NLDM/$macro.lib
}
set rc_rules $kit_dir/rcx_patterns.rules

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# Cells that repair, the tree and the ECO may not add, each for a reason of its own:
# - *_ASAP7_75t_R: RVT, too slow for 900 MHz at SS (the scan twins of RVT flops are never made,
#   since synthesis maps none)
# - DFFHQx4, DFFLQx4: no scan twin with the same pins
# - DHLx, DLLx: latches, which the design has none of
# The installed kit's other cells, the fractional drives among them, are all allowed.
set dont_use_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# Floorplan
# The core is counted as standard-cell plus macro area over core area, with every flop at
# its scan twin's area, because the swap comes after the floorplan (review finding R9).
set core_utilization 0.52
set core_aspect 1.5
# The rule gave 546 rows of 4095 sites on the synthesis of release 1.3's gated RTL (run synth-03),
# and the outline is held there: a core of 221.13 by 147.42 um. Release 1.2 held 552 rows of 4140.
set core_rows_sites {546 4095}
set core_margin 2.16

# Signals on M1 to M7 (cell pins on M1), M8 and M9 for power
set routing_layers {M2 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros
# Macro corners go on a 2.16 um grid, which is a multiple of the row (0.27), the site
# (0.054) and the M4 track (0.048), so the macro pins sit on M4 tracks.
set macro_grid 2.16
set macro_halo 1.08

# A channel carries every pin's net north past the macro on M3, M5 and M7, and takes
# the hold buffers of the macro's inputs.
set channel_vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set channel_track_share 0.4
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_L
set channel_cell_density 0.5
# Row pieces narrower than this beside a macro get no tap
set channel_min_width 14.04

# Placement of each macro: instance pattern, master, side, and order along that side
set macro_plan {
  {*u_fine_wheel*      fakeram7_64x256    south 0}
  {*u_coarse_wheel*    fakeram7_64x256    south 1}
  {*u_pending_mem_lo*  fakeram_256x64     south 2}
  {*u_pending_mem_hi*  fakeram_256x64     south 3}
  {*u_context_mem_hi*  fakeram7_128x64    north_west 0}
  {*u_context_mem_lo*  fakeram7_128x64    north_west 1}
  {*u_report_queue*    fakeregfile_64x64  east 0}
}
# The pending-record pair share one address, so they face one channel
set shared_channels {{u_pending_mem_lo u_pending_mem_hi}}
# Height of the report queue's lower edge over the core, as a share of the core height
set report_queue_height 0.25

# Pins
# Each group: port patterns, edge, and the share of the edge from its start (west or south end)
set pin_groups {
  {{taker_*}                               west  0.40 0.60}
  {{quote_*}                               north 0.00 0.333}
  {{lpr_*}                                 north 0.333 0.667}
  {{fill_*}                                north 0.667 1.00}
  {{rpt_*}                                 east  0.00 1.00}
  {{apb_* vt_* scan_* test_mode clk rst_n pclk presetn} south 0.00 1.00}
}
set pin_min_distance 2
set pin_corner_avoidance 2.16

# Power grid
set rail_width 0.018
# Straps: width, spacing, pitch and offset in um
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.352 5.4 2.0}
set strap_m8 {1.6 1.0 10.8 4.0}
set strap_m9 {1.6 1.0 10.8 4.0}
set macro_strap_m5 {0.12 0.072 1.08 0.5}
set macro_grid_halo 0.54
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# The platform gives M8 and M9 no resistance, which stops grid analysis (ohm per square)
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3
set tap_distance 25

# Scan
# Each flop master maps to its scan twin, and flops with Q only also get an inverter on QN
set scan_twins {
  DFFHQNx1_ASAP7_75t_R  {SDFHx1_ASAP7_75t_R ""}
  DFFHQNx2_ASAP7_75t_R  {SDFHx2_ASAP7_75t_R ""}
  DFFHQNx3_ASAP7_75t_R  {SDFHx3_ASAP7_75t_R ""}
  DFFHQx4_ASAP7_75t_R   {SDFHx4_ASAP7_75t_R INVx2_ASAP7_75t_R}
  DFFHQNx1_ASAP7_75t_L  {SDFHx1_ASAP7_75t_L ""}
  DFFHQNx2_ASAP7_75t_L  {SDFHx2_ASAP7_75t_L ""}
  DFFHQNx3_ASAP7_75t_L  {SDFHx3_ASAP7_75t_L ""}
  DFFHQx4_ASAP7_75t_L   {SDFHx4_ASAP7_75t_L INVx2_ASAP7_75t_L}
  DFFHQNx1_ASAP7_75t_SL {SDFHx1_ASAP7_75t_SL ""}
  DFFHQNx2_ASAP7_75t_SL {SDFHx2_ASAP7_75t_SL ""}
  DFFHQNx3_ASAP7_75t_SL {SDFHx3_ASAP7_75t_SL ""}
  DFFHQx4_ASAP7_75t_SL  {SDFHx4_ASAP7_75t_SL INVx2_ASAP7_75t_SL}
}
# Reset and crossing synchronizers stay out of the chains, by instance name
set sync_patterns {*_sync.* *_sync/* u_core_reset.* u_apb_reset.*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set core_clock_port clk
set apb_clock_port pclk
set core_chain_count 15

# Global placement
set place_density 0.62
set place_seed 1

# Spare cells
# One cluster holds this mix, all of the R flavour and none on the late update's ban list. The
# grid pitch keeps every point of the core within 25 um of a grid cluster (7 by 5 over the core),
# and the density clusters go where each unit's placed cells meet the most logic. Fill clusters
# are added until the distances below hold with 2 to 3 um to spare for legalisation.
set spare_mix {
  INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2
  AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 XNOR2x1_ASAP7_75t_R:1
  AOI22x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1
  AO22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
}
set spare_cluster_width 2.2
set spare_grid {7 5}
set spare_units {
  u_match:3 u_arbiter:2 u_window_bid:2 u_window_ask:2 u_report:2 u_apb_regs:2:pclk
  u_taker_ingress:2 u_quote_ingress:1 u_timer:2 u_pending:1 u_context:1
}
set spare_near_aim 23
set spare_second_aim 37

# Repair
# Setup slack kept in hand at placement, in ps, for the tree and the late kit's wires
set setup_margin 30

# Clock tree
# Clock nets are routed on M4 to M7 and estimated as M5 wire (19 mohm/um). The platform's default
# clock wire of 51 mohm/um overstates the tree's delay.
set clock_wire_layer M5
set clock_routing_layers {M4 M7}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Each macro's clock buffer is fed one tree level above the flops' buffers, which clocks the
# macros up to 40 ps early. Their inputs need 50 ps of hold and have over 100 ps of setup slack,
# and the early clock spares about 670 hold buffers against clocking them with the flops.
set macro_clock_advance 1
# The gate in front of each macro clock pin drives 25 fF and its wire. At the size that synthesis
# gives it (x1) it took 150 ps and left a 230 ps slew at the pin, so it is sized like the tree's
# leaf buffers.
set macro_clock_gate ICGx5_ASAP7_75t_L
# The fakeram inputs need 50 ps of hold at every corner, which the Liberty states. The margin
# here is on top, for the routed wires.
set hold_margin 10

# Global routing
# Capacity kept back per layer. M2 keeps the most, because the rails and the pin access of the
# cells take much of it. With these the first routed run had no overflow and routed clean.
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# Setup may miss by this share of the period at global routing. Extraction after detailed
# routing has given back 11 to 15 ps against the global-route estimate here.
set route_setup_reach 0.03

# Detailed routing
set route_seed 1

# Finish
# Plain fill only, because decap cells placed after routing can break spacing to wires. Each
# threshold voltage has its own filler, and a gap takes the one that matches its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Reports
# Sign-off holds the registers on port paths to 30 ps of their clock's mean arrival
set port_skew_bound 30
set port_groups {taker_ quote_ lpr_ fill_ rpt_ vt_ apb_ scan_in scan_out}

# Release 1.5 metal-only fix
# The fix's masks are M1 to M5 and V1 to V4. Routing starts at M2, as in the flow, and M1 only
# reaches the pins.
set eco2_routing_layers {M2 M5}
set eco2_spare_or OR2x2_ASAP7_75t_R
set eco2_spare_or_set AO22x1_ASAP7_75t_R
set eco2_spare_inverter INVx2_ASAP7_75t_R
set eco2_spare_and AND2x2_ASAP7_75t_R
# Joins tried on estimated wiring, those with the most slack before the fix first
set eco2_join_trials 6
