# ==============================================================================
# eco_scan_inputs.tcl
# Port buffers at scan input pins, released layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A scan input passes when its net has one load, a buffer or delay cell within
# this distance of the pin centre. The buffer is the one that scan stitching uses.
set buffer_limit  [expr {round(10.0 * $micron)}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_width  [$buffer_master getWidth]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# ------------------------------------------------------------------------------
# Scan inputs far from their first buffer
# ------------------------------------------------------------------------------
set affected {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
  set net [$bterm getNet]
  lassign [box_centre [$bterm getBBox]] pin_x pin_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set first [[lindex $loads 0] getInst]
  lassign [box_centre [$first getBBox]] load_x load_y
  set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set master [[$first getMaster] getName]
  set kept [expr {[llength $loads] == 1 && [regexp {^(BUF|HB)} $master] && $distance <= $buffer_limit}]
  puts [format "ECO: %-12s first cell %-28s %-22s %7.1f um%s" $name [$first getName] $master \
    [expr {double($distance) / $micron}] [expr {$kept ? "" : ", gets a port buffer"}]]
  if {!$kept} {
    lappend affected [list $bterm $chain $pin_x $pin_y]
  }
}
if {![llength $affected]} {
  utl::error FLW 920 "ECO: every scan input already has its buffer at the pin"
}

# ------------------------------------------------------------------------------
# Timing of the scan input paths
# ------------------------------------------------------------------------------
# Shift mode at both corners of the flow, on extracted wires. The constraints
# are read after extraction, since their port budgets count from the register
# arrivals. The flow's own session resolves those budgets to other registers
# than the sign-off timing does, so the changed paths are judged against their
# own slack before the change, not against the sign-off figures.
proc scan_input_slacks {affected} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  if {![info exists ::timing_modes_loaded]} {
    timing_modes
  }
  set_mode shift
  set slacks {}
  foreach entry $affected {
    set port [get_ports [[lindex $entry 0] getName]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$path eq ""} {
        utl::error FLW 926 "ECO: no shift-mode $side path from [get_full_name $port]"
      }
      dict set slacks [get_full_name $port],$side [get_property $path slack]
    }
  }
  set_mode func
  return $slacks
}

source $::env(FLOW_DIR)/modes.tcl
define_process_corner -ext_model_index 0 X
set slacks_before [scan_input_slacks $affected]

# ------------------------------------------------------------------------------
# Fill spans
# ------------------------------------------------------------------------------
# Runs of abutting fill cells in each row. A buffer takes the fill under it,
# and the rest of each removed fill cell is filled again with the largest fill
# cells of the same threshold voltage.
proc fill_spans {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![inst_is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set spans {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set span {}
    foreach cell $cells {
      lassign $cell x1 x2 inst
      if {[llength $span] && [lindex $span 1] == $x1} {
        lset span 1 $x2
        lset span 3 [concat [lindex $span 3] [list $inst]]
      } else {
        if {[llength $span]} { lappend spans [linsert $span 0 $y] }
        set span [list $x1 $x2 [$inst getOrient] [list $inst]]
      }
    }
    if {[llength $span]} { lappend spans [linsert $span 0 $y] }
  }
  return $spans
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach master_name $::env(FILL_CELLS) {
  set master [$db findMaster $master_name]
  if {$master ne "NULL"} { lappend fill_masters $master }
}

# Fill cells of one flavour, widest first
proc fill_gap {block masters flavour x1 x2 y orient prefix} {
  set chosen {}
  foreach master $masters {
    if {[string match *_$flavour [$master getName]]} {
      lappend chosen [list [$master getWidth] $master]
    }
  }
  set chosen [lsort -integer -decreasing -index 0 $chosen]
  set added 0
  set x $x1
  while {$x < $x2} {
    set placed 0
    foreach entry $chosen {
      lassign $entry width master
      if {$x + $width > $x2} continue
      set inst [odb::dbInst_create $block $master ${prefix}_$x]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      incr added
      set placed 1
      break
    }
    if {!$placed} {
      utl::error FLW 921 "ECO: a gap of [expr {$x2 - $x}] dbu at $x $y takes no fill cell"
    }
  }
  return $added
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# The global router follows every edit from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Each buffer takes the fill span position nearest its pin, on the site grid.
# The pin net then ends at the buffer, and the buffer drives the old loads.
set eco_nets {}
set removed_fill {}
set added_fill 0
foreach entry $affected {
  lassign $entry bterm chain pin_x pin_y
  set best {}
  foreach span [fill_spans $block] {
    lassign $span y x1 x2 orient cells
    if {$x2 - $x1 < $buffer_width} continue
    set x [expr {min(max($pin_x - $buffer_width / 2, $x1), $x2 - $buffer_width)}]
    set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
    set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $orient $cells]
    }
  }
  if {![llength $best]} {
    utl::error FLW 922 "ECO: no fill span for the buffer of [$bterm getName]"
  }
  lassign $best distance x y orient cells
  if {$distance > $buffer_limit} {
    utl::error FLW 923 "ECO: the nearest fill span lies [expr {double($distance) / $micron}] um from [$bterm getName]"
  }

  # Fill under the buffer out, the rest of those fill cells in again
  set x2 [expr {$x + $buffer_width}]
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x2} continue
    set flavour [lindex [split [[$inst getMaster] getName] _] end]
    set left  [list [$box xMin] $x]
    set right [list $x2 [$box xMax]]
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
    foreach gap [list $left $right] {
      lassign $gap gap_x1 gap_x2
      if {$gap_x2 > $gap_x1} {
        incr added_fill [fill_gap $block $fill_masters $flavour $gap_x1 $gap_x2 $y $orient ECO_FILLER_${chain}]
      }
    }
  }

  set net  [$bterm getNet]
  set name scan_in_buffer_$chain
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 924 "ECO: $name or its net exists already"
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $link
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  lappend eco_nets $net $link
  puts [format "ECO: %s placed at %.3f %.3f, %.1f um from [$bterm getName]" $name \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] [expr {double($distance) / $micron}]]
}
puts "ECO: [llength $affected] buffers added, [llength $removed_fill] fill cells replaced by $added_fill"
puts "ECO: fill cells replaced: [join $removed_fill { }]"

global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 925 "ECO: the layout has unrouted nets"
}

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------
# A changed path needs repair only if it lost slack and fell below the flow's
# margins, 0 ps for setup and 10 ps for hold.
set slacks_after [scan_input_slacks $affected]
set needs_repair {}
dict for {key after} $slacks_after {
  lassign [split $key ,] port side
  set before [dict get $slacks_before $key]
  set margin [expr {$side eq "max" ? 0.0 : 10.0}]
  puts [format "ECO: %-12s shift %s slack %7.1f ps, %7.1f ps before" $port $side $after $before]
  if {$after < $before && $after < $margin} {
    lappend needs_repair $key
  }
}
if {[llength $needs_repair]} {
  utl::error FLW 927 "ECO: changed paths lost slack below the margins: [join $needs_repair {, }]"
}
puts "ECO: changed paths need no repair"

# ------------------------------------------------------------------------------
# Database for the final report
# ------------------------------------------------------------------------------
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: database written"
