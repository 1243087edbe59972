# Detailed routing

set stage_input 9_global_route
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_guides $layout_dir/9_global_route.guide

set violations_file $layout_dir/reports/10_route_violations.rpt

# The violations of a report: for each, the nets and cells that it names, as the report prints them
proc route_violations {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach block [lrange [regexp -all -inline -line -indices {^violation type} $text] 0 end] {
    lappend found [lindex $block 0]
  }
  set violations {}
  foreach start $found {
    set end [string first "\nviolation type" $text [expr {$start + 1}]]
    set entry [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set nets {}
    set cells {}
    foreach source [regexp -all -inline {(?:net|inst):[^ \t\n]+} $entry] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      } else {
        lappend cells [string range $source 5 end]
      }
    }
    lappend violations [list $nets $cells]
  }
  return $violations
}

# A name as the report prints it, or with its escapes taken out
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

detailed_route -output_drc $violations_file -or_seed $route_seed \
  -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
set violations [route_violations $violations_file]
puts "detailed route: [llength $violations] violations"

# Repair of the last violations
# A knot that the route leaves is most often a pin right against a pin of the next cell in the row
# (an end-of-line keep-out on M2, say). A cell of a net named in a violation that stands within
# four sites of a cell named there gets a site of room on each side, and detailed placement moves
# it with every other cell held. Cells with a clock pin stay. The nets named, and every net of the
# moved cells, are taken up and routed again around the other wires. Two rounds at most.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

proc has_clock_pin {cell} {
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

for {set round 1} {$round <= 2 && [llength $violations] != 0} {incr round} {
  set taken [dict create]
  set movable {}
  foreach violation $violations {
    lassign $violation net_names cell_names
    set nets {}
    foreach name $net_names {
      set net [find_named net $name]
      if {$net ne "NULL"} {
        lappend nets $net
        dict set taken [$net getName] $net
      }
    }
    foreach name $cell_names {
      set cell [find_named inst $name]
      if {$cell eq "NULL"} continue
      lassign [$cell getLocation] x y
      set left [expr {$x - 4 * $site_width}]
      set right [expr {$x + [[$cell getMaster] getWidth] + 4 * $site_width}]
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          lassign [$other getLocation] other_x other_y
          if {$other ne $cell && $other_y == $y && $other_x < $right
              && $other_x + [[$other getMaster] getWidth] > $left
              && [$other getPlacementStatus] eq "PLACED" && ![has_clock_pin $other]
              && [lsearch -exact $movable $other] < 0} {
            lappend movable $other
          }
        }
      }
    }
  }

  set moved {}
  if {[llength $movable] != 0} {
    set before [dict create]
    foreach cell $movable {
      dict set before [$cell getName] [$cell getLocation]
    }
    set held {}
    foreach cell [[ord::get_db_block] getInsts] {
      if {[$cell getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $cell] < 0} {
        $cell setPlacementStatus LOCKED
        lappend held $cell
      }
    }
    set_placement_padding -instances $movable -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $movable -left 0 -right 0
    foreach cell $held {
      $cell setPlacementStatus PLACED
    }
    foreach cell $movable {
      if {[dict get $before [$cell getName]] ne [$cell getLocation]} {
        puts "repair round $round: [$cell getName] moved from [dict get $before [$cell getName]] to [$cell getLocation]"
        lappend moved $cell
      }
    }
  }
  foreach cell $moved {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set taken [$net getName] $net
      }
    }
  }
  set names {}
  dict for {name net} $taken {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend names $name
  }
  if {[llength $names] == 0} break
  puts "repair round $round: routing again [join $names { }]"
  detailed_route -output_drc $violations_file -or_seed $route_seed \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1]
  set violations [route_violations $violations_file]
  puts "repair round $round: [llength $violations] violations"
}
check_placement

# A route with violations is kept for a look, under another name, and stops the flow
if {[llength $violations] != 0} {
  write_stage 10_detail_route_failed 1
  error "detailed route: [llength $violations] violations, listed in $violations_file"
}
write_stage 10_detail_route 1
