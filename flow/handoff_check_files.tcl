# Hand-off files present, not empty, and each with the header of its format
# Usage: tclsh flow/handoff_check_files.tcl DESIGN KIND FILE [KIND FILE ...], the kind being the
# file's suffix (gds, def, odb, lef, lib, v, spef, sdc or patch)

set design [lindex $argv 0]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# The first lines of a text file, at most count
proc head {path count} {
  set channel [open $path]
  set lines {}
  while {[llength $lines] < $count && [gets $channel line] >= 0} {
    lappend lines $line
  }
  close $channel
  return $lines
}

# Whether a text file holds a line that matches the pattern
proc holds {path pattern} {
  set channel [open $path]
  set found 0
  while {!$found && [gets $channel line] >= 0} {
    set found [regexp -- $pattern $line]
  }
  close $channel
  return $found
}

foreach {kind path} [lrange $argv 1 end] {
  if {![file exists $path]} {
    fail "$path is missing"
    continue
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
    continue
  }
  set lines [head $path 20]
  switch -- $kind {
    gds {
      # A stream file opens with the HEADER record: length 6, record type 0, data type 2.
      set channel [open $path rb]
      set record [read $channel 4]
      close $channel
      if {$record ne "\x00\x06\x00\x02"} {
        fail "$path does not open with a GDSII HEADER record"
      }
    }
    def {
      if {[lsearch -regexp $lines {^VERSION\s}] < 0 || [lsearch -exact $lines "DESIGN $design ;"] < 0} {
        fail "$path has no VERSION and DESIGN $design in its header"
      }
    }
    odb {
      # The router's database opens with its own eight-byte tag.
      set channel [open $path rb]
      set tag [read $channel 8]
      close $channel
      if {$tag ne "EHTABDAN"} {
        fail "$path does not open with the router database's tag"
      }
    }
    lef {
      if {[lsearch -regexp $lines {^VERSION\s}] < 0 || [lsearch -regexp $lines "^MACRO $design\\s*$"] < 0} {
        fail "$path has no VERSION and MACRO $design in its header"
      }
    }
    lib {
      if {[lsearch -regexp $lines {^library\s*\(}] < 0} {
        fail "$path has no library group in its header"
      } elseif {![holds $path "^\\s*cell\\s*\\(\\s*\"?$design\"?\\s*\\)"]} {
        fail "$path has no cell $design"
      }
    }
    v {
      if {![regexp "^module $design\\s*\\(" [lindex $lines 0]]} {
        fail "$path does not open with module $design"
      }
    }
    spef {
      if {![regexp -nocase {^\*SPEF "ieee 1481} [lindex $lines 0]] || [lsearch -exact $lines "*DESIGN \"$design\""] < 0} {
        fail "$path has no SPEF header for $design"
      }
    }
    sdc {
      if {[lsearch -exact $lines "current_design $design"] < 0} {
        fail "$path has no current_design $design in its header"
      } elseif {![holds $path {^create_clock\s}]} {
        fail "$path creates no clock"
      }
    }
    patch {
      set old [lsearch -regexp $lines {^--- }]
      if {$old < 0 || ![string match "+++ *" [lindex $lines $old+1]]} {
        fail "$path has no unified diff header (--- and +++ lines) in its first 20 lines"
      }
    }
    default {
      fail "no header rule for kind $kind ($path)"
    }
  }
}

if {$failures > 0} {
  puts "File check: $failures failures"
  exit 1
}
puts "PASS: [expr {([llength $argv] - 1) / 2}] files present, not empty, with their headers"
