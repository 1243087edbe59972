# Constraints of one mode as they apply to the routed block, for the hand-off

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Every corner is loaded, so that the register that the port budgets refer to is the one
# nearest the mean clock arrival at all three.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set written $::env(HANDOFF_SDC).written
write_sdc $written

# Origin of the file, after the tool's own first line
set channel [open $written]
set text [read $channel]
close $channel
set first_line_end [string first \n $text]
set origin "# $design_top, mode $::env(HANDOFF_MODE): $::env(HANDOFF_MODE_SDC) as read on $::env(HANDOFF_DB)\n"
append origin "# at SS, TT and FF, written by flow/handoff_sdc.tcl. The reasons for the exceptions are in that SDC.\n"
set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel [string range $text 0 $first_line_end]$origin[string range $text $first_line_end+1 end]
close $channel
file delete $written
