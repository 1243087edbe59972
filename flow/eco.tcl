# Late kit update, taken by ECO on the routed base layout

source [file join [file dirname [info script]] settings.tcl]

set base_dir $::env(BASE_LAYOUT_DIR)
set layout_dir $::env(ECO_LAYOUT_DIR)
set late_kit $::env(LATE_KIT_DIR)
set banned_cells $::env(LATE_BANNED_CELLS)
set banned_lib_dir $::env(BANNED_LIB_DIR)
file mkdir $layout_dir/reports $banned_lib_dir
file delete {*}[glob -nocomplain $layout_dir/eco_*.spef $banned_lib_dir/*.lib]
set_thread_count $::env(THREADS)

proc banned {master_name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Banned cells as the installed kit models them
# The late Liberty has none of them, so the base layout could not be timed as it stands. Their cell
# groups are copied from the installed kit's file of the same name into a run-time library of
# their own, at every corner of the late kit. These time the base layout here and give each banned
# cell's pins and functions, and sign-off reads them to take in the base netlist it compares with.
proc banned_liberty {source target} {
  set channel [open $source rb]
  set text [read $channel]
  close $channel
  if {[file extension $source] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  set headers [regexp -all -inline -indices -line {^[ \t]*cell[ \t]*\([ \t]*"?[^)" \t]+"?[ \t]*\)} $text]
  if {[llength $headers] == 0} {
    error "eco: no cell in $source"
  }
  set library_end [string last "\}" $text]
  set groups {}
  foreach header $headers next [lrange $headers 1 end] {
    regexp {\(\s*"?([^)"\s]+)} [string range $text {*}$header] -> name
    if {![banned $name]} continue
    set end [expr {$next eq "" ? $library_end - 1 : [lindex $next 0] - 1}]
    set group [string range $text [lindex $header 0] $end]
    if {[regexp -all "\{" $group] != [regexp -all "\}" $group]} {
      error "eco: the group of $name in $source does not close before the next cell"
    }
    append groups $group
  }
  if {$groups eq ""} {
    return 0
  }
  set head [string range $text 0 [expr {[lindex $headers 0 0] - 1}]]
  if {![regsub {library\s*\(\s*"?([^)"\s]+)"?\s*\)} $head {library (\1_banned)} head]} {
    error "eco: no library header in $source"
  }
  set channel [open $target w]
  puts $channel "/* Banned cells of $source, copied by flow/eco.tcl to time the base layout */"
  puts $channel "$head$groups\n\}"
  close $channel
  return 1
}

set banned_libs [dict create]
foreach lib [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_nldm_*.lib] {
  set source $kit_dir/lib/NLDM/[file tail $lib]
  if {![file exists $source]} {
    set source $source.gz
  }
  set copy $banned_lib_dir/[file tail $lib]
  if {[banned_liberty $source $copy]} {
    dict lappend banned_libs [lindex [split [file tail $lib] _] 3] $copy
  }
}

# Late kit at both corners, banned cells beside it, macros as in the installed kit
set stage_corners {SS FF}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set libs [glob -nocomplain $late_kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
  if {[llength $libs] != 15} {
    error "eco: [llength $libs] late Liberty files for $corner in $late_kit/lib, 15 expected"
  }
  if {[dict exists $banned_libs $corner]} {
    lappend libs {*}[dict get $banned_libs $corner]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
  }
}
read_db $base_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $late_kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_dont_use $banned_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

set block [ord::get_db_block]
set report $layout_dir/reports/eco.rpt
set channel [open $report w]
puts $channel "Late kit ECO on $base_dir/final.odb"
close $channel

proc note {text} {
  puts "eco: $text"
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# Extraction with the late rules, for the timer at both corners
proc extract_late {name} {
  global late_kit layout_dir stage_corners
  extract_parasitics -ext_model_file $late_kit/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

proc report_late {title} {
  global report stage_corners
  note "\n$title"
  foreach command [list {report_worst_slack -max -digits 1} {report_tns -digits 1} \
                     {report_worst_slack -min -digits 1}] {
    tee -append -file $report $command
  }
  foreach corner $stage_corners {
    tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format end -digits 1"
  }
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Clock pins behind the given clock cells, through buffers, inverters and gates of the tree
proc clock_sinks {insts} {
  set sinks {}
  set front {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        set outputs {}
        if {![get_property $pin is_register_clock]} {
          foreach output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [get_property [get_pins [$load getName]/[[$output getMTerm] getName]] clocks]]} {
              lappend outputs [$output getNet]
            }
          }
        }
        if {[llength $outputs] == 0} {
          lappend sinks $pin
        }
        lappend next {*}$outputs
      }
    }
    set front [lsort -unique $next]
  }
  return [lsort -unique $sinks]
}

proc report_sink_latency {title sinks} {
  if {[llength $sinks] == 0} {
    return
  }
  set latencies {}
  foreach pin $sinks {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set latencies [lsort -real $latencies]
  note [format "%s: %d sinks, latency %.1f to %.1f ps" $title [llength $sinks] \
          [lindex $latencies 0] [lindex $latencies end]]
}

# Spare cells
# Every spare must leave the ECO as the base layout placed and tied it, so that a later metal-only
# fix finds it there. FIRM keeps placement off it, and dont_touch keeps sizing, buffering and
# removal off it and off its cluster's tie nets.
proc spare_state {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_[0-9]+_tie_(hi|lo)$} [$net getName]]} {
      lappend ties [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $ties]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "eco: spare [$inst getName] is [$inst getPlacementStatus] in the base layout, not FIRM"
  }
  if {[banned [[$inst getMaster] getName]]} {
    error "eco: spare [$inst getName] is of the banned [[$inst getMaster] getName]"
  }
  dict set spares [$inst getName] [spare_state $inst]
}
set spare_tie_nets [get_nets -quiet {spare_*_tie_hi spare_*_tie_lo}]
if {[dict size $spares] > 0} {
  set_dont_touch [get_cells [dict keys $spares]]
}
if {[llength $spare_tie_nets] > 0} {
  set_dont_touch $spare_tie_nets
}
note "\nSpare cells: [dict size $spares] and [llength $spare_tie_nets] tie nets, all dont_touch"

# The reset synchronizers' bypass cells stay as the RTL builds them
set bypass_cells [get_cells -quiet *.u_bypass_*]
if {[llength $bypass_cells] != 6} {
  error "eco: [llength $bypass_cells] reset bypass cells in the base layout, 6 expected"
}
set_dont_touch $bypass_cells

# Banned instances and those in the clock network
set banned_insts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[banned $master_name]} {
    lappend banned_insts $inst $master_name
  }
}
set clock_insts 0
set clock_banned {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [llength [get_property $pin clocks]]} {
      incr clock_insts
      if {[banned [[$inst getMaster] getName]]} {
        lappend clock_banned $inst
      }
      break
    }
  }
}

# Timing of the base layout
extract_late eco_start
report_late "Base layout under the late kit's wires, banned cells as the installed kit models them"
note "\nClock network: [llength $clock_banned] banned of $clock_insts instances that drive a clock"
tee -append -file $report {report_clock_skew -digits 1}
set clock_banned_sinks [clock_sinks $clock_banned]
report_sink_latency "Sinks behind banned clock cells, before" $clock_banned_sinks
set clock_banned_names {}
foreach inst $clock_banned {
  lappend clock_banned_names [$inst getName]
}

# Cells of the base layout, to tell the changed ones later
proc layout_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

set base_snapshot [layout_snapshot]

# Liberty functions as truth tables
# A function becomes a Tcl expression over the array v, one element per pin, and the table lists
# its value for every input combination, input i being bit i of the row number.
proc function_expression {function} {
  set expression ""
  set previous ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|\S} $function] {
    if {[regexp {^[A-Za-z_01]} $token] || $token in {( !}} {
      if {$previous eq "operand"} {
        append expression " & "
      }
    }
    switch -- $token {
      * - & { append expression " & "; set previous operator }
      + - | { append expression " | "; set previous operator }
      ^ { append expression " ^ "; set previous operator }
      ! - ( { append expression $token; set previous operator }
      ) - 0 - 1 { append expression $token; set previous operand }
      default {
        if {![regexp {^[A-Za-z_]} $token]} {
          error "eco: cannot read '$token' in the function '$function'"
        }
        append expression "\$v($token)"
        set previous operand
      }
    }
  }
  return $expression
}

proc truth_table {function inputs} {
  set expression [function_expression $function]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    foreach input $inputs bit [lrange {0 1 2 3 4 5 6 7 8 9 10 11} 0 [llength $inputs]-1] {
      set v($input) [expr {($row >> $bit) & 1}]
    }
    lappend table [expr {!!([expr $expression])}]
  }
  return $table
}

# Inputs, outputs, output functions, input capacitance and area of a Liberty cell, read once
proc cell_view {cell_name} {
  global cell_views
  if {[info exists cell_views($cell_name)]} {
    return $cell_views($cell_name)
  }
  set cell [lindex [get_lib_cells */$cell_name] 0]
  set inputs {}
  set outputs {}
  set functions {}
  set capacitance 0.0
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs [get_name $pin]
      set capacitance [expr {$capacitance + [get_property $pin capacitance]}]
    } elseif {$direction eq "output"} {
      lappend outputs [get_name $pin]
      lappend functions [$pin function]
    }
  }
  # A function of internal state (a flop's IQN) has no table and leaves the cell out
  set tables {}
  foreach function $functions {
    if {$function eq "" || [catch {truth_table $function $inputs} table]} {
      set table ""
    }
    lappend tables $table
  }
  set cell_views($cell_name) [dict create inputs $inputs outputs $outputs tables $tables \
    capacitance $capacitance area [get_property $cell area] dont_use [get_property $cell dont_use]]
  return $cell_views($cell_name)
}

proc vt_of {cell_name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell_name -> vt]} {
    error "eco: no threshold voltage in the name $cell_name"
  }
  return $vt
}

# Allowed cells of one threshold voltage with a combinational function
proc allowed_cells {vt} {
  global allowed_by_vt
  if {![info exists allowed_by_vt($vt)]} {
    set allowed_by_vt($vt) {}
    foreach cell [get_lib_cells */*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {[banned $name]} continue
      set view [cell_view $name]
      if {[dict get $view dont_use] || [llength [dict get $view outputs]] == 0 || "" in [dict get $view tables]} continue
      lappend allowed_by_vt($vt) $name
    }
  }
  return $allowed_by_vt($vt)
}

# Swap: an allowed cell with the same pins and the same function on each output. Of several, the
# one nearest in input capacitance is taken, so that the driver and the drive both stay near.
proc swap_twin {master_name} {
  set view [cell_view $master_name]
  set twin ""
  foreach name [allowed_cells [vt_of $master_name]] {
    set candidate [cell_view $name]
    if {[dict get $candidate inputs] ne [dict get $view inputs] \
          || [dict get $candidate outputs] ne [dict get $view outputs] \
          || [dict get $candidate tables] ne [dict get $view tables]} continue
    set distance [expr {abs([dict get $candidate capacitance] - [dict get $view capacitance])}]
    if {$twin eq "" || $distance < $twin_distance - 1e-6 \
          || ($distance < $twin_distance + 1e-6 && [dict get $candidate area] < [dict get [cell_view $twin] area])} {
      set twin $name
      set twin_distance $distance
    }
  }
  return $twin
}

# Gates that rebuilt cells are made of, as functions of their inputs in Liberty's pin order
set gate_functions {
  NAND2  {2 {!(a0*a1)}}
  AND2   {2 {a0*a1}}
  OR2    {2 {a0+a1}}
  XOR2   {2 {(a0*!a1)+(!a0*a1)}}
  XNOR2  {2 {(a0*a1)+(!a0*!a1)}}
  NAND3  {3 {!(a0*a1*a2)}}
  AND3   {3 {a0*a1*a2}}
  NOR3   {3 {!(a0+a1+a2)}}
  OR3    {3 {a0+a1+a2}}
  AO22   {4 {(a0*a1)+(a2*a3)}}
  AOI22  {4 {!((a0*a1)+(a2*a3))}}
  AO222  {6 {(a0*a1)+(a2*a3)+(a4*a5)}}
  AOI222 {6 {!((a0*a1)+(a2*a3)+(a4*a5))}}
}

# The smallest allowed cell of a gate function at one threshold voltage
proc gate_cell {gate vt} {
  global gate_cells gate_functions
  if {[info exists gate_cells($gate,$vt)]} {
    return $gate_cells($gate,$vt)
  }
  lassign [dict get $gate_functions $gate] width function
  set inputs {}
  for {set i 0} {$i < $width} {incr i} {
    lappend inputs a$i
  }
  set wanted [truth_table $function $inputs]
  set chosen ""
  foreach name [allowed_cells $vt] {
    set view [cell_view $name]
    if {[llength [dict get $view inputs]] != $width || [llength [dict get $view outputs]] != 1} continue
    if {[lindex [dict get $view tables] 0] ne $wanted} continue
    if {$chosen eq "" || [dict get $view area] < [dict get [cell_view $chosen] area]} {
      set chosen $name
    }
  }
  if {$chosen eq ""} {
    error "eco: the late kit has no allowed $gate cell at threshold voltage $vt"
  }
  set gate_cells($gate,$vt) $chosen
  return $chosen
}

# Networks that a banned output may be rebuilt from. Each gate reads inputs of the banned cell
# (x0 is its first input in Liberty's order) or outputs of earlier gates (g0 the first), and the
# last gate drives the output. The one whose table equals the output's Liberty function is taken,
# so the polarity of each output (the inverted carry and sum of the adders) comes from Liberty.
# A majority takes its third input, the carry of an adder chain, into the last gate alone, because
# AOI222 comes in one weak size only and a chain of them missed setup by 50 ps.
set networks {
  nand2     {{NAND2 {x0 x1}}}
  and2      {{AND2 {x0 x1}}}
  xor2      {{XOR2 {x0 x1}}}
  xnor2     {{XNOR2 {x0 x1}}}
  majority  {{OR2 {x0 x1}} {AO22 {x0 x1 x2 g0}}}
  minority  {{OR2 {x0 x1}} {AOI22 {x0 x1 x2 g0}}}
  majority6 {{AO222 {x0 x1 x0 x2 x1 x2}}}
  minority6 {{AOI222 {x0 x1 x0 x2 x1 x2}}}
  xor3      {{XOR2 {x0 x1}} {XOR2 {g0 x2}}}
  xnor3     {{XOR2 {x0 x1}} {XNOR2 {g0 x2}}}
  ao333     {{NAND3 {x0 x1 x2}} {NAND3 {x3 x4 x5}} {NAND3 {x6 x7 x8}} {NAND3 {g0 g1 g2}}}
  aoi333    {{NAND3 {x0 x1 x2}} {NAND3 {x3 x4 x5}} {NAND3 {x6 x7 x8}} {AND3 {g0 g1 g2}}}
  oa333     {{NOR3 {x0 x1 x2}} {NOR3 {x3 x4 x5}} {NOR3 {x6 x7 x8}} {NOR3 {g0 g1 g2}}}
  oai333    {{NOR3 {x0 x1 x2}} {NOR3 {x3 x4 x5}} {NOR3 {x6 x7 x8}} {OR3 {g0 g1 g2}}}
}

# A network bound to one cell: slot x<s> becomes the cell's input i<k>, where k is the slot's
# place in the order
proc bind_network {network order} {
  set bound {}
  foreach gate $network {
    lassign $gate function sources
    set inputs {}
    foreach source $sources {
      if {[regexp {^x([0-9])$} $source -> slot]} {
        if {$slot >= [llength $order]} {
          return ""
        }
        set source i[lindex $order $slot]
      }
      lappend inputs $source
    }
    lappend bound [list $function $inputs]
  }
  return $bound
}

# Table of a bound network over the cell's inputs, from the chosen cells' own functions
proc network_table {network input_count vt} {
  set table {}
  for {set row 0} {$row < (1 << $input_count)} {incr row} {
    set values {}
    for {set i 0} {$i < $input_count} {incr i} {
      dict set values i$i [expr {($row >> $i) & 1}]
    }
    set index 0
    foreach gate $network {
      lassign $gate function sources
      if {[catch {gate_cell $function $vt} cell_name]} {
        return ""
      }
      set view [cell_view $cell_name]
      if {[llength [dict get $view inputs]] != [llength $sources]} {
        return ""
      }
      set gate_row 0
      set bit 0
      foreach source $sources {
        if {![dict exists $values $source]} {
          return ""
        }
        set gate_row [expr {$gate_row | ([dict get $values $source] << $bit)}]
        incr bit
      }
      dict set values g$index [lindex [dict get $view tables] 0 $gate_row]
      incr index
    }
    lappend table [dict get $values g[expr {$index - 1}]]
  }
  return $table
}

# Gates between each input of the cell and the output of a bound network
proc input_depths {network input_count} {
  set depth [dict create]
  set index [llength $network]
  foreach gate [lreverse $network] {
    incr index -1
    set below [expr {$index == [llength $network] - 1 ? 1 : [dict get $depth g$index] + 1}]
    foreach source [lindex $gate 1] {
      if {![dict exists $depth $source] || [dict get $depth $source] < $below} {
        dict set depth $source $below
      }
    }
  }
  set depths {}
  for {set i 0} {$i < $input_count} {incr i} {
    lappend depths [expr {[dict exists $depth i$i] ? [dict get $depth i$i] : 0}]
  }
  return $depths
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set orders {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend orders [concat [list $item] $rest]
    }
  }
  return $orders
}

proc shallower {depths other} {
  foreach depth $depths other_depth $other {
    if {$depth != $other_depth} {
      return [expr {$depth < $other_depth}]
    }
  }
  return 0
}

# Network for each output of one banned instance
# The first network in the list that gives the output's function is taken. Where its inputs may be
# exchanged (cells of up to four inputs), the order is chosen that puts the inputs arriving last
# in the base layout's timing closest to the output, such as the carry of an adder chain.
proc rebuild_plan {inst master_name} {
  global networks
  set view [cell_view $master_name]
  set vt [vt_of $master_name]
  set inputs [dict get $view inputs]
  set input_count [llength $inputs]
  set identity {}
  for {set i 0} {$i < $input_count} {incr i} {
    lappend identity $i
  }
  set orders [expr {$input_count <= 4 ? [permutations $identity] : [list $identity]}]
  set arrivals {}
  foreach input $inputs {
    set arrival [get_property [get_pins [$inst getName]/$input] arrival_max]
    lappend arrivals [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
  }
  set latest [lsort -real -decreasing -indices $arrivals]

  set plan {}
  foreach output [dict get $view outputs] table [dict get $view tables] {
    set found ""
    dict for {kind network} $networks {
      foreach order $orders {
        set bound [bind_network $network $order]
        if {$bound eq "" || [network_table $bound $input_count $vt] ne $table} continue
        set depths [input_depths $bound $input_count]
        set key {}
        foreach i $latest {
          lappend key [lindex $depths $i]
        }
        if {$found eq "" || [shallower $key $found_key]} {
          set found $bound
          set found_key $key
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "eco: no network of allowed cells gives output $output of $master_name"
    }
    dict set plan $output $found
  }
  return $plan
}

# Replacement plan for each banned master, and for each rebuilt instance
set plans [dict create]
set instance_plans [dict create]
foreach {inst master_name} $banned_insts {
  if {![dict exists $plans $master_name]} {
    if {[llength [get_lib_cells -quiet */$master_name]] == 0} {
      error "eco: $master_name has no Liberty in the installed kit"
    }
    set twin [swap_twin $master_name]
    dict set plans $master_name [expr {$twin ne "" ? [list swap $twin] : [list rebuilt]}]
  }
  if {[lindex [dict get $plans $master_name] 0] eq "rebuilt"} {
    dict set instance_plans [$inst getName] [rebuild_plan $inst $master_name]
  }
}

# Fill comes out, and the router follows every change from here on
remove_fillers
global_route -start_incremental

# Swaps
set swapped [dict create]
set rebuilt [dict create]
set added_for [dict create]
foreach {inst master_name} $banned_insts {
  lassign [dict get $plans $master_name] kind twin
  if {$kind ne "swap"} continue
  if {![replace_cell [$inst getName] $twin]} {
    error "eco: [$inst getName] could not take $twin in place of $master_name"
  }
  dict incr swapped $master_name
}

# Rebuilds
# The gates are made with odb at the banned cell's origin and joined by new nets, then the banned
# cell is removed. Gate names extend the banned cell's name, so that the change check can tell them.
proc rebuild {inst plan} {
  global block
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set vt [vt_of $master_name]
  set view [cell_view $master_name]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst

  set count 0
  set cells {}
  dict for {output network} $plan {
    set output_net [dict get $nets $output]
    if {$output_net eq "NULL"} continue
    set gate_nets {}
    foreach gate $network index [lrange {0 1 2 3 4 5 6 7} 0 [llength $network]-1] {
      lassign $gate function sources
      set cell_name [gate_cell $function $vt]
      set gate_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] ${name}_eco$count]
      if {$gate_inst eq "NULL"} {
        error "eco: could not make ${name}_eco$count of $cell_name"
      }
      incr count
      $gate_inst setLocation $x $y
      $gate_inst setOrient $orient
      $gate_inst setPlacementStatus PLACED
      set pins [dict get [cell_view $cell_name] inputs]
      foreach source $sources pin $pins {
        if {[string index $source 0] eq "i"} {
          set net [dict get $nets [lindex [dict get $view inputs] [string range $source 1 end]]]
        } else {
          set net [lindex $gate_nets [string range $source 1 end]]
        }
        if {$net eq "NULL"} {
          error "eco: input $source of $name is not connected"
        }
        [$gate_inst findITerm $pin] connect $net
      }
      set gate_output [lindex [dict get [cell_view $cell_name] outputs] 0]
      if {$index == [llength $network] - 1} {
        [$gate_inst findITerm $gate_output] connect $output_net
      } else {
        set net [odb::dbNet_create $block ${name}_eco_net$count]
        [$gate_inst findITerm $gate_output] connect $net
        lappend gate_nets $net
      }
      lappend cells $cell_name
    }
  }
  return $cells
}

foreach {inst master_name} $banned_insts {
  if {[lindex [dict get $plans $master_name] 0] ne "rebuilt"} continue
  set cells [rebuild $inst [dict get $instance_plans [$inst getName]]]
  dict incr rebuilt $master_name
  dict set added_for $master_name [concat [expr {[dict exists $added_for $master_name] ? [dict get $added_for $master_name] : {}}] $cells]
}
global_connect

# Replacement report
note "\nBanned instances replaced"
note [format "%-26s %-8s %7s  %s" master kind count "replaced by (cells added)"]
foreach master_name [lsort [dict keys $plans]] {
  lassign [dict get $plans $master_name] kind plan
  if {$kind eq "swap"} {
    note [format "%-26s %-8s %7d  %s" $master_name swap [dict get $swapped $master_name] $plan]
  } else {
    set cells [dict get $added_for $master_name]
    set kinds {}
    foreach cell [lsort -unique $cells] {
      lappend kinds "[llength [lsearch -all -exact $cells $cell]] $cell"
    }
    note [format "%-26s %-8s %7d  %s" $master_name rebuilt [dict get $rebuilt $master_name] [join $kinds ", "]]
  }
}
set swap_count 0
dict for {master_name count} $swapped {
  incr swap_count $count
}
set rebuilt_count 0
set rebuilt_cells 0
dict for {master_name count} $rebuilt {
  incr rebuilt_count $count
  incr rebuilt_cells [llength [dict get $added_for $master_name]]
}
note "banned instances: [expr {[llength $banned_insts] / 2}], $swap_count swapped, $rebuilt_count rebuilt from $rebuilt_cells cells"

set left 0
foreach inst [$block getInsts] {
  if {[banned [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left != 0} {
  error "eco: $left banned instances left after the replacement"
}

# Timing after the replacement, before repair
# Rebuilt cells have no wires yet, so their nets count only the pins here.
report_late "After the replacement, before repair (rebuilt cells without wires)"

# Repair rounds
# A round repairs by sizing and buffering, legalizes the cells that it touched with every other
# cell LOCKED, routes again the nets whose pins changed or moved, and extracts. Pins are not
# swapped, gates not cloned and buffers not removed, so that every change is a resized or a new
# cell. The first round runs on wires without the rebuilt cells' nets, so a second one follows
# where setup or hold still fails, with every net extracted. Hold is repaired with the base flow's
# margin: with none, the first ECO of the mended RTL met hold here but left the taker_data
# registers at +0.5 ps at sign-off (-2.9 ps in the flow's fast-corner report). Setup keeps 5 ps in
# hand, because routing a round's changes again took back up to 0.8 ps of what its repair gained.
set eco_setup_margin 5
proc repair_round {round start} {
  global block layout_dir routing_layers route_seed hold_margin eco_setup_margin
  if {$round > 1} {
    global_route -start_incremental
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      dict set touched $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $touched $name] && [lindex [dict get $start $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/reports/eco_congestion_$round.rpt

  set violations_file $layout_dir/reports/eco_route_violations.rpt
  detailed_route -output_drc $violations_file -or_seed $route_seed \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
  set channel [open $violations_file]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$violations != 0} {
    write_db $layout_dir/eco_failed.odb
    error "eco: $violations routing violations in round $round, listed in $violations_file"
  }

  extract_late eco_round$round
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  note [format "round %d: %d cells new or resized, %d nets routed again, 0 router violations, setup %.1f ps, hold %.1f ps" \
          $round [dict size $touched] [dict size $rerouted] $setup $hold]
  return [expr {$setup >= 0 && $hold >= 0}]
}

note ""
set start $base_snapshot
for {set round 1} {$round <= 3} {incr round} {
  if {[repair_round $round $start]} break
  set start [layout_snapshot]
}

# Changes against the base layout
set touched 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_snapshot $name]} {
    incr touched
  } elseif {[lindex [dict get $base_snapshot $name] 0] ne [[$inst getMaster] getName]} {
    incr touched
  } elseif {[lindex [dict get $base_snapshot $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set repaired [expr {$touched - $swap_count - $rebuilt_cells}]
note "\n$touched cells new or resized: $swap_count swapped, $rebuilt_cells in rebuilt cells, $repaired by repair; $moved moved"

# Fill and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# Spares against the base layout
set spares_changed {}
dict for {name state} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [spare_state $inst] ne $state} {
    lappend spares_changed $name
  }
}
note "[llength $spares_changed] of [dict size $spares] spare cells changed"
if {[llength $spares_changed] > 0} {
  write_db $layout_dir/eco_failed.odb
  error "eco: spares changed by the ECO: [lrange $spares_changed 0 9]"
}

# Timing after the ECO
extract_late eco_final
report_late "After the ECO"
note "\nClock network after the ECO"
tee -append -file $report {report_clock_skew -digits 1}
set clock_banned_insts {}
foreach name $clock_banned_names {
  lappend clock_banned_insts [$block findInst $name]
}
report_sink_latency "Sinks behind the clock cells that were banned, after" [clock_sinks $clock_banned_insts]

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [lsort -unique $physical] $layout_dir/final.v
