# ==============================================================================
# post_cts.tcl
# Sinks back on the tree, branches balanced, repair
# ==============================================================================

source $::env(FLOW_DIR)/clock_balance.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Divider on the root
# ------------------------------------------------------------------------------
set root_mux [$block findInst $::clock_root_mux]
set root_net [clock_output_net $root_mux]
lassign $::clock_root_divider divider_name divider_pin
[[$block findInst $divider_name] findITerm $divider_pin] connect $root_net

# ------------------------------------------------------------------------------
# SRAM clock gates on register leaves
# ------------------------------------------------------------------------------
# From the net that a gate was on, the tree is followed through buffers and an
# even number of inverters, never through a clock gate. A leaf is a net that
# drives register clock pins. Each SRAM's gate then takes the place of a leaf
# buffer: it hangs on the input net of the leaf driver that stands nearest the
# SRAM clock pin, halfway between the two, so that the gate's delay stands in
# for the leaf buffer's and the SRAM sees about the arrival of the registers.
proc tree_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [clock_repeater $inst] {
        buffer   { lappend queue [list [clock_output_net $inst] $parity] }
        inverter { lappend queue [list [clock_output_net $inst] [expr {!$parity}]] }
        default  { if {[clock_is_register $inst]} { incr registers } }
      }
    }
    if {$registers && !$parity} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sram_leaves {}
foreach entry $::clock_sram_gates {
  lassign $entry gate_name sram_name pin_name net_name
  set gate  [$block findInst $gate_name]
  set iterm [[$block findInst $sram_name] findITerm $pin_name]
  lassign [clock_centre [$iterm getBBox]] pin_x pin_y

  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [clock_driver $leaf]
    if {$driver eq "NULL" || [clock_repeater $driver] ne "buffer"} continue
    lassign [clock_centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf $driver]
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "Clock tree: no register leaf found for $sram_name"
  }
  lassign $best distance leaf driver

  set parent [[$driver findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  lassign [clock_centre [$driver getBBox]] driver_x driver_y
  $gate setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $gate setPlacementStatus PLACED
  lappend sram_leaves [list $gate $iterm $leaf $driver]
  puts [format "Clock tree: %-40s on %s, beside %s, %.1f um away" $sram_name $gate_name \
    [$driver getName] [expr {double($distance) / $micron}]]
}
detailed_placement
estimate_parasitics -placement

# The gate's cell, of every drive and threshold, and its net, the leaf
# driver's input or the net one tree level higher, are the pair whose arrival
# at the SRAM comes nearest to that of the leaf's registers at both corners.
# Even the strongest gate is slower than a leaf buffer, so a gate far from
# its leaf may need the higher net. A late SRAM clock costs the read stage at
# SS and an early one the input hold at FF, so a gap of more than 10 ps at
# either corner stops the flow.
set gate_cells {}
foreach vt {SL L R} {
  foreach drive {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    lappend gate_cells ${drive}_ASAP7_75t_$vt
  }
}
foreach entry $sram_leaves {
  lassign $entry gate iterm leaf driver
  set registers {}
  foreach load [$leaf getITerms] {
    if {[$load isInputSignal] && [clock_is_register [$load getInst]]} {
      lappend registers [clock_sta_pin $load]
    }
  }
  set late_target  [clock_mean_arrival $registers]
  set early_target 0.0
  foreach pin $registers {
    set early_target [expr {$early_target + [get_property $pin arrival_min_rise]}]
  }
  set early_target [expr {$early_target / [llength $registers]}]
  set sram_pin [clock_sta_pin $iterm]
  set nets [list [[$driver findITerm A] getNet]]
  set upper [clock_driver [lindex $nets 0]]
  if {$upper ne "NULL" && [clock_repeater $upper] eq "buffer"} {
    lappend nets [[$upper findITerm A] getNet]
  }
  set best ""
  foreach net $nets {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    foreach cell $gate_cells {
      $gate swapMaster [[ord::get_db] findMaster $cell]
      set late  [expr {[get_property $sram_pin arrival_max_rise] - $late_target}]
      set early [expr {[get_property $sram_pin arrival_min_rise] - $early_target}]
      set worst [expr {max(abs($late), abs($early))}]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $cell $net $late $early]
      }
    }
  }
  lassign $best worst cell net late early
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  $gate swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  $gate setDoNotTouch 1
  puts [format "Clock tree: %-40s %s on %s, %+.1f ps late at the slow corner, %+.1f ps at the fast corner" \
    [[$iterm getInst] getName] $cell [$net getName] $late $early]
  if {$worst > 10.0} {
    utl::error FLW 913 "Clock tree: the clock gate of [[$iterm getInst] getName] misses its leaf registers by more than 10 ps"
  }
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# clk_core against clk_ctl
# ------------------------------------------------------------------------------
# clk_core and clk_ctl are timed against each other both ways, so their
# registers must see the same mean arrival. Delay buffers go in at the root of
# the earlier tree. The divider stays ahead of those of clk_core.
set update_placed {
  detailed_placement
  estimate_parasitics -placement
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set multiplexers [clock_multiplexers]
set tree_branches {}
set tree_domains  {}
foreach clock {clk_core clk_ctl} {
  set root [clock_output_net [dict get $multiplexers $clock]]
  dict set tree_branches $clock [clock_tree_branch $root clock_delay_$clock]
  dict set tree_domains  $clock [clock_register_pins $clock]
}
clock_balance clock_delay cts $tree_branches $tree_domains $delay_master 10.0 $update_placed

# ------------------------------------------------------------------------------
# Scan clock branches
# ------------------------------------------------------------------------------
# In shift mode scan_clk enters every tree at its multiplexer. The port stands
# beside the clk_core and clk_ctl multiplexers and drives them directly. The
# buffers that placement put on scan_clk give way to a chain of inverter pairs
# from the port to each farther multiplexer, about 45 um a stage, which is
# faster than a buffer chain. The chains run along the north edge and then
# down, and turn south short of the eFuse keep-out. Delay buffers then go in
# front of the earlier branches until every tree's registers see scan_clk
# within 10 ps of the latest tree's mean.
proc path_points {corners step} {
  set legs {}
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int(ceil($length / $step))}]
  if {$count % 2} { incr count }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach leg $legs {
      lassign $leg from to span
      if {$along <= $span} break
      set along [expr {$along - $span}]
    }
    set share [expr {$span > 0 ? $along / $span : 0.0}]
    lappend points [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                         [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
  }
  return $points
}

set scan_branches [clock_scan_branches]
set scan_domains  {}
dict for {clock iterm} $scan_branches {
  dict set scan_domains $clock [clock_register_pins $clock]
}

# Placement's buffers out
set scan_port [$block findBTerm scan_clk]
set scan_net  [$scan_port getNet]
set queue [list $scan_net]
set scan_repeaters {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_repeater [$iterm getInst]] ne ""} {
      lappend queue [clock_output_net [$iterm getInst]]
      lappend scan_repeaters [$iterm getInst]
    }
  }
}
dict for {clock iterm} $scan_branches {
  clock_reconnect $iterm $scan_net
}
foreach inst $scan_repeaters {
  set net [clock_output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# One chain a far branch
set chain_master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
set chain_step   [expr {45 * $micron}]
set port_point   [clock_centre [[lindex [$scan_port getBPins] 0] getBBox]]
set turn_x       [expr {[[$block getDieArea] xMax] - round(38 * $micron)}]
dict for {clock iterm} $scan_branches {
  set target [clock_centre [[$iterm getInst] getBBox]]
  lassign $port_point x1 y1
  lassign $target x2 y2
  if {abs($x2 - $x1) + abs($y2 - $y1) < $chain_step} continue
  set corner_x [expr {min($x2, $turn_x)}]
  set corners [list $port_point [list $corner_x $y1] [list $corner_x $y2] $target]
  set stage 0
  foreach point [lreverse [path_points $corners $chain_step]] {
    set inverter [clock_insert_before $iterm $chain_master scan_clk_chain_${clock}_$stage]
    $inverter setLocation {*}$point
    incr stage
    set iterm [$inverter findITerm A]
  }
  puts "Clock tree: scan_clk to the $clock multiplexer through $stage inverters"
}
detailed_placement

clock_scan_view 1
estimate_parasitics -placement
clock_balance scan_delay cts $scan_branches $scan_domains $delay_master 10.0 $update_placed
clock_scan_view 0

source $::env(FLOW_DIR)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now.
# Both modes are timed from here on.
source $::env(FLOW_DIR)/modes.tcl
timing_modes

# ------------------------------------------------------------------------------
# clk_ctl_out in shift mode
# ------------------------------------------------------------------------------
# In shift mode clk_ctl_out carries the divider's scan bit, launched from the
# root of the clk_core tree and so well ahead of the mean register arrival
# that the port budget counts from. Delay buffers in front of the port's own
# buffer meet that hold check. The AXI4-Lite budgets count from the
# clk_ctl_out pin and move with it, and the clk_ctl tree is not touched.
set ctl_out_margin 25.0
set ctl_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ctl_out_input  [[clock_driver [[$block findBTerm clk_ctl_out] getNet]] findITerm A]
set_mode shift
for {set stage 0} {$stage < 25} {incr stage} {
  estimate_parasitics -placement
  set path [find_timing_paths -to [get_ports clk_ctl_out] -path_delay min]
  if {![llength $path]} {
    utl::error FLW 912 "Clock tree: no shift-mode hold path to clk_ctl_out"
  }
  puts [format "Clock tree: clk_ctl_out shift hold slack %.1f ps" [get_property $path slack]]
  if {[get_property $path slack] >= $ctl_out_margin} break
  if {$stage == 24} {
    utl::error FLW 914 "Clock tree: clk_ctl_out shift hold below $ctl_out_margin ps after 24 delay buffers"
  }
  clock_insert_before $ctl_out_input $ctl_out_master ctl_out_delay_$stage
}
set_mode func
puts [format "Clock tree: %d delay buffers ahead of clk_ctl_out" $stage]
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper

# scan_mode and scan_en are constant under case analysis in both modes, so
# repair takes their nets as untimed, and a delay cell sized onto one of them
# can drive a long wire far over the slew limit that sign-off judges there.
# Their nets are repaired for slew and load with the case analysis lifted.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design
set_mode shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
