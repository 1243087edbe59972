# Synthesis of llme_slice with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs and settings come from the environment, as the Makefile sets it (SYNTH_ENV).

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, standard cells first because the first one sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Sources
read_rtl -top $top -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) {*}$::env(RTL_FILES)

# Every register of the RTL keeps its name and polarity, so that the register-by-register checks
# against the RTL pair them. Constant and duplicate registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The RTL places its clock gates through llme_clock_gate. Keep each one, also where the enable is
# constant, because the layout's clock tree and the scan plan count on them.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The reset synchronizers' test-mode bypass is built from kit cells in the RTL (an inverter and an
# AO22). Keep them as they are, although the functional constraints hold test_mode at 0, so that
# synthesis cannot fold them into a cell with a term from the raw reset.
# Each of the three synchronizers has one of each.
set bypass_selects [get_cells -hierarchical -filter "ref_name =~ AO22x1*"]
set bypass_inverters [get_cells -hierarchical -filter "ref_name =~ INVx1*"]
if {[llength $bypass_selects] != 3 || [llength $bypass_inverters] != 3} {
  error "reset bypass: [llength $bypass_selects] AO22 and [llength $bypass_inverters] inverters found before synthesis, 3 of each expected"
}
set_dont_touch [concat $bypass_selects $bypass_inverters]

# Effort high. At the default effort one path out of reach relaxes the whole clock (FLOW-042),
# and the netlist then shifts with small changes of the RTL: the reset bypass's six kit cells
# cost 2,606 cells and 136 um2 that way (85,345 against 82,739). At effort high the same RTL
# gives 83,093 cells in about three times the run time.
synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat $::env(SYNTH_NETLIST)
