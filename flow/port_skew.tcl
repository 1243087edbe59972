# Clock arrival at the port registers against the mean of all flops, at the one corner loaded

# Latency of a register clock pin, midway between its early and late arrival
proc clock_latency_of {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc is_flop {cell} {
  regexp {^(SDF|DFF)} [get_property $cell ref_name]
}

proc report_port_skew {groups bound} {
  # Mean over every flop of each clock; macros and clock gates are no flops
  set clock_of {}
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      dict set clock_of [get_full_name $pin] $name
      if {![is_flop [get_cells -of_objects $pin]]} continue
      lappend latencies [clock_latency_of $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set means $name $mean
    puts [format "clock %-5s %6d flops, latency mean %6.1f ps, from %6.1f to %6.1f ps" $name \
      [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }

  puts [format "%-8s %-6s %9s %9s %9s %9s %s" group clock registers mean_ps from_ps to_ps worst_off_mean_ps]
  set worst 0.0
  foreach group $groups {
    set inputs [get_ports -quiet -filter "direction == input" "${group}*"]
    set outputs [get_ports -quiet -filter "direction == output" "${group}*"]
    set pins {}
    if {[llength $inputs] > 0} {
      foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        if {[get_full_name $cell] eq "" || ![is_flop $cell]} continue
        lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
      }
    }
    if {[llength $outputs] > 0} {
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq "" || ![is_flop $cell]} continue
        lappend pins $pin
      }
    }
    set by_clock {}
    foreach pin $pins {
      set full_name [get_full_name $pin]
      if {![dict exists $clock_of $full_name]} continue
      dict set by_clock [dict get $clock_of $full_name] $full_name [clock_latency_of $pin]
    }
    dict for {clock latencies} $by_clock {
      set values [dict values $latencies]
      set mean [dict get $means $clock]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set off [expr {max($high - $mean, $mean - $low)}]
      set worst [expr {max($worst, $off)}]
      puts [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f%s" $group $clock [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high $off \
        [expr {$off > $bound ? "  over $bound ps" : ""}]]
    }
  }
  puts [format "port skew: worst register %.1f ps off its clock's mean (bound %s ps)" $worst $bound]

  # Macro clock pins against the same mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set mean [dict get $means [get_name [lindex [get_property $pin clocks] 0]]]
      puts [format "macro %-45s latency %6.1f ps, %+6.1f ps from the flops' mean" [get_full_name $pin] \
        [clock_latency_of $pin] [expr {[clock_latency_of $pin] - $mean}]]
    }
  }
}
