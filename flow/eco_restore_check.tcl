# ==============================================================================
# eco_restore_check.tcl
# Restore check patch on the release 1.1 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Fill goes first, so that the start cells are the design's own.
remove_fillers

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# The patch file names every edit. Nets whose pins change are routed again.
set new_insts    {}
set touched_nets [dict create]
set specials     {}
set removed      0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# The database keeps the brackets of a register's name escaped, as read from
# the netlist, so new names are escaped the same way.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc eco_create {name master_name} {
  set name [db_name $name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "ECO: no cell $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 931 "ECO: instance $name exists already"
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 932 "ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 934 "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_connect {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 935 "ECO: no net $net_name"
  }
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_special {inst_name pin kind argument} {
  lappend ::specials [list [eco_iterm $inst_name $pin] $kind $argument]
}

# A net that the patch or the repair leaves with no pin at all, such as the
# output net of a removed cell, is deleted with its cells rather than kept as
# a dead wire in the database, the DEF and the netlist. Nets that the ECO did
# not touch are left as they are.
proc sweep_dead_nets {step} {
  set swept 0
  dict for {name net} $::touched_nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    dict unset ::touched_nets $name
    incr swept
  }
  puts "ECO: $swept nets without pins deleted $step"
  return $swept
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 936 "ECO: no instance $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO_PATCH)
puts "ECO: [llength $new_insts] cells added, $removed removed, [llength $specials] pins to join"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it shares nets
# with. Cells joined only to new cells follow the others over a few rounds.
set place_of [dict create]
foreach inst $new_insts {
  dict set place_of [$inst getName] {}
}
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set name [$peer getName]
        if {[dict exists $place_of $name]} {
          set point [dict get $place_of $name]
          if {![llength $point]} continue
        } else {
          set point [centre $peer]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      dict set next [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      dict set next [$inst getName] [dict get $place_of [$inst getName]]
    }
  }
  set place_of $next
}
foreach inst $new_insts {
  set point [dict get $place_of [$inst getName]]
  if {![llength $point]} {
    utl::error FLW 937 "ECO: [$inst getName] shares no net with a placed cell"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# As in scan stitching, the multiplexer at the root of a functional tree names
# the domain, and the walk goes back through clock gates and buffers.
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {[string match AO22* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return [$inst getName] }
  }
}

# ------------------------------------------------------------------------------
# Clocks of new registers
# ------------------------------------------------------------------------------
# A new register takes the leaf net of its clock's tree whose nearest register
# stands closest, so that it arrives with its neighbours. A leaf is a net that
# drives registers only, since a net higher in the tree arrives far earlier.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF|HB)} $master]} {
        incr other
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [centre $inst]
      } else {
        incr other
      }
    }
    if {[llength $sinks] >= 4 && !$other} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# New registers get leaf buffers of their own, eight registers at most each,
# grouped by place. Each buffer is the same cell as the nearest leaf buffer
# and hangs on that buffer's input net, so that its registers arrive with
# the leaf's, and no start leaf takes more load.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set groups [dict create]
foreach special $specials {
  lassign $special iterm kind argument
  if {$kind ne "clock_leaf"} continue
  lassign [centre [$iterm getInst]] x y
  set cell [expr {round(8.0 * $micron)}]
  dict lappend groups [list $argument [expr {$x / $cell}] [expr {$y / $cell}]] $iterm
}

set leaf_buffers 0
set joined_clocks 0
set leaves_of [dict create]
dict for {key iterms} $groups {
  set argument [lindex $key 0]
  set root [$block findNet $argument]
  if {$root eq "NULL"} {
    utl::error FLW 938 "ECO: no clock net $argument"
  }
  if {![dict exists $leaves_of $argument]} {
    dict set leaves_of $argument [tree_leaves $root]
  }
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set members [lrange $iterms $first [expr {$first + 7}]]
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best {}
    foreach leaf [dict get $leaves_of $argument] {
      set leaf_driver [driver_of [lindex $leaf 0]]
      if {$leaf_driver eq "NULL"} continue
      set gap [distance $here [centre $leaf_driver]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $leaf_driver]
      }
    }
    if {![llength $best]} {
      utl::error FLW 939 "ECO: the tree of $argument has no register leaf"
    }
    set leaf_driver [lindex $best 1]
    set parent [[$leaf_driver findITerm A] getNet]
    set name clkbuf_restore_$leaf_buffers
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block clknet_restore_$leaf_buffers]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
      incr joined_clocks
    }
    $buffer setLocation {*}$here
    $buffer setPlacementStatus PLACED
    dict set place_of $name $here
    lappend new_insts $buffer
    touch $parent
    touch $net
    incr leaf_buffers
  }
}
puts "ECO: $joined_clocks new registers on $leaf_buffers new leaf buffers"

# ------------------------------------------------------------------------------
# Scan enables
# ------------------------------------------------------------------------------
# Each new scan pin takes the scan_en tree net of the nearest start register.
set enable_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} continue
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend enable_nets [list [centre $inst] [$se getNet]]
}
set joined_enables 0
foreach special $specials {
  lassign $special iterm kind argument
  if {$kind ne "scan_enable"} continue
  set here [centre [$iterm getInst]]
  set best {}
  foreach entry $enable_nets {
    lassign $entry point net
    set gap [distance $here $point]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  $iterm connect [lindex $best 1]
  touch [lindex $best 1]
  incr joined_enables
}
puts "ECO: $joined_enables pins joined to the scan_en tree"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are traced from their scan inputs through buffers, inverters and
# lockup latches. A new register goes between two start registers of its own
# domain, into the chain that keeps all 16 within one register of each other,
# where it lengthens the chain least.
proc cell_kind {inst} {
  switch -regexp -- [[$inst getMaster] getName] {
    {^SDF[HL]x\d+_}    { return flop }
    {^DLLx\d+_}        { return latch }
    {^(BUF|HB)\w*_}    { return buffer }
    {^INV\w*_}         { return inverter }
    default            { return other }
  }
}

proc scan_ends {net depth} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend ends [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      flop {
        if {$pin eq "SI"} { lappend ends [list flop $iterm] }
      }
      latch {
        if {$pin eq "D"} { lappend ends [list latch $iterm] }
      }
      buffer - inverter {
        if {$depth < 8} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend ends {*}[scan_ends [$out getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return $ends
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous port
  set links {}
  while 1 {
    set ends [scan_ends $net 0]
    if {[llength $ends] != 1} {
      utl::error FLW 940 "ECO: chain $chain forks or ends after [llength $links] links"
    }
    lassign [lindex $ends 0] type object
    if {$type eq "port"} break
    set inst [$object getInst]
    lappend links [list $previous $object]
    set previous [expr {$type eq "flop" ? $inst : "latch"}]
    set net [output_of $inst]
  }
  lappend chains $links
}

set new_flops {}
foreach special $specials {
  lassign $special iterm kind argument
  if {$kind eq "scan_chain"} { lappend new_flops [$iterm getInst] }
}
set lengths {}
foreach links $chains {
  set flops 0
  foreach link $links {
    if {[cell_kind [[lindex $link 1] getInst]] eq "flop"} { incr flops }
  }
  lappend lengths $flops
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set floor [expr {$total / 16}]
set over  [expr {$total % 16}]
set quota {}
set order [lsort -integer -decreasing -indices $lengths]
set targets [lrepeat 16 $floor]
foreach chain [lrange $order 0 [expr {$over - 1}]] {
  lset targets $chain [expr {$floor + 1}]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set room [expr {[lindex $targets $chain] - [lindex $lengths $chain]}]
  if {$room < 0} {
    utl::error FLW 941 "ECO: chain $chain is already longer than a balanced share"
  }
  lappend quota $room
}
puts "ECO: chain lengths [lsort -integer -unique $lengths] before, [llength $new_flops] registers to stitch"

# Cost of each new register at each chain: the detour through it at the best
# link between two start registers of its domain
set costs {}
foreach flop $new_flops {
  set domain [clock_root [$flop findITerm CLK]]
  set here [centre $flop]
  for {set chain 0} {$chain < 16} {incr chain} {
    set best {}
    foreach link [lindex $chains $chain] {
      lassign $link previous iterm
      if {$previous in {port latch}} continue
      set next [$iterm getInst]
      if {![dict exists $start_insts [$next getName]]} continue
      set from [centre $previous]
      set to   [centre $next]
      set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
      if {[llength $best] && $detour >= [lindex $best 0]} continue
      if {[clock_root [$next findITerm CLK]] ne $domain || [clock_root [$previous findITerm CLK]] ne $domain} continue
      set best [list $detour $iterm]
    }
    if {[llength $best]} {
      lappend costs [list [lindex $best 0] $flop $chain [lindex $best 1]]
    }
  }
}

set reach [lrepeat 16 0]
foreach entry $costs {
  set chain [lindex $entry 2]
  lset reach $chain [expr {[lindex $reach $chain] + 1}]
}
puts "ECO: quota by chain $quota, new registers that reach each chain $reach"

# Lockup latch on the clock of the launching register, beside it
proc eco_lockup {launch net} {
  regexp {_75t_(\w+)$} [[$launch getMaster] getName] -> vt
  set name scan_lockup_restore_$::lockups
  set latch [odb::dbInst_create $::block [$::db findMaster DLLx1_ASAP7_75t_$vt] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $::block ${name}_net]
  [$latch findITerm Q] connect $output
  lassign [centre $launch] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  dict set ::place_of $name [list $x $y]
  lappend ::new_insts $latch
  touch $net
  touch [[$launch findITerm CLK] getNet]
  incr ::lockups
  return $output
}

set placed_flops [dict create]
foreach entry [lsort -integer -index 0 $costs] {
  lassign $entry detour flop chain iterm
  if {[dict exists $placed_flops [$flop getName]] || [lindex $quota $chain] == 0} continue
  set link_net [$iterm getNet]
  set si [$flop findITerm SI]
  $si connect $link_net
  $iterm disconnect
  $iterm connect [output_of $flop]
  touch $link_net
  touch [output_of $flop]
  lset quota $chain [expr {[lindex $quota $chain] - 1}]
  dict set placed_flops [$flop getName] $chain
}
# A chain without two neighbouring start registers of the new registers'
# domain takes its share as one run, between lockup latches on the launching
# clock where the domain changes, at the link where that run adds least.
set left_flops {}
foreach flop $new_flops {
  if {![dict exists $placed_flops [$flop getName]]} { lappend left_flops $flop }
}
set lockups 0
for {set chain 0} {$chain < 16} {incr chain} {
  set count [lindex $quota $chain]
  if {$count == 0 || ![llength $left_flops]} continue
  set run [lrange $left_flops 0 [expr {$count - 1}]]
  set left_flops [lrange $left_flops $count end]
  set first [centre [lindex $run 0]]
  set last  [centre [lindex $run end]]
  set best {}
  foreach link [lindex $chains $chain] {
    lassign $link previous iterm
    if {$previous in {port latch}} continue
    set from [centre $previous]
    set to   [centre [$iterm getInst]]
    set detour [expr {[distance $from $first] + [distance $last $to] - [distance $from $to]}]
    if {![llength $best] || $detour < [lindex $best 0]} {
      set best [list $detour $previous $iterm]
    }
  }
  if {![llength $best]} {
    utl::error FLW 942 "ECO: chain $chain has no link after a register"
  }
  lassign $best detour previous iterm
  set domain [clock_root [[lindex $run 0] findITerm CLK]]
  set link_net [$iterm getNet]
  set launch $previous
  if {[clock_root [$previous findITerm CLK]] ne $domain} {
    set link_net [eco_lockup $previous $link_net]
  }
  foreach flop $run {
    [$flop findITerm SI] connect $link_net
    touch $link_net
    set link_net [output_of $flop]
    dict set placed_flops [$flop getName] $chain
  }
  $iterm disconnect
  if {[clock_root [[$iterm getInst] findITerm CLK]] ne $domain} {
    set link_net [eco_lockup [lindex $run end] $link_net]
  }
  $iterm connect $link_net
  touch $link_net
  lset quota $chain 0
  puts "ECO: chain $chain takes a run of $count new registers after [$previous getName]"
}
if {[dict size $placed_flops] != [llength $new_flops]} {
  utl::error FLW 943 "ECO: [expr {[llength $new_flops] - [dict size $placed_flops]}] new registers found no chain"
}
puts "ECO: [dict size $placed_flops] new registers stitched into chains"

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
# Start cells are locked from here until the database is written, so that
# legalizing, repair and fill move only new cells.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_connect
check_placement -verbose

set moved 0
foreach inst $new_insts {
  lassign [dict get $place_of [$inst getName]] x y
  lassign [centre $inst] x2 y2
  set moved [expr {max($moved, abs($x2 - $x) + abs($y2 - $y))}]
}
puts [format "ECO: new cells placed, largest move from the first place %.1f um" [expr {double($moved) / $micron}]]

# ------------------------------------------------------------------------------
# Repair of the changed paths
# ------------------------------------------------------------------------------
# Start cells and the nets that kept their pins are left untouched, so that
# repair can only size and buffer what the patch added or joined.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $touched_nets $name]} {
    $net setDoNotTouch 1
  }
}

source $::env(FLOW_DIR)/modes.tcl
timing_modes
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  puts [format "ECO: %s placed, worst setup %.1f ps, worst hold %.1f ps" $mode \
    [worst_slack -max] [worst_slack -min]]
}
set_mode func
source $::env(ECO_REPAIR_TCL)
eco_repair_placed
detailed_placement
# Repair may replace new cells, so the list of new cells is taken again.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
check_placement -verbose
puts "ECO: [llength $new_insts] new cells after repair"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
sweep_dead_nets "before routing"
set rerouted 0
dict for {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_restore_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_restore_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 944 "ECO: the layout has unrouted nets"
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
eco_repair_routed
sweep_dead_nets "after the routed repair"

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    $inst setPlacementStatus [dict get $start_insts $name]
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: database written"
