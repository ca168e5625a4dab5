# ==============================================================================
# hold_trace.tcl
# Hold cells traced to the endpoints they protect
# ==============================================================================

# Settings come from the environment:
#   HOLD_SETTINGS                       the flow's settings in Tcl
#   HOLD_CORNER, HOLD_MODE, HOLD_SDC    corner (SS, TT or FF), mode and its constraints
#   HOLD_DEF, HOLD_SPEF                 final layout and its parasitics
#   HOLD_LIBERTY_ROOT                   folder of corrected Liberty copies, optional
#   HOLD_TRACE                          trace table written for scripts/hold_trace.py
# The script exits 1 when the layout has no hold cells, when no hold cell has
# a hold path in this mode, or when a path does not add up to its slack.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
foreach name {HOLD_SETTINGS HOLD_DEF HOLD_SPEF HOLD_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
foreach name {HOLD_CORNER HOLD_MODE HOLD_TRACE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
if {![dict exists $libraries $corner]} {
  fail "corner $corner is none of [dict keys $libraries]"
}

source $::env(HOLD_SETTINGS)
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env([dict get $libraries $corner]) {
  if {[info exists ::env(HOLD_LIBERTY_ROOT)] && [file readable $::env(HOLD_LIBERTY_ROOT)$lib]} {
    set lib $::env(HOLD_LIBERTY_ROOT)$lib
  }
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------
# The same cells as hold_classes.tcl counts: repair's hold buffers by name and
# every delay cell (HB) whatever its name.
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    dict set hold_cells [$inst getName] [[$inst getMaster] getName]
  }
}
if {![dict size $hold_cells]} {
  fail "no hold buffers or delay cells in $::env(HOLD_DEF)"
}

# ------------------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------------------
proc threshold {master} {
  if {[regexp {_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return none
}

# The clock pin of a launching register or macro, and the edge it launches on
proc launch_clock {inst_name} {
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      set master [get_property [get_cells $inst_name] ref_name]
      set edge [expr {[regexp {^(DFFL|DLL)} $master] ? "fall" : "rise"}]
      return [list $pin $edge]
    }
  }
  return {}
}

proc pin_kind {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} { return port }
  return [lindex [split $pin_name /] end]
}

proc inst_of {pin_name} {
  set parts [split $pin_name /]
  join [lrange $parts 0 end-1] /
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------
# Each hold cell's worst hold path is split into the capture clock arrival, the
# launch clock arrival, clock to output, the data path less the hold cells on
# it, the library hold time and what remains of the required time (uncertainty
# less reconvergence pessimism). Without its hold cells the path needs
#   need = capture - launch + offset + hold time - clock to output - data
# and the cells add hold delay = slack + need.
report_worst_slack -min -digits 1

set rows {}
set traced 0
set endpoints [dict create]
set mismatches {}
dict for {name master} $hold_cells {
  set path ""
  foreach candidate [find_timing_paths -through [get_pins $name/Y] -path_delay min] {
    if {$path eq "" || [$candidate slack] < [$path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    lappend rows [list cell $name $master $mode none]
    continue
  }
  set slack    [expr {[$path slack] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  set arrival  [expr {[$path data_arrival_time] * 1e12}]
  set capture  [expr {[$path target_clk_delay] * 1e12}]
  set margin   [expr {[$path margin] * 1e12}]
  set offset   [expr {$required - $capture - $margin}]

  set points [get_property $path points]
  set first  [get_full_name [get_property [lindex $points 0] pin]]
  set last   [get_full_name [get_property [lindex $points end] pin]]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival   [get_property [lindex $points end] arrival]

  # Hold cells on the path and the delay of their own arcs
  set hold_delay 0.0
  set hold_count 0
  set logic_count 0
  set logic_fast 0
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set inst [inst_of $pin_name]
    if {$inst eq "" || $inst eq [inst_of $first] || $inst eq [inst_of $last]} {
      set previous ""
      continue
    }
    if {$previous ne "" && [lindex $previous 0] eq $inst} {
      if {[dict exists $hold_cells $inst]} {
        set hold_delay [expr {$hold_delay + [get_property $point arrival] - [lindex $previous 1]}]
        incr hold_count
      } else {
        incr logic_count
        if {[threshold [get_property [get_cells $inst] ref_name]] in {SLVT LVT}} { incr logic_fast }
      }
    }
    set previous [list $inst [get_property $point arrival]]
  }

  # Launch: a register or macro output, or an input port
  set launch_inst [inst_of $first]
  if {$launch_inst eq ""} {
    set launch_master port
    set launch_clock  $start_arrival
    set clock_to_q    0.0
  } else {
    set launch_master [get_property [get_cells $launch_inst] ref_name]
    set clock_pin [launch_clock $launch_inst]
    if {![llength $clock_pin]} {
      fail "$name: the launch $launch_inst has no clock pin"
    }
    lassign $clock_pin pin edge
    set launch_clock [get_property $pin arrival_min_$edge]
    set clock_to_q [expr {$start_arrival - $launch_clock}]
  }
  set data [expr {$end_arrival - $start_arrival - $hold_delay}]
  set need [expr {$capture - $launch_clock + $offset + $margin - $clock_to_q - $data}]

  # The parts must give back the timer's slack
  if {abs($hold_delay - $need - $slack) > 0.05 || abs($end_arrival - $arrival) > 0.05} {
    lappend mismatches [format "%s: slack %.2f, parts %.2f" $name $slack [expr {$hold_delay - $need}]]
  }

  set capture_master none
  if {![llength [get_ports -quiet $last]]} {
    set capture_master [get_property [get_cells [inst_of $last]] ref_name]
  }
  lappend rows [list cell $name $master $mode [format %.2f $slack] $last [pin_kind $last] \
    $capture_master $first $launch_master [threshold $launch_master] \
    [format %.2f $capture] [format %.2f $launch_clock] [format %.2f $clock_to_q] \
    [format %.2f $data] [format %.2f $margin] [format %.2f $offset] [format %.2f $need] \
    [format %.2f $hold_delay] $hold_count $logic_count $logic_fast]
  dict set endpoints $last 1
  incr traced
}
if {[llength $mismatches]} {
  foreach line [lrange $mismatches 0 9] { puts "  $line" }
  fail "[llength $mismatches] paths do not add up to their slack"
}
if {!$traced} {
  fail "no hold cell has a hold path at $corner in $mode mode"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set table [open $::env(HOLD_TRACE) w]
puts $table [join [list total [dict size $hold_cells] $traced [dict size $endpoints] $corner $mode] \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

puts ""
puts [format "Hold cells %d, with a hold path %d, endpoints %d at the %s corner in %s mode" \
  [dict size $hold_cells] $traced [dict size $endpoints] $corner $mode]
puts "PASS  hold trace at the $corner corner in $mode mode"
