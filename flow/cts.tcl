# ==============================================================================
# cts.tcl
# Clock roots and sinks prepared for the tree
# ==============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# Clock trunks are routed on M5 and above, so their estimate takes M5's values
# in place of the platform's mean over all layers.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Roots beside their ports
# ------------------------------------------------------------------------------
# Global placement does not weigh clock nets, so the scan multiplexer at each
# tree root can end up far from its clock port. Each multiplexer, with its
# select inverter, is moved to its port. The clk_ctl divider, its clock
# buffers and its multiplexer go beside the clk_core port.
proc clock_root_location {port_name} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set inset  [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set box    [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

# Every cell of the wrapper that holds the instance
proc wrapper_cells {inst} {
  set prefix [regsub {\.[^.]+$} [$inst getName] {}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [$other getName]] == 0} {
      lappend found $other
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_load {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  [lindex [$net getITerms] 0] getInst
}

proc move_cells {insts location} {
  foreach inst $insts {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts [format "Clock root: %-48s to %.2f %.2f" [$inst getName] \
      {*}[lmap value $location { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]]
  }
}

set core_mux [port_load clk_core]
move_cells [wrapper_cells $core_mux] [clock_root_location clk_core]
move_cells [wrapper_cells [port_load clk_cfg]] [clock_root_location clk_cfg]
move_cells [wrapper_cells [port_load clk_noc]] [clock_root_location clk_noc]

# clk_ctl is defined on the output of the divider's buffer
set ctl_source  [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks clk_ctl] sources]]]
set ctl_divided [[$ctl_source findITerm Y] getNet]

# The divider flip-flop can reach the buffer through an inverter, which moves
# with it.
set divider_path {}
set divider [net_driver [[$ctl_source findITerm A] getNet]]
while {![[$divider getMaster] isSequential]} {
  lappend divider_path $divider
  set divider [net_driver [[$divider findITerm A] getNet]]
}
lappend divider_path $divider
set ctl_cells [list {*}$divider_path {*}[wrapper_cells $ctl_source]]

# The scan multiplexer and the output buffer of clk_ctl
foreach iterm [$ctl_divided getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ctl_cells {*}[wrapper_cells [$iterm getInst]]
  }
}
move_cells [lsort -unique $ctl_cells] [clock_root_location clk_core]

# The divider's outputs also feed its scan successor and core logic, which
# stay where they were placed. A buffer beside the divider takes those loads,
# so that the long wires to them stay out of the clk_ctl path.
set tap_index 0
foreach inst $divider_path {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set far {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $ctl_cells [$load getInst]] < 0} {
        lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $far]} continue
    set name clock_root_tap_$tap_index
    set tap [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $far -buffer_name $name -net_name $name \
      -location [lmap value [clock_root_location clk_core] { expr {double($value) / $micron} }]]
    [sta::sta_to_db_inst $tap] setDoNotTouch 1
    incr tap_index
  }
}

# The cells between each port and its tree, and those of the divider, are the
# synthesized RVT sizes. They take SLVT cells of a drive that suits the clock
# path, since every picosecond there adds to the insertion delay.
set root_sizes {AO22 AO22x2 BUF BUFx4 INV INVx2 SDFH SDFHx2}
set root_cells [list {*}$ctl_cells $core_mux [port_load clk_cfg] [port_load clk_noc]]
foreach inst [lsort -unique $root_cells] {
  set master [[$inst getMaster] getName]
  if {[string match *select_inv* [$inst getName]]} continue
  if {![regexp {^([A-Z0-9]+?)x} $master -> family] || ![dict exists $root_sizes $family]} continue
  set faster [[ord::get_db] findMaster [dict get $root_sizes $family]_ASAP7_75t_SL]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  $inst setDoNotTouch $kept
  puts "Clock root: [$inst getName] from $master to [$faster getName]"
}

detailed_placement

# ------------------------------------------------------------------------------
# Sinks kept off the tree
# ------------------------------------------------------------------------------
# The divider is clocked from the clk_core root ahead of the balanced tree, so
# that clk_ctl does not carry a whole clk_core insertion delay. Each SRAM clock
# comes from a clock gate of its own, which the tree would balance against the
# registers only coarsely, so the gate comes off the tree now and is hung on a
# register leaf afterwards. The names are kept for the post-tree script.
set divider_clock [$divider findITerm CLK]
set ::clock_root_mux      [$core_mux getName]
set ::clock_root_divider  [list [$divider getName] [[$divider_clock getMTerm] getName]]
$divider_clock disconnect

set ::clock_sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate  [net_driver [$iterm getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 912 "Clock tree: [$inst getName] is not clocked by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::clock_sram_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
      [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "Clock tree: divider [$divider getName] and [llength $::clock_sram_gates] SRAM clock gates kept off the tree"
