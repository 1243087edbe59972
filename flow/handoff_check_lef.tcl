# LEF abstract read back: pins against the netlist's ports, size against the die, supply pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "FAIL: $::env(HANDOFF_LEF) has no macro $design_top"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Signal pins
set ports [netlist_port_bits $::env(HANDOFF_NETLIST)]
set lef_directions {input INPUT output OUTPUT inout INOUT}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {![dict exists $ports $name]} {
    fail "LEF pin $name is no port of the netlist"
  } elseif {[$mterm getIoType] ne [dict get $lef_directions [dict get $ports $name]]} {
    fail "pin $name is [$mterm getIoType] in the LEF and [dict get $ports $name] in the netlist"
  }
  if {[llength [$mterm getMPins]] == 0} {
    fail "pin $name has no shape"
  }
}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "netlist port $name has no pin in the LEF"
  }
}

# Size against the die of the final DEF
set channel [open $::env(HANDOFF_DEF)]
set def_units ""
set die ""
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $channel
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {$die eq ""} {
  fail "no DIEAREA in $::env(HANDOFF_DEF)"
} elseif {abs([lindex $size 0] - [lindex $die 0]) > 0.5 / $dbu || abs([lindex $size 1] - [lindex $die 1]) > 0.5 / $dbu} {
  fail "LEF size [join $size { by }] um differs from the die, [join $die { by }] um"
}

# Supply pins, on the top power layer
set supply_layer M9
set supplies {VDD POWER VSS GROUND}
set supply_report {}
dict for {name use} $supplies {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "supply pin $name is missing"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "supply pin $name has USE [$mterm getSigType], not $use"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    fail "supply pin $name has no shape on $supply_layer"
  }
  lappend supply_report "$name $shapes shapes"
}

if {[llength $failures] > 0} {
  puts "LEF check of $::env(HANDOFF_LEF): [llength $failures] failures"
  exit 1
}
puts "PASS: $signal_pins signal pins equal the [dict size $ports] netlist ports, size [join $size { by }] um\
  equals the die, supply pins on $supply_layer ([join $supply_report {, }])"
