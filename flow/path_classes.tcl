# ==============================================================================
# path_classes.tcl
# Worst setup and hold path of each path class
# ==============================================================================

# Settings come from the environment:
#   PATH_SETTINGS                       the flow's settings in Tcl
#   PATH_CORNER, PATH_MODE, PATH_SDC    corner (SS, TT or FF), mode and its constraints
#   PATH_DEF, PATH_SPEF                 final layout and its parasitics
#   PATH_LIBERTY_ROOT                   folder of corrected Liberty copies, optional
#   PATH_FIND                           checks whose worst path is found here (setup, hold)
#   PATH_FOLLOW                         tables of paths found elsewhere, timed here again
#   PATH_TABLE                          table written for path_table.tcl
#   PATH_COUNT                          optional: count the endpoints below zero
#                                       of each class, up to this many a class
#   PATH_SKIP                           optional: classes left out of the count
# The script exits 1 when a class has no path where the constraints time one,
# or when a path found elsewhere no longer exists here.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
foreach name {PATH_SETTINGS PATH_DEF PATH_SPEF PATH_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
foreach name {PATH_CORNER PATH_MODE PATH_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PATH_CORNER)
set mode   $::env(PATH_MODE)
set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
if {![dict exists $libraries $corner]} {
  fail "corner $corner is none of [dict keys $libraries]"
}
set find   [expr {[info exists ::env(PATH_FIND)] ? $::env(PATH_FIND) : ""}]
set follow [expr {[info exists ::env(PATH_FOLLOW)] ? $::env(PATH_FOLLOW) : ""}]
foreach kind $find {
  if {$kind ni {setup hold}} {
    fail "PATH_FIND names $kind, neither setup nor hold"
  }
}
foreach path $follow {
  if {![file readable $path]} {
    fail "$path is not readable"
  }
}

source $::env(PATH_SETTINGS)
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
# Where PATH_LIBERTY_ROOT holds a corrected copy of a Liberty file under its
# full path, as sign-off keeps one, the copy is read instead.
foreach lib $::env([dict get $libraries $corner]) {
  if {[info exists ::env(PATH_LIBERTY_ROOT)] && [file readable $::env(PATH_LIBERTY_ROOT)$lib]} {
    set lib $::env(PATH_LIBERTY_ROOT)$lib
  }
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PATH_DEF)

set ::clock_tree_built 1
read_spef $::env(PATH_SPEF)
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# Register groups are picked by name from the registers that timing knows.
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    fail "no register matches $pattern"
  }
  return $found
}

proc ports_named {pattern direction} {
  set found [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $found]} {
    fail "no $direction port matches $pattern"
  }
  return $found
}

# Each class gives the arguments of its search, whether the constraints time
# its hold check, and for the core class a filter that leaves the paths of the
# other classes out. The crossings between asynchronous clocks and the
# asynchronous inputs have no hold check.
set staging_rams [get_cells u_staging_banks.u_stage_*.u_ram]
set other_rams   [get_cells {u_mask_cache.u_mask*.u_ram u_frame_sequencer.u_table.u_ram}]
set ram_gates    [get_pins {u_staging_banks.u_stage_*.u_clock_gate.u_icg/ENA
                              u_mask_cache.u_mask*.u_clock_gate.u_icg/ENA
                              u_frame_sequencer.u_table.u_clock_gate.u_icg/ENA}]
set fanout_from  [registers_named {^u_cut_sequencer\.(freeze_decision|g_group\[\d+\]\.freeze_fanout)}]
set fanout_to    [registers_named {^u_cut_sequencer\.frz_clk_en\[}]

if {$mode eq "func"} {
  set classes [list \
    core       1 [list -from [get_clocks clk_core] -to [get_clocks clk_core]] \
    staging    1 [list -from $staging_rams] \
    sram_in    1 [list -to [concat $staging_rams $other_rams]] \
    sram_out   1 [list -from $other_rams] \
    sram_gate  1 [list -to $ram_gates] \
    frame_in   1 [list -from [ports_named frm_* input]] \
    frame_out  1 [list -to   [ports_named frm_* output]] \
    noc_in     1 [list -from [ports_named noc_* input]] \
    noc_out    1 [list -to   [ports_named noc_* output]] \
    csr_in     1 [list -from [ports_named csr_* input]] \
    csr_out    1 [list -to   [ports_named csr_* output]] \
    trigger_in 1 [list -from [get_ports dbg_trig]] \
    freeze_out 1 [list -to   [ports_named frz_clk_en* output]] \
    fanout     1 [list -from $fanout_from -to $fanout_to] \
    core_ctl   1 [list -from [get_clocks clk_core] -to [get_clocks clk_ctl]] \
    ctl_core   1 [list -from [get_clocks clk_ctl] -to [get_clocks clk_core]] \
    cfg_core   0 [list -from [get_clocks clk_cfg] -to [get_clocks clk_core]] \
    core_cfg   0 [list -from [get_clocks clk_core] -to [get_clocks clk_cfg]] \
    noc_core   0 [list -from [get_clocks clk_noc] -to [get_clocks clk_core]] \
    core_noc   0 [list -from [get_clocks clk_core] -to [get_clocks clk_noc]] \
    async_in   0 [list -from [get_ports {frz_ack* rst_*}]] \
  ]
} elseif {$mode eq "shift"} {
  set classes [list shift 1 {}]
} else {
  fail "mode $mode is neither func nor shift"
}

set excluded [dict create]
foreach cell [concat $staging_rams $other_rams $fanout_from] {
  dict set excluded [get_full_name $cell] 1
}

# A core path runs between two registers of clk_core, neither a macro nor a
# stage of the trigger fan-out.
proc core_path {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$pin is_top_level_port]} { return 0 }
    if {[dict exists $::excluded [get_full_name [get_cells -of_objects $pin]]]} { return 0 }
  }
  return 1
}

proc clock_name {path property} {
  set clock [get_property $path $property]
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc delay_of {kind} {
  expr {$kind eq "setup" ? "max" : "min"}
}

proc worst_path {class kind arguments} {
  if {$class ne "core"} {
    return [lindex [find_timing_paths -path_delay [delay_of $kind] -sort_by_slack {*}$arguments] 0]
  }
  foreach path [find_timing_paths -path_delay [delay_of $kind] -group_path_count 500 \
                  -endpoint_path_count 1 -sort_by_slack {*}$arguments] {
    if {[core_path $path]} { return $path }
  }
  return ""
}

proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} {
    fail "no single pin or port is named $name"
  }
  return $pin
}

# A path starts at a port or at the output of a register or macro. Searches
# start from the port or from the instance.
proc launch_of {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { return [pin_named $name] }
  get_cells -of_objects $pin
}

# The main stages of a path within 15 ps of its limit go to the log.
set near_limit 15.0
proc stages {kind start end} {
  puts ""
  report_checks -path_delay [delay_of $kind] -from [launch_of $start] -to [pin_named $end] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# ------------------------------------------------------------------------------
# Worst paths of this corner
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set rows {}
foreach kind $find {
  foreach {class timed_hold arguments} $classes {
    set path [worst_path $class $kind $arguments]
    if {$path eq ""} {
      if {$kind eq "hold" && !$timed_hold} {
        lappend rows [list $class $kind found $corner $mode none "" "" "" ""]
        continue
      }
      fail "$class: no $kind path at the $corner corner in $mode mode"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend rows [list $class $kind found $corner $mode [format %.1f $slack] $start $end \
      [clock_name $path startpoint_clock] [clock_name $path endpoint_clock]]
    if {$slack < $near_limit} {
      puts ""
      puts [format "%s %s path within %.0f ps of its limit at the %s corner" $class $kind $near_limit $corner]
      stages $kind $start $end
    }
  }
}

# ------------------------------------------------------------------------------
# Paths found at other corners
# ------------------------------------------------------------------------------
# A path is followed by its start and end point. Its slack here is that of the
# worst path between the two, which at another corner can take another route.
foreach table $follow {
  set file [open $table]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      fail "$table: cannot read the line '$line'"
    }
    lassign $fields class kind role found_corner found_mode slack start end
    if {$role ne "found" || $found_mode ne $mode || $found_corner eq $corner} continue
    if {$slack eq "none"} {
      lappend rows [list $class $kind followed $corner $mode none "" "" "" ""]
      continue
    }
    set path [lindex [find_timing_paths -path_delay [delay_of $kind] -sort_by_slack \
      -from [launch_of $start] -to [pin_named $end]] 0]
    if {$path eq ""} {
      fail "$class: no $kind path from $start to $end at the $corner corner"
    }
    set slack [get_property $path slack]
    lappend rows [list $class $kind followed $corner $mode [format %.1f $slack] $start $end \
      [clock_name $path startpoint_clock] [clock_name $path endpoint_clock]]
    if {$slack < $near_limit} {
      puts ""
      puts [format "%s %s path within %.0f ps of its limit at the %s corner" $class $kind $near_limit $corner]
      stages $kind $start $end
    }
  }
}

# ------------------------------------------------------------------------------
# Endpoints below zero by class
# ------------------------------------------------------------------------------
# Each endpoint below zero must fall in some class, and the core class is
# further split by register group (the register name without its bit index).
proc group_of {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  regsub -all {\[\d+\]} $name {} name
  regsub {\$_[A-Z_]+_$} $name {} name
  return $name
}

if {[info exists ::env(PATH_COUNT)] && $::env(PATH_COUNT) ne ""} {
  set limit $::env(PATH_COUNT)
  set skip [expr {[info exists ::env(PATH_SKIP)] ? $::env(PATH_SKIP) : ""}]
  foreach kind $find {
    set all [find_timing_paths -path_delay [delay_of $kind] -group_path_count $limit \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $all] >= $limit} {
      fail "more than $limit $kind endpoints below zero: raise PATH_COUNT"
    }
    set unclassified [dict create]
    foreach path $all {
      dict set unclassified [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    puts ""
    puts "Endpoints below zero by class, $kind at the $corner corner in $mode mode"
    puts ""
    puts [format "%-10s %6s %8s %10s" Class Count Worst Total]
    set groups [dict create]
    foreach {class timed_hold arguments} $classes {
      if {$class in $skip} continue
      set count 0
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -path_delay [delay_of $kind] -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack {*}$arguments] {
        if {$class eq "core" && ![core_path $path]} continue
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        dict unset unclassified [get_full_name $end]
        incr count
        set total [expr {$total + $slack}]
        if {$worst eq ""} { set worst $slack }
        if {$class eq "core"} {
          set group [group_of $end]
          if {![dict exists $groups $group]} { dict set groups $group [list 0 $slack] }
          lassign [dict get $groups $group] n low
          dict set groups $group [list [incr n] [expr {min($low, $slack)}]]
        }
      }
      if {$count} {
        puts [format "%-10s %6d %8.1f %10.1f" $class $count $worst $total]
      }
    }
    if {[dict size $groups]} {
      puts ""
      puts "Core endpoints below zero by register group, $kind at the $corner corner"
      puts ""
      puts [format "%-64s %6s %8s" Group Count Worst]
      set sorted [lsort -real -index 2 [lmap {group value} $groups {list $group {*}$value}]]
      foreach row $sorted {
        lassign $row group n low
        puts [format "%-64s %6d %8.1f" $group $n $low]
      }
    }
    if {[dict size $unclassified]} {
      fail "[dict size $unclassified] $kind endpoints below zero belong to no class, such as [lindex [dict keys $unclassified] 0]"
    }
    puts "PASS  every $kind endpoint below zero has a class ([llength $all] endpoints)"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
if {![llength $rows]} {
  fail "no path was found or followed at the $corner corner in $mode mode"
}
set table [open $::env(PATH_TABLE) w]
puts ""
puts "Worst paths by class at the $corner corner in $mode mode, slack in ps"
puts ""
puts [format "%-10s %-5s %-8s %8s  %s" Class Check Role Slack "Start and end point"]
foreach row $rows {
  puts $table [join $row \t]
  lassign $row class kind role -> -> slack start end
  puts [format "%-10s %-5s %-8s %8s  %s" $class $kind $role $slack $start]
  if {$end ne ""} { puts [format "%35s%s" "" $end] }
}
close $table
puts ""
puts "PASS  path classes at the $corner corner in $mode mode"
