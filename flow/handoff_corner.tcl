# Parasitics and timing view of the routed block at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Only this corner's Liberty is loaded. With several corners in one session, every view would get
# the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Parasitics
source $::env(HANDOFF_SET_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# Timing view
# The SDC has no set_driving_cell. The timing model would count the clock port's driver into
# every arc, and the chip's own driver would then be counted twice.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $design_top $::env(HANDOFF_TIMING_MODEL)

# Constraints as read, for the check of the view
write_sdc $::env(HANDOFF_SDC_AS_READ)
