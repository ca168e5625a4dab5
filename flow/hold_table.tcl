# ==============================================================================
# hold_table.tcl
# Hold buffer classes over every corner and mode
# ==============================================================================

# HOLD_TABLES names the class tables that hold_classes.tcl wrote, one for each
# corner and mode. The script exits 1 when a table is missing or malformed, or
# when two tables count the buffers differently.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {![info exists ::env(HOLD_TABLES)] || ![llength $::env(HOLD_TABLES)]} {
  fail "HOLD_TABLES names no class table"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set classes {}
set counts  {}
set slacks  [dict create]
set corners {}
set buffer_class [dict create]
set fast_slack   [dict create]
foreach path $::env(HOLD_TABLES) {
  if {![file readable $path]} {
    fail "$path is not readable"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file

  set total [lindex $lines 0]
  if {[lindex $total 0] ne "total" || [llength [split $total \t]] != 6} {
    fail "$path: the first line is no total"
  }
  lassign [split $total \t] -> buffers hold_area cell_area placed instances

  set rows {}
  set sum 0
  set listed 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "buffer"} {
      lassign $fields -> buffer class slack
      if {[llength $fields] != 4 || ($slack ne "none" && ![string is double -strict $slack])} {
        fail "$path: cannot read the line '$line'"
      }
      incr listed
      dict set buffer_class $buffer $class
      if {$slack ne "none" && $corner eq "FF"} {
        if {![dict exists $fast_slack $buffer] || $slack < [dict get $fast_slack $buffer]} {
          dict set fast_slack $buffer $slack
        }
      }
      continue
    }
    if {[llength $fields] != 8} {
      fail "$path: cannot read the line '$line'"
    }
    lassign $fields class count area shared slack buffer corner mode
    if {![string is integer -strict $count] || ($slack ne "none" && ![string is double -strict $slack])} {
      fail "$path: cannot read the line '$line'"
    }
    lappend rows $class $count $area $shared
    incr sum $count
    dict set slacks $class $corner $mode [list $slack $buffer]
    if {$corner ni $corners} { lappend corners $corner }
  }
  if {$sum != $buffers || $listed != $buffers} {
    fail "$path: the classes hold $sum buffers and the list $listed, the layout $buffers"
  }
  set summary [list $buffers $hold_area $cell_area $placed $instances $rows]
  if {$counts eq ""} {
    set counts $summary
    set first $path
  } elseif {$counts ne $summary} {
    fail "$path counts the buffers differently from $first"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Each corner shows the worst slack of the class over the modes, and the mode.
lassign $counts buffers hold_area cell_area placed instances rows
set corners [lsort -command {apply {{a b} {
  expr {[lsearch {FF TT SS} $a] - [lsearch {FF TT SS} $b]}
}}} $corners]

puts "Hold buffers by cause, worst hold slack in ps over the modes"
puts ""
set head [format "%-10s %7s %9s %6s %7s" Class Buffers "Area um2" Share Shared]
foreach corner $corners { append head [format " %15s" "$corner slack"] }
puts $head
foreach {class count area shared} $rows {
  set line [format "%-10s %7d %9.2f %5.1f%% %7d" $class $count $area \
    [expr {100 * $area / $hold_area}] $shared]
  foreach corner $corners {
    set worst none
    set where ""
    dict for {mode found} [dict get $slacks $class $corner] {
      set slack [lindex $found 0]
      if {$slack eq "none"} continue
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set where $mode
      }
    }
    append line [expr {$worst eq "none" ? [format " %15s" none] : [format " %7.1f %-7s" $worst $where]}]
  }
  puts $line
}
puts [format "%-10s %7d %9.2f" total $buffers $hold_area]
puts ""
puts [format "Hold buffers and delay cells are %.2f %% of the cell area of %.1f um2 (no taps or filler)." \
  [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [format "The layout places %d of its %d instances." $placed $instances]
puts ""

# A buffer whose worst path at FF, over both modes, keeps 20 ps or more above
# the repair margin of 10 ps carries more delay than that margin asked for.
puts "Buffers by their worst hold slack at FF over the modes"
puts ""
puts [format "%-10s %7s %9s %9s %9s" Class Buffers "< 20 ps" "20-30 ps" ">= 30 ps"]
set bins [dict create]
dict for {buffer class} $buffer_class {
  if {![dict exists $fast_slack $buffer]} {
    dict incr bins "$class none"
    continue
  }
  set slack [dict get $fast_slack $buffer]
  dict incr bins "$class [expr {$slack < 20 ? 0 : ($slack < 30 ? 1 : 2)}]"
}
foreach {class count area shared} $rows {
  set line [format "%-10s %7d" $class $count]
  foreach bin {0 1 2} {
    append line [format " %9d" [expr {[dict exists $bins "$class $bin"] ? [dict get $bins "$class $bin"] : 0}]]
  }
  if {[dict exists $bins "$class none"]} {
    append line [format "  (%d with no hold path at FF)" [dict get $bins "$class none"]]
  }
  puts $line
}
puts ""
puts "Worst buffer of each class:"
foreach {class count area shared} $rows {
  dict for {corner modes} [dict get $slacks $class] {
    dict for {mode found} $modes {
      lassign $found slack buffer
      if {$slack ne "none"} {
        puts [format "  %-10s %-3s %-6s %7.1f  %s" $class $corner $mode $slack $buffer]
      }
    }
  }
}
puts ""
puts "PASS  hold buffer classes over [llength $::env(HOLD_TABLES)] corners and modes"
