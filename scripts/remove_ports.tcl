#!/usr/bin/env tclsh
# Copy a flat structural netlist with some output ports of its top turned into plain wires.
# Usage: remove_ports.tcl IN.v OUT.v TOP PORT...

if {[llength $argv] < 4} {
  puts stderr "usage: remove_ports.tcl IN.v OUT.v TOP PORT..."
  exit 2
}
lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Header of the top module
set header_pattern "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header names]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set body_start [expr {[lindex $header 1] + 1}]
set body_end [string first "endmodule" $text $body_start]
set list [string range $text {*}$names]
set kept {}
foreach name [split $list ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set head [string range $text [lindex $header 0] [expr {[lindex $names 0] - 1}]]
set new_header "$head[join $kept {, }]);"

# Declarations of the removed ports become wires
set body [string range $text $body_start [expr {$body_end - 1}]]
foreach port $ports {
  set declaration "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)\\\\?$port\\s*;"
  if {![regsub $declaration $body "\\1\\2wire\\3$port;" body]} {
    puts stderr "remove_ports: no output $port in module $top"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {[lindex $header 0] - 1}]]
puts -nonewline $channel $new_header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
