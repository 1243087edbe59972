# Opens a stage: settings, kit views and the previous checkpoint

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(BUILD_DIR)/layout
file mkdir $layout_dir/reports
set_thread_count $::env(THREADS)

# One corner (SS unless the stage names FF), or both for the stages that repair hold
if {![info exists stage_corners]} {
  set stage_corners SS
}
set corner_libs [dict create SS $slow_libs FF $fast_libs]
if {[llength $stage_corners] == 1} {
  foreach lib [dict get $corner_libs $stage_corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

if {$stage_input eq ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
  }
} else {
  read_db $layout_dir/$stage_input.odb
}

# The reset synchronizers' bypass cells stay as the RTL builds them
if {$stage_input ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_bypass_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc write_stage {name {with_def 0}} {
  global layout_dir
  write_db $layout_dir/$name.odb
  if {$with_def} {
    write_def $layout_dir/$name.def
  }
}

proc is_synchronizer {inst_name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}
