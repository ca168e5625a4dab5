# ==============================================================================
# clock_report.tcl
# Clock skew and insertion delay of one corner and mode
# ==============================================================================

# Settings come from the environment:
#   CLOCK_SETTINGS                        the flow's settings in Tcl
#   CLOCK_CORNER, CLOCK_MODE, CLOCK_SDC   corner, mode and its constraints
#   CLOCK_DEF, CLOCK_SPEF                 final layout and its parasitics
#   CLOCK_SKEW_LIMIT                      largest skew within a domain, ps
#   CLOCK_INSERTION_LIMIT                 largest insertion delay, ps
#   CLOCK_CTL_INSERTION_LIMIT             the same for clk_ctl from clk_core
# The script exits 1 when a figure is over its limit or cannot be measured.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

foreach name {CLOCK_SETTINGS CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
source $::env(CLOCK_SETTINGS)

if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# A sink is the clock pin of a register or an SRAM. Clock gates and the
# divider pass the clock on and are no sinks. The tree multiplexers are the
# first cells behind each clock source that are no buffer and have no clock
# pin, and the divider is the register that feeds one of them through buffers
# and inverters, in either mode. Each sink counts with its late arrival of the
# clock edge that it takes, derates included.
proc repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

proc tree_multiplexers {} {
  set found [dict create]
  foreach clock [all_clocks] {
    set queue [get_nets -of_objects [get_property $clock sources]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[repeater $cell]} {
          lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {![llength [get_pins -of_objects $cell -filter "is_clock"]]} {
          dict set found [get_full_name $cell] $cell
        }
      }
    }
  }
  dict values $found
}

proc divider_registers {multiplexers} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found [dict create]
  foreach multiplexer $multiplexers {
    foreach input [get_pins -of_objects $multiplexer -filter "direction == input"] {
      set pin $input
      for {set step 0} {$step < 8} {incr step} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[dict exists $registers [get_full_name $cell]]} {
          dict set found [get_full_name $cell] 1
          break
        }
        if {![repeater $cell]} break
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  return $found
}

proc passes_clock {inst} {
  if {[dict exists $::dividers [get_full_name $inst]]} { return 1 }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}

# A negative level latch, such as a lockup latch, is timed from the falling
# edge alone, so its arrival counts from that edge.
proc sink_arrival {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  if {[string is double -strict $rise] && $rise > -1e20} {
    return $rise
  }
  set fall [get_property $pin arrival_max_fall]
  if {[string is double -strict $fall] && $fall > -1e20} {
    return [expr {$fall - [get_property [get_clocks $clock] period] / 2}]
  }
  fail "$clock: no arrival at [get_full_name $pin]"
}

proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[passes_clock [get_cells -of_objects $pin]]} continue
    lappend arrivals [get_full_name $pin] [sink_arrival $pin $clock]
  }
  foreach inst [get_cells -filter "is_memory || is_macro"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] >= 0} {
        lappend arrivals [get_full_name $pin] [sink_arrival $pin $clock]
      }
    }
  }
  return $arrivals
}

# In shift mode scan_clk reaches each functional tree through its multiplexer.
# A sink's tree is found by walking back through buffers, inverters and clock
# gates to the multiplexer, found here by its name.
proc tree_of {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $::tree_of_net $name]} {
    return [dict get $::tree_of_net $name]
  }
  set tree ""
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[dict exists $::multiplexer_tree [get_full_name $cell]]} {
      set tree [dict get $::multiplexer_tree [get_full_name $cell]]
    } elseif {[repeater $cell]} {
      set tree [tree_of [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      if {[llength $clock_pin] == 1} {
        set tree [tree_of $clock_pin]
      }
    }
  }
  dict set ::tree_of_net $name $tree
  return $tree
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# In shift mode scan_clk is one domain and is judged against the limits of a
# functional clock. Its rows for each tree are information. The divider is
# the clock source of clk_ctl and no sink in either mode.
set skew_limit [expr {double($::env(CLOCK_SKEW_LIMIT))}]

set domain_arrivals [dict create]
if {$mode eq "shift"} {
  set ::multiplexer_tree [dict create]
  set ::tree_of_net      [dict create]
  foreach multiplexer [get_cells u_clock_reset.u_*_mux.u_mux] {
    regexp {u_(\w+)_mux\.u_mux$} [get_full_name $multiplexer] -> tree
    dict set ::multiplexer_tree [get_full_name $multiplexer] clk_$tree
  }
  if {[dict size $::multiplexer_tree] != 4} {
    fail "scan_clk: [dict size $::multiplexer_tree] tree multiplexers found, not 4"
  }
  set ::dividers [divider_registers [get_cells [dict keys $::multiplexer_tree]]]
  foreach {pin arrival} [sink_arrivals scan_clk] {
    set tree [tree_of [get_pins $pin]]
    if {$tree eq ""} {
      fail "scan_clk: no tree multiplexer ahead of $pin"
    }
    dict lappend domain_arrivals scan_clk $pin $arrival
    dict lappend domain_arrivals "  $tree" $pin $arrival
  }
  set domains [list scan_clk $::env(CLOCK_INSERTION_LIMIT) judged]
  foreach tree [lsort [dict keys $domain_arrivals]] {
    if {$tree ne "scan_clk"} {
      lappend domains $tree none info
    }
  }
  if {[llength $domains] != 15} {
    fail "scan_clk: sinks on [expr {[llength $domains] / 3 - 1}] trees, not 4"
  }
} else {
  set ::dividers [divider_registers [tree_multiplexers]]
  set domains [list clk_core $::env(CLOCK_INSERTION_LIMIT) judged \
                    clk_ctl  $::env(CLOCK_CTL_INSERTION_LIMIT) judged \
                    clk_cfg  $::env(CLOCK_INSERTION_LIMIT) judged \
                    clk_noc  $::env(CLOCK_INSERTION_LIMIT) judged]
  foreach {clock limit judged} $domains {
    dict set domain_arrivals $clock [sink_arrivals $clock]
  }
}
if {![dict size $::dividers]} {
  fail "no clk_ctl divider found ahead of a tree multiplexer"
}

puts "Clock trees at the $corner corner in $mode mode, late arrivals in ps"
puts ""
puts [format "%-10s %6s %9s %7s %7s %7s %7s %9s  %s" \
  Domain Sinks Earliest Mean Latest Skew "Skew" Insertion Result]
puts [format "%-10s %6s %9s %7s %7s %7s %7s %9s" "" "" "" "" "" "" limit limit]

set failed 0
set extremes {}
foreach {clock insertion_limit judged} $domains {
  set arrivals [dict get $domain_arrivals $clock]
  set count [expr {[llength $arrivals] / 2}]
  if {!$count} {
    fail "$clock: no sink is reached at the $corner corner"
  }
  set ranked   [lsort -real -stride 2 -index 1 $arrivals]
  set earliest [lindex $ranked 1]
  set latest   [lindex $ranked end]
  set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
  set skew     [expr {$latest - $earliest}]
  lappend extremes $clock [lindex $ranked 0] [lindex $ranked end-1]

  if {$judged eq "info"} {
    puts [format "%-10s %6d %9.1f %7.1f %7.1f %7.1f %7s %9s  %s" \
      $clock $count $earliest $mean $latest $skew none none info]
    continue
  }
  set result PASS
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set result FAIL
    set failed 1
  }
  puts [format "%-10s %6d %9.1f %7.1f %7.1f %7.1f %7.0f %9s  %s" \
    $clock $count $earliest $mean $latest $skew $skew_limit $insertion_limit $result]
}

# The divider's own clock arrival, which no limit covers
foreach divider [dict keys $::dividers] {
  set clock_pin [get_pins -of_objects [get_cells $divider] -filter "is_clock"]
  puts [format "%-10s %6d %9.1f %7s %7s %7s %7s %9s  %s" divider 1 \
    [get_property $clock_pin arrival_max_rise] "" "" "" "" "" "clock source, not a sink"]
}

# clk_ctl_out at its pin, which no limit covers
if {$mode eq "func"} {
  set driver [get_pins -of_objects [get_nets clk_ctl_out] -filter "direction == output"]
  puts [format "%-10s %6d %9.1f %7s %7s %7s %7s %9s  %s" clk_ctl_out 1 \
    [get_property $driver arrival_min_rise] "" "" "" "" "" "early arrival at the pin, not a sink"]
}

puts ""
foreach {clock first last} $extremes {
  puts [format "%-10s earliest %s" $clock $first]
  puts [format "%-10s latest   %s" "" $last]
}
puts ""

if {$failed} {
  puts "FAIL  clock trees at the $corner corner in $mode mode"
  exit 1
}
puts "PASS  clock trees at the $corner corner in $mode mode"
