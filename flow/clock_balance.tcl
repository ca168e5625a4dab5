# ==============================================================================
# clock_balance.tcl
# Delay buffers that balance clock branches
# ==============================================================================

# A branch is the input pin at which a tree or a scan clock branch begins.
# Delay buffers stand in a row in front of it and carry the branch's name, so
# that a later stage can add or take out buffers when better parasitics are
# known.

proc clock_lib_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::clock_lib_cells($master)]} {
    set ::clock_lib_cells($master) [lindex [get_lib_cells */$master] 0]
  }
  return $::clock_lib_cells($master)
}

proc clock_repeater {inst} {
  if {[[$inst getMaster] isBlock]} { return "" }
  set cell [clock_lib_cell $inst]
  if {$cell eq ""} { return "" }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return ""
}

proc clock_is_register {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  set cell [clock_lib_cell $inst]
  expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register clock pins of a clock, SRAMs left out
proc clock_register_pins {clock} {
  lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set pin
  }
}

# Mean late arrival of the rising edge, at the slow corner where there are two
proc clock_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {[llength $pins] ? $total / [llength $pins] : 0.0}
}

# The clock multiplexers are dont_touch, which is lifted while a pin moves
proc clock_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc clock_insert_before {iterm master name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  clock_reconnect $iterm $net
  lassign [clock_centre [[$iterm getInst] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

# The delay buffer right in front of a branch, if it has one
proc clock_delay_ahead {iterm prefix} {
  set driver [clock_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match ${prefix}_* [$driver getName]]} {
    return $driver
  }
  return NULL
}

proc clock_remove_ahead {iterm prefix} {
  set buffer [clock_delay_ahead $iterm $prefix]
  set source [[$buffer findITerm A] getNet]
  set branch [$iterm getNet]
  clock_reconnect $iterm $source
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  if {[llength [$branch getITerms]] == 0 && [llength [$branch getBTerms]] == 0} {
    odb::dbNet_destroy $branch
  }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Branches and the register pins that they serve are given by name, and the
# stage goes into the names of new buffers. The reference is the latest branch
# that has no delay buffer of its own, and it never gets one. Each round
# measures the means, takes a delay buffer out of every branch that is later
# than the reference by more than the tolerance, and puts one in front of every
# branch that is earlier by more than the tolerance. A buffer's delay is larger
# than the tolerance, so a branch is never moved back and forth: the loop ends
# when a round changes nothing. The update script runs after each round and
# brings placement and parasitics up to date. The count of buffers moved is
# returned.
proc clock_balance {label stage branches domains master tolerance update} {
  set prefix_of [dict map {name iterm} $branches { string cat $label _ $name }]
  set counter 0
  set changes 0
  set reference ""
  set moved [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set means [dict map {name pins} $domains { clock_mean_arrival $pins }]
    if {$reference eq ""} {
      dict for {name mean} $means {
        set ahead [clock_delay_ahead [dict get $branches $name] [dict get $prefix_of $name]]
        if {$ahead eq "NULL" && ($reference eq "" || $mean > [dict get $means $reference])} {
          set reference $name
        }
      }
      if {$reference eq ""} {
        utl::error FLW 913 "$label: every branch has a delay buffer, so no reference is left"
      }
    }
    set target [dict get $means $reference]
    puts "$label: [join [lmap {name mean} $means { format "%s %.1f ps" $name $mean }] {, }], reference $reference"

    set changed 0
    dict for {name mean} $means {
      if {$name eq $reference} continue
      set iterm [dict get $branches $name]
      set last [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0}]
      if {$mean - $target > $tolerance && [clock_delay_ahead $iterm [dict get $prefix_of $name]] ne "NULL"} {
        if {$last > 0} continue
        clock_remove_ahead $iterm [dict get $prefix_of $name]
        dict set moved $name -1
        incr changed
      } elseif {$target - $mean > $tolerance} {
        if {$last < 0} continue
        clock_insert_before $iterm $master [dict get $prefix_of $name]_$stage[incr counter]
        dict set moved $name 1
        incr changed
      }
    }
    if {!$changed} break
    incr changes $changed
    uplevel #0 $update
  }
  return $changes
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# The root of a tree is the first cell behind its multiplexer that is no delay
# buffer of the tree and no sink on the root (the divider).
proc clock_tree_branch {root_net prefix} {
  set net $root_net
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ${prefix}_* [$inst getName]]} {
        set next [clock_output_net $inst]
      } elseif {![clock_is_register $inst]} {
        return $iterm
      }
    }
    if {$next eq ""} { return NULL }
    set net $next
  }
}

# The multiplexer pins that scan_clk reaches through buffers, by the
# functional clock of each multiplexer's output
proc clock_scan_branches {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_repeater $inst] ne ""} {
        lappend queue [clock_output_net $inst]
        continue
      }
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      foreach clock [get_property $output clocks] {
        dict set found [get_name $clock] $iterm
      }
    }
  }
  return $found
}

# Each tree multiplexer by its functional clock
proc clock_multiplexers {} {
  set found {}
  dict for {clock iterm} [clock_scan_branches] {
    dict set found $clock [$iterm getInst]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Scan view
# ------------------------------------------------------------------------------
# With both modes loaded, an arrival is the latest over their scenes. For a
# functional measurement the shift mode's multiplexers select the functional
# clocks, which that mode does not define, so only the functional arrivals
# are left. The shift measurement uses the scan view in the functional mode.
proc clock_functional_view {on} {
  if {![info exists ::timing_modes_loaded]} return
  set_mode shift
  set_case_analysis [expr {$on ? 0 : 1}] [get_ports scan_mode]
  set_mode func
}

# In shift mode scan_clk reaches every register through the multiplexers. The
# timer is switched to that view and back with case analysis on scan_mode.
proc clock_scan_view {on} {
  if {$on} {
    set_case_analysis 1 [get_ports scan_mode]
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
  } else {
    delete_clock [get_clocks scan_clk]
    set_case_analysis 0 [get_ports scan_mode]
  }
}
