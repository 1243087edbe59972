# Scan flops in place of plain ones

set stage_input 4_grid
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable
}

# Swap
# The scan flops have QN only. A flop with Q gets an inverter behind QN, and the chain is
# later stitched from QN, so every scan flop inverts the chain.
set swapped 0
set inverters 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    incr kept
    continue
  }
  lassign [dict get $scan_twins $master_name] twin inverter

  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$inverter eq ""} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$flop findITerm D] connect $d_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  if {$inverter eq ""} {
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set scan_qn [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $scan_qn
    set output_inverter [odb::dbInst_create $block [$db findMaster $inverter] "${name}_scan_q_inverter"]
    [$output_inverter findITerm A] connect $scan_qn
    if {$output_net ne "NULL"} {
      [$output_inverter findITerm Y] connect $output_net
    }
    incr inverters
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, $inverters output inverters added, $kept synchronizer flops kept"
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![is_synchronizer [$inst getName]]} {
    puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "scan swap: $left flops left without scan"
}

write_stage 5_scan_swap 1
