# Spare-cell clusters: planned on the globally placed layout, created with their ties, and later
# legalised and fixed

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc spare_mix_masters {} {
  set masters {}
  foreach entry $::spare_mix {
    lassign [split $entry :] name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $master
    }
  }
  return $masters
}

# Macros with their pin side and pin band, I/O pins, and every placed standard cell
proc spare_dump {path} {
  global channel_vertical_tracks_per_um channel_track_share
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set channel [open $path w]
  puts $channel [format "core %.4f %.4f %.4f %.4f" [expr {double([$core xMin]) / $dbu}] \
    [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set pins 0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
      }
      set offsets [dict create \
        W [expr {$sum_x / $pins - [$box xMin]}] E [expr {[$box xMax] - $sum_x / $pins}] \
        S [expr {$sum_y / $pins - [$box yMin]}] N [expr {[$box yMax] - $sum_y / $pins}]]
      set side W
      dict for {candidate offset} $offsets {
        if {$offset < [dict get $offsets $side]} {
          set side $candidate
        }
      }
      set band [expr {$pins / ($channel_vertical_tracks_per_um * $channel_track_share)}]
      set row [expr {[$box yMin] == [$core yMin] ? "south" : "other"}]
      puts $channel [format "macro %s %.4f %.4f %.4f %.4f %s %.3f %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $side $band $row]
      continue
    }
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TIE* $name]} {
      set kind phys
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $channel [format "cell %s %s %.3f %.3f" [$inst getName] $kind \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $channel [format "pin %s %.4f %.4f" [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $channel
}

# One cluster: cells packed in rows of at most the given width around the centre, inputs on the
# cluster's own tie cells, outputs open
proc spare_cluster {number x y width clock_net scan_enable} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set masters [spare_mix_masters]
  set tag [format %02d $number]

  # Rows nearest the centre, alternately above and below
  set rows {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set box [$row getBBox]
    if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
      lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]]
    }
  }
  set rows [lmap entry [lsort -real -index 1 $rows] {lindex $entry 0}]

  set cells {}
  set index 0
  set row_index 0
  set row [lindex $rows 0]
  set site [[$row getSite] getWidth]
  set left [expr {round(($x - $width / 2.0) * $dbu)}]
  set left [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin]) / $site) * $site}]
  set cursor $left
  foreach master $masters {
    if {$cursor + [$master getWidth] > $left + round($width * $dbu) && $cursor > $left} {
      incr row_index
      set row [lindex $rows $row_index]
      set cursor $left
    }
    set inst [odb::dbInst_create $block $master [format spare_%s_%02d $tag $index]]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    lappend cells $inst
    incr index
  }

  # Ties
  set tie_high ""
  set tie_low ""
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
      set tie_high [odb::dbNet_create $block spare_${tag}_tie_hi]
      [$inst findITerm H] connect $tie_high
      $inst setDoNotTouch 1
    } elseif {[string match TIELO* $name]} {
      set tie_low [odb::dbNet_create $block spare_${tag}_tie_lo]
      [$inst findITerm L] connect $tie_low
      $inst setDoNotTouch 1
    }
  }
  if {$tie_high eq "" || $tie_low eq ""} {
    error "spares: cluster $tag has no tie cells"
  }
  set gate 0
  set flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} continue
    if {[$master isSequential]} {
      [$inst findITerm D] connect $tie_low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
      lappend flops $inst
      continue
    }
    set tie [expr {$gate % 2 ? $tie_high : $tie_low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
    incr gate
  }
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
  return $flops
}

proc spare_create {plan_path} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set clock_nets [dict create \
    clk [[$block findBTerm $::core_clock_port] getNet] pclk [[$block findBTerm $::apb_clock_port] getNet]]
  set channel [open $plan_path]
  set clusters 0
  set flops 0
  while {[gets $channel line] >= 0} {
    lassign $line number x y clock kind unit
    set added [spare_cluster [scan $number %d] $x $y $::spare_cluster_width [dict get $clock_nets $clock] $scan_enable]
    incr flops [llength $added]
    incr clusters
  }
  close $channel
  puts "spares: $clusters clusters, $flops flops"
}

# Fixed once legal, so that later stages place and repair around them
proc spare_fix {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed"
}
