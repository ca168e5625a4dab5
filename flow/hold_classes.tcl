# ==============================================================================
# hold_classes.tcl
# Hold buffers of the final layout by cause
# ==============================================================================

# Settings come from the environment:
#   HOLD_SETTINGS                       the flow's settings in Tcl
#   HOLD_CORNER, HOLD_MODE, HOLD_SDC    corner (SS, TT or FF), mode and its constraints
#   HOLD_DEF, HOLD_SPEF                 final layout and its parasitics
#   HOLD_LIBERTY_ROOT                   folder of corrected Liberty copies, optional
#   HOLD_TABLE                          class table written for hold_table.tcl
# The script exits 1 when the layout has no hold buffers, when a buffer has no
# class or when the classes do not add up to the buffers found.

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
foreach name {HOLD_CORNER HOLD_MODE HOLD_TABLE} {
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
# Where HOLD_LIBERTY_ROOT holds a corrected copy of a Liberty file under its
# full path, as sign-off keeps one, the copy is read instead.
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

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Hold repair names its buffers hold followed by a number. The delay cells (HB)
# count with them whatever their name, because some port input buffers were
# sized to delay cells too.
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}
}

set repeater_masters [dict create]
set hold_cells  {}
set cell_area   0.0
set placed      0
set instances   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[$inst isPlaced]} { incr placed }
  set name [$master getName]
  if {![dict exists $repeater_masters $name]} {
    set lib_cell [get_lib_cells -quiet */$name]
    dict set repeater_masters $name [expr {[llength $lib_cell] &&
      ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  fail "no hold buffers or delay cells in $::env(HOLD_DEF)"
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $registers]} {
  fail "no registers in the design"
}

proc repeater {inst} {
  dict get $::repeater_masters [[$inst getMaster] getName]
}

proc register {inst} {
  dict exists $::registers [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Each functional tree starts at its multiplexer, where scan_clk joins it in
# shift mode. A register's tree is found by walking back from its clock pin
# through buffers, inverters and clock gates.
set multiplexer_tree [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.u_(\w+)_mux\.u_mux$} [$inst getName] -> tree]} {
    dict set multiplexer_tree [$inst getName] $tree
  }
}
if {[dict size $multiplexer_tree] != 4} {
  fail "[dict size $multiplexer_tree] tree multiplexers found, not 4"
}

set tree_of_net [dict create]
proc tree_of_net {net} {
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {[dict exists $::tree_of_net $name]} {
    return [dict get $::tree_of_net $name]
  }
  set tree ""
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[dict exists $::multiplexer_tree [$inst getName]]} {
      set tree [dict get $::multiplexer_tree [$inst getName]]
    } elseif {[repeater $inst]} {
      set tree [tree_of_net [[input_of $inst] getNet]]
    } elseif {[set clock [clock_pin $inst]] ne ""} {
      set tree [tree_of_net [$clock getNet]]
    }
  }
  dict set ::tree_of_net $name $tree
  return $tree
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc tree_of {inst} {
  set clock [clock_pin $inst]
  if {$clock eq ""} { return "" }
  tree_of_net [$clock getNet]
}

# ------------------------------------------------------------------------------
# Launch and capture
# ------------------------------------------------------------------------------
# Each net gets the set of sources in its fan-in cone and the set of sinks in
# its fan-out cone, both through combinational cells. A source is a tree name,
# lockup, sram, frm (a frame port input) or another input port with the first
# word of its name. A sink is a pin kind with the tree of its register, or an
# output port with the first word of its name.
# Cones can be deep, so the walk gets a deeper stack.
interp recursionlimit {} 20000

set lockup_pattern {^scan_lockup_}
set sync_pattern   {(_sync\.stage1|_reset_sync\.stage1)}

set sources_of_net [dict create]
proc sources {net} {
  set name [$net getName]
  if {[dict exists $::sources_of_net $name]} {
    return [dict get $::sources_of_net $name]
  }
  dict set ::sources_of_net $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      regexp {^[a-z]+} [$bterm getName] prefix
      lappend found [expr {$prefix eq "frm" ? "frm" : [list port $prefix]}]
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found sram
    } elseif {[regexp $::lockup_pattern [$inst getName]]} {
      lappend found lockup
    } elseif {[register $inst]} {
      set tree [tree_of $inst]
      lappend found [expr {$tree eq "" ? "untraced" : $tree}]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[sources [$iterm getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::sources_of_net $name $found
  return $found
}

set sinks_of_net [dict create]
proc sinks {net} {
  set name [$net getName]
  if {[dict exists $::sinks_of_net $name]} {
    return [dict get $::sinks_of_net $name]
  }
  dict set ::sinks_of_net $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      regexp {^[a-z]+} [$bterm getName] prefix
      lappend found [list output $prefix]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found sram
    } elseif {[regexp $::lockup_pattern [$inst getName]]} {
      if {$pin ne "CLK"} { lappend found lockup }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      if {$pin in {ENA SE}} { lappend found [list data [tree_of $inst]] }
    } elseif {[register $inst]} {
      if {$pin eq "CLK"} continue
      set tree [tree_of $inst]
      if {$pin eq "SI"} {
        lappend found [list scan $tree]
      } elseif {$pin ne "SE" && [regexp $::sync_pattern [$inst getName]]} {
        lappend found sync
      } else {
        lappend found [list data $tree]
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::sinks_of_net $name $found
  return $found
}

# Scan hops are told by the launch alone: a hop leaves a register's output
# through buffers only. Anything else is a functional path.
proc direct_launch {inst} {
  while {1} {
    set net [[input_of $inst] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![repeater $inst]} { return $inst }
  }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# A buffer that serves several classes counts once, under the first class of
# this list that it serves. A functional path counts as a crossing only where
# no register of the capturing tree launches into the same cone. Ports come first because their budgets are set by
# the constraints, then the macros and synchronizers, whose pins and names fix
# the cause, then the crossings between trees and the scan hops within one.
set classes {
  frame      "Frame port inputs (frm_*, 20 ps minimum input delay)"
  inputs     "Other input ports"
  outputs    "Output ports"
  sram       "SRAM input buses"
  sync       "Synchronizer first stages"
  crossing   "Shift and capture between trees, lockup latches"
  scan       "Scan shift hops within one tree"
  register   "Other register to register paths, clock-gate enables included"
}

proc classify {inst} {
  set input  [input_of $inst]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return [list unconnected {} {} {} {}]
  }
  set from [sources [$input getNet]]
  set to   [sinks [$output getNet]]

  set launch_trees {}
  set ports {}
  foreach source $from {
    switch -- [lindex $source 0] {
      frm - sram - lockup - untraced {}
      port    { lappend ports [lindex $source 1] }
      default { lappend launch_trees $source }
    }
  }
  set launch [direct_launch $inst]
  set hop [expr {$launch ne "" && ([register $launch] || [regexp $::lockup_pattern [$launch getName]])}]

  # Each class served, with what tells it apart
  set served [dict create]
  if {"frm" in $from} { dict lappend served frame frm }
  foreach port $ports { dict lappend served inputs $port }
  foreach sink $to {
    lassign $sink kind tree
    switch -- $kind {
      output  { dict lappend served outputs $tree }
      sram    { dict lappend served sram sram }
      sync    { dict lappend served sync sync }
      lockup  { dict lappend served crossing lockup }
      scan - data {
        set other_trees [lsearch -all -inline -exact -not $launch_trees $tree]
        if {"lockup" in $from && $kind eq "scan"} {
          dict lappend served crossing lockup
        } elseif {[llength $other_trees] && $tree ni $launch_trees} {
          dict lappend served crossing "$kind [lindex $other_trees 0]>$tree"
        } elseif {$kind eq "scan" && $hop} {
          dict lappend served scan $tree
        } elseif {[llength $launch_trees] || "sram" in $from} {
          dict lappend served register $tree
        }
      }
    }
  }
  foreach {class title} $::classes {
    if {[dict exists $served $class]} {
      set detail [lindex [lsort [dict get $served $class]] 0]
      return [list $class [dict keys $served] $from $to $detail]
    }
  }
  return [list unclassified [dict keys $served] $from $to {}]
}

# ------------------------------------------------------------------------------
# Hold slack through each buffer
# ------------------------------------------------------------------------------
# The slack of a buffer is that of the worst hold path through its output.
report_worst_slack -min -digits 1

set count    [dict create]
set area     [dict create]
set shared   [dict create]
set worst    [dict create]
set details  [dict create]
set buffer_rows {}
set hold_area 0.0
foreach {class title} $classes {
  dict set count  $class 0
  dict set area   $class 0.0
  dict set shared $class 0
}
set failures {}
foreach inst $hold_cells {
  lassign [classify $inst] class served from to detail
  if {![dict exists $count $class]} {
    lappend failures "[$inst getName] is $class, from {$from} to {$to}"
    continue
  }
  set cell_size [area_of [$inst getMaster]]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_size}]
  set hold_area [expr {$hold_area + $cell_size}]
  if {[llength $served] > 1} { dict incr shared $class }
  dict incr details "$class $detail"

  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend buffer_rows [list buffer [$inst getName] $class none]
    continue
  }
  lappend buffer_rows [list buffer [$inst getName] $class [format %.1f $slack]]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [$inst getName]]
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] { puts "  $failure" }
  fail "[llength $failures] hold buffers have no class"
}

set total 0
foreach {class title} $classes { incr total [dict get $count $class] }
if {$total != [llength $hold_cells]} {
  fail "classes hold $total buffers, the layout [llength $hold_cells]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The worst path of each class is named by the buffer it passes. Shared counts
# the buffers of a class that serve another class as well.
puts ""
puts "Hold buffers by cause at the $corner corner in $mode mode"
puts ""
puts [format "%-10s %7s %9s %6s %7s %9s  %s" Class Buffers "Area um2" Share Shared "Slack ps" "Worst buffer"]
set table [open $::env(HOLD_TABLE) w]
puts $table [join [list total [llength $hold_cells] [format %.3f $hold_area] [format %.3f $cell_area] $placed $instances] \t]
foreach {class title} $classes {
  set slack  none
  set buffer ""
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack buffer
    set slack [format %.1f $slack]
  }
  puts [format "%-10s %7d %9.2f %5.1f%% %7d %9s  %s" $class [dict get $count $class] \
    [dict get $area $class] [expr {100 * [dict get $area $class] / $hold_area}] \
    [dict get $shared $class] $slack $buffer]
  puts $table [join [list $class [dict get $count $class] [format %.3f [dict get $area $class]] \
    [dict get $shared $class] $slack $buffer $corner $mode] \t]
}
foreach row $buffer_rows {
  puts $table [join $row \t]
}
close $table
puts [format "%-10s %7d %9.2f" total [llength $hold_cells] $hold_area]
puts ""
foreach {class title} $classes {
  puts [format "%-10s %s" $class $title]
}
puts ""
puts [format "Hold buffers and delay cells are %.2f %% of the cell area (%.1f um2, no taps or filler)." \
  [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [format "The layout places %d of its %d instances." $placed $instances]
puts ""
puts "Buffers by class and what tells it apart (port name, tree or launch>capture tree)"
foreach key [lsort [dict keys $details]] {
  puts [format "  %-10s %-22s %6d" [lindex $key 0] [lrange $key 1 end] [dict get $details $key]]
}
puts ""
puts "PASS  hold buffer classes at the $corner corner in $mode mode"
