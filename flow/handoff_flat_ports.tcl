# Port timing of the flat routed block at one corner, the reference for its timing view

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set_thread_count $::env(THREADS)

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Check constraints
# The view's constraints as read, with every port delay at 0 against its clock at the port and
# no clock uncertainty, which the view leaves out. The resets' max delays ignore clock latency,
# which the view's arcs include, so they are replaced by a zero input delay on the clock each
# reset belongs to.
set reset_clocks {rst_n clk presetn pclk}
set channel [open $::env(HANDOFF_SDC_AS_READ)]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text { } text
set check_lines {}
foreach line [split $text \n] {
  if {[string match set_clock_uncertainty* $line]} continue
  if {[string match set_max_delay* $line] && [string match {*get_ports*} $line]} continue
  if {[regexp {^set_(input|output)_delay } $line]} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    regsub {^(set_(input|output)_delay) \S+ } $line {\1 0 } line
  }
  lappend check_lines $line
}
foreach {port clock} $reset_clocks {
  lappend check_lines "set_input_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
set channel [open $::env(HANDOFF_CHECK_SDC) w]
puts $channel [join $check_lines \n]
close $channel
read_sdc $::env(HANDOFF_CHECK_SDC)

# Figures of every port
lassign [check_sdc_clocks $::env(HANDOFF_CHECK_SDC)] periods sources port_clocks
set channel [open $::env(HANDOFF_FLAT_TABLE) w]
puts $channel "# Flat timing of $::env(HANDOFF_DB) with $::env(HANDOFF_SPEF), zero port delays (ps)"
puts $channel "# port direction clock late early"
dict for {name direction} [netlist_port_bits $::env(HANDOFF_NETLIST)] {
  if {[dict exists $sources $name]} {
    puts $channel "$name $direction [dict get $sources $name] clock clock"
  } elseif {[dict exists $port_clocks $name]} {
    set clock [dict get $port_clocks $name]
    puts $channel "$name $direction $clock [port_figures $name $direction [dict get $periods $clock]]"
  } else {
    puts $channel "$name $direction none [port_figures $name $direction 0]"
  }
}
close $channel
