# Ports of a netlist, read from its module header

# Each declaration as {direction name msb lsb}, with msb and lsb empty for a single bit
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[llength $ports] > 0 && [string trim $line] ne ""} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "no port declarations in the header of $netlist"
  }
  return $ports
}

# Every bit as name or name[index], with its direction
proc netlist_port_bits {netlist} {
  set bits [dict create]
  foreach port [netlist_ports $netlist] {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
      dict set bits "$name\[$index\]" $direction
    }
  }
  return $bits
}

# Clocks of a check SDC: {clock period}, {source port clock} and {port clock} of the port delays
proc check_sdc_clocks {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set periods [dict create]
  set sources [dict create]
  set port_clocks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> clock period ports]} {
      dict set periods $clock $period
      foreach port $ports {
        dict set sources $port $clock
      }
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> kind clock ports]} {
      foreach port $ports {
        dict set port_clocks $port $clock
      }
    }
  }
  list $periods $sources $port_clocks
}

# Late and early figure of a port with zero port delays and no uncertainty: setup and hold
# requirement at an input, longest and shortest clock-to-output at an output, in ps. A figure
# with no path is "none".
proc port_figures {port_name direction period} {
  set port [get_ports $port_name]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  foreach name {late early} {
    set slack [set $name]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set $name none
    } elseif {$name eq "late"} {
      set late [format %.2f [expr {$period - $slack}]]
    } elseif {$direction eq "input"} {
      set early [format %.2f [expr {-$slack}]]
    } else {
      set early [format %.2f $slack]
    }
  }
  list $late $early
}
