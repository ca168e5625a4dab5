# ==============================================================================
# path_table.tcl
# Worst path of each class over the three corners
# ==============================================================================

# PATH_TABLES names the tables that path_classes.tcl wrote. Each worst path is
# found at one corner and followed at the others. The script exits 1 when a
# table is malformed or a found path lacks its slack at one of the corners.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {![info exists ::env(PATH_TABLES)] || ![llength $::env(PATH_TABLES)]} {
  fail "PATH_TABLES names no table"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set corners {SS TT FF}
set found   [dict create]
set slacks  [dict create]
set order   {}
foreach path $::env(PATH_TABLES) {
  if {![file readable $path]} {
    fail "$path is not readable"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      fail "$path: cannot read the line '$line'"
    }
    lassign $fields class kind role corner mode slack start end
    if {$corner ni $corners || $role ni {found followed} ||
        ($slack ne "none" && ![string is double -strict $slack])} {
      fail "$path: cannot read the line '$line'"
    }
    set key [list $mode $class $kind]
    if {$role eq "found"} {
      dict set found $key [list $corner $start $end]
      if {$key ni $order} { lappend order $key }
    }
    dict set slacks $key $corner $slack
  }
}
if {![dict size $found]} {
  fail "no table holds a found path"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Setup paths are found at SS and hold paths at FF. A class whose hold check
# the constraints set false shows none.
foreach kind {setup hold} {
  set corner_of [expr {$kind eq "setup" ? "SS" : "FF"}]
  puts "Worst $kind path of each class, found at $corner_of, slack in ps"
  puts ""
  puts [format "%-6s %-10s %8s %8s %8s  %s" Mode Class SS TT FF "Start and end point"]
  foreach key $order {
    lassign $key mode class key_kind
    if {$key_kind ne $kind} continue
    lassign [dict get $found $key] at start end
    if {$at ne $corner_of} {
      fail "$mode $class $kind: found at $at, not $corner_of"
    }
    set line [format "%-6s %-10s" $mode $class]
    foreach corner $corners {
      if {![dict exists $slacks $key $corner]} {
        fail "$mode $class $kind: no slack at the $corner corner"
      }
      append line [format " %8s" [dict get $slacks $key $corner]]
    }
    puts "$line  $start"
    if {$end ne ""} { puts [format "%47s%s" "" $end] }
  }
  puts ""
}
puts "PASS  worst paths of [dict size $found] classes and checks over [llength $corners] corners"
