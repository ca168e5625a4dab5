# ==============================================================================
# port_buffers.tcl
# One fixed buffer beside each data port
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# The clock ports are left to the clock trees.
set clock_ports  {clk_core clk_cfg clk_noc scan_clk clk_ctl_out}
set port_buffer  BUFx4_ASAP7_75t_L
set reach        [expr {round(8.0 * $micron)}]

proc port_is_buffer {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(BUF|HB)} [$master getName]] && [$master findMTerm A] ne "NULL" &&
        [$master findMTerm Y] ne "NULL"}
}

proc port_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves an iterm to another net. The clock multiplexers on scan_mode are
# dont_touch, and a marked instance keeps its connections, so the mark is
# lifted for the move and set again.
proc port_move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# ------------------------------------------------------------------------------
# Buffer of each port
# ------------------------------------------------------------------------------
# An input's net must reach one buffer input alone, and an output's net one
# buffer output alone. Any other port gets a new buffer between the pin and
# all that its net reached: scan_en, whose tree starts at the port, scan_mode,
# which buffer_ports leaves alone under case analysis, and the outputs tied to
# constants.
#
# The scan outputs get a buffer of their own too. scan_out_buffer_N stays at
# the last register of its chain, where the scan order after the tree looks
# for the chain's end. Moved to the pin, it would leave a long link from the
# last register, which repair fills with delay cells.
set buffers  {}
set inserted 0
set index    0
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $port]
  if {[$bterm getSigType] ne "SIGNAL" || $port in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::error FLW 916 "Port buffers: $port is not connected"
  }
  if {[llength [$net getBTerms]] > 1} {
    utl::error FLW 917 "Port buffers: $port shares its net with another port"
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pin   [expr {$input ? "A" : "Y"}]

  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getName] eq $pin &&
      [port_is_buffer [[lindex $iterms 0] getInst]] &&
      ![string match scan_out_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
    lappend buffers [list $bterm [[lindex $iterms 0] getInst] found]
    continue
  }

  while {[$block findInst port_buffer_$index] ne "NULL"} { incr index }
  set name   port_buffer_$index
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    port_move_iterm $iterm $inner
  }
  [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
  [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
  $net setDoNotTouch $net_kept
  lappend buffers [list $bterm $buffer inserted]
  incr inserted
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
# Once marked, a port buffer is never sized by repair. A delay cell that
# placement left on a port would add its delay to the port budget for good, so
# it becomes a BUFx2 of its threshold now.
set sized 0
foreach entry $buffers {
  set buffer [lindex $entry 1]
  set master [[$buffer getMaster] getName]
  if {![regexp {^HB\w+_ASAP7_75t_(\w+)$} $master -> vt]} continue
  $buffer setDoNotTouch 0
  $buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
  incr sized
}

# ------------------------------------------------------------------------------
# Free room in the rows
# ------------------------------------------------------------------------------
# Rows are looked up by their y. Fixed cells, blocks with their halos and
# placement blockages take room; the placed cells give way at legalization.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] \
    [$row getOrient]]
}
set row_base  [tcl::mathfunc::min {*}[dict keys $rows]]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_row_span {base pitch y0 y1} {
  set first [expr {$base + int(floor(double($y0 - $base) / $pitch)) * $pitch}]
  set found {}
  for {set y $first} {$y < $y1} {incr y $pitch} {
    if {$y + $pitch > $y0} { lappend found $y }
  }
  return $found
}

set taken [dict create]
set port_insts [dict create]
foreach entry $buffers {
  dict set port_insts [lindex $entry 1] 1
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [dict exists $port_insts $inst]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  foreach y [port_row_span $row_base $row_pitch $y0 $y1] {
    dict lappend taken $y [list $x0 $x1]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [port_row_span $row_base $row_pitch [$box yMin] [$box yMax]] {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# A slot is free where it overlaps nothing and leaves no gap of a single site
# to its neighbours or the row ends.
proc port_slot_free {spans row_x0 row_x1 site x0 x1} {
  if {$x0 < $row_x0 || $x1 > $row_x1} { return 0 }
  if {$x0 - $row_x0 == $site || $row_x1 - $x1 == $site} { return 0 }
  foreach span $spans {
    lassign $span a b
    if {$a < $x1 && $b > $x0} { return 0 }
    if {$x0 - $b == $site || $a - $x1 == $site} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Placement beside the pins
# ------------------------------------------------------------------------------
# Each buffer takes the free slot nearest its pin, by the Manhattan distance
# from pin centre to cell centre. It is then fixed in place for the legalizer
# and marked dont_touch, with its port net, so that no later repair sizes,
# moves, removes or rebuffers it.
set worst_before 0.0
set worst_after  0.0
foreach entry $buffers {
  lassign $entry bterm buffer kind
  set port [$bterm getName]
  lassign [port_centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  lassign [port_centre [$buffer getBBox]] x y
  set before [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
  if {$kind eq "inserted"} { set before -1.0 }
  set width [[$buffer getMaster] getWidth]

  set best ""
  foreach row_y [port_row_span $row_base $row_pitch [expr {$pin_y - $reach - $row_pitch}] [expr {$pin_y + $reach}]] {
    if {![dict exists $rows $row_y]} continue
    set rise [expr {abs($row_y + $row_pitch / 2 - $pin_y)}]
    if {$rise > $reach} continue
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach row_entry [dict get $rows $row_y] {
      lassign $row_entry row_x0 row_x1 site orient
      set start [expr {$row_x0 + round(double($pin_x - $width / 2 - $row_x0) / $site) * $site}]
      set start [expr {min(max($start, $row_x0), $row_x1 - $width)}]
      foreach step [list $site -$site] {
        for {set x0 $start} {$x0 >= $row_x0 && $x0 + $width <= $row_x1} {incr x0 $step} {
          set distance [expr {abs($x0 + $width / 2 - $pin_x) + $rise}]
          if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} break
          if {[port_slot_free $spans $row_x0 $row_x1 $site $x0 [expr {$x0 + $width}]]} {
            set best [list $distance $x0 $row_y $orient]
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 918 "Port buffers: no free slot within [expr {$reach / $micron}] um of $port"
  }
  lassign $best distance x0 row_y orient
  dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]

  $buffer setOrient $orient
  $buffer setLocation $x0 $row_y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1

  set after [expr {double($distance) / $micron}]
  set worst_before [expr {max($worst_before, $before)}]
  set worst_after  [expr {max($worst_after, $after)}]
  puts [format "Port buffer: %-24s %-6s %-30s %-22s %-8s %6s um, now %4.1f um" $port [$bterm getIoType] \
    [$buffer getName] [[$buffer getMaster] getName] $kind \
    [expr {$before < 0 ? "-" : [format %.1f $before]}] $after]
}

puts [format "Port buffers: %d ports, %d buffers inserted, %d delay cells sized, worst %.1f um before, %.1f um now" \
  [llength $buffers] $inserted $sized $worst_before $worst_after]
