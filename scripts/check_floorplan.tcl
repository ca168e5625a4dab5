# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed or routed design
# ============================================================================

set failed 0

# Every check prints one line, and one that cannot be judged fails.
proc verdict {name outcome detail} {
  switch $outcome {
    1       { set word PASS }
    default { set word FAIL; incr ::failed }
  }
  puts [format "%-4s  %-16s  %s" $word $name $detail]
}

proc finish {} {
  exit [expr {$::failed ? 1 : 0}]
}

proc some {names} {
  set shown [join [lrange [lsort $names] 0 2] ", "]
  expr {[llength $names] > 3 ? "$shown and [expr {[llength $names] - 3}] more" : $shown}
}

proc um {value} { format %.2f [expr {double($value) / $::micron}] }

proc box_of {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }

proc overlap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach variable {CHECK_DEF CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    verdict inputs 0 "$variable does not name a readable file"
    finish
  }
}

# The final stage adds the routed keep-out and the cell mix targets.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {place final}} {
  verdict inputs 0 "CHECK_STAGE is $stage, not place or final"
  finish
}

# Settings as the flow writes them, in its Tcl or shell form
set settings [dict create]
set unparsed {}
set handle [open $::env(CHECK_SETTINGS)]
set lines [split [read $handle] "\n"]
close $handle
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
for {set number 1} {$number <= [llength $lines]} {incr number} {
  set line [string trim [lindex $lines $number-1]]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^set\s+env\((\w+)\)\s+(.*)$} $line -> name value]
      && ![regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    lappend unparsed $number
    continue
  }
  regexp {^"(.*)"$|^'(.*)'$} [string trim $value] -> double single
  set value [expr {[info exists double] ? "$double$single" : [string trim $value]}]
  unset -nocomplain double single
  set value [string map [list {$::env(FLOW_HOME)} $flow_home {${FLOW_HOME}} $flow_home {$(FLOW_HOME)} $flow_home] $value]
  if {[string first {$} $value] >= 0} {
    lappend unparsed $number
    continue
  }
  dict set settings $name $value
}
verdict settings [expr {![llength $unparsed]}] \
  [expr {[llength $unparsed] ? "unread lines [some $unparsed] of $::env(CHECK_SETTINGS)" : "[dict size $settings] values read"}]

# Kit LEFs that the flow used, technology first
set lefs {}
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {[dict exists $settings $name]} {
    lappend lefs {*}[dict get $settings $name]
  } elseif {$name ne "ADDITIONAL_LEFS"} {
    verdict lefs 0 "the settings give no $name"
    finish
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    verdict lefs 0 "$lef: $message"
    finish
  }
}

if {[catch {read_def $::env(CHECK_DEF)} message]} {
  verdict def 0 $message
  finish
}
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [box_of [$block getDieArea]]
set core   [box_of [$block getCoreArea]]

# eFuse keep-out, 30 x 30 um at the die's north-east corner
lassign $die die_x1 die_y1 die_x2 die_y2
set keepout [list [expr {$die_x2 - 30 * $micron}] [expr {$die_y2 - 30 * $micron}] $die_x2 $die_y2]
lassign $keepout keepout_x1 keepout_y1
lassign $core core_x1 core_y1 core_x2 core_y2
set keepout_core [list [expr {max($keepout_x1, $core_x1)}] [expr {max($keepout_y1, $core_y1)}] $core_x2 $core_y2]

# ----------------------------------------------------------------------------
# Outline and placement
# ----------------------------------------------------------------------------
set width  [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set aspect [expr {double(max($width, $height)) / min($width, $height)}]
verdict outline [expr {$aspect <= 1.1}] \
  [format "%s x %s um, aspect ratio %.3f (at most 1.1)" [um $width] [um $height] $aspect]

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
verdict placement [expr {![llength $unplaced] && [llength [$block getInsts]]}] \
  [expr {[llength $unplaced] ? "unplaced: [some $unplaced]" : "[llength [$block getInsts]] instances placed"}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells with taps and without filler or decap, plus macros, over the
# core less the keep-out.
set cell_area  0.0
set macro_area 0.0
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -glob [$master getType] {
    CORE_SPACER { }
    CORE*       { set cell_area [expr {$cell_area + $area}] }
    BLOCK*      { set macro_area [expr {$macro_area + $area}]; lappend macros $inst }
    default     { lappend unknown [$master getName] }
  }
}
set free_area [expr {[overlap $core $core] - [overlap $core $keepout]}]
set utilization 0
set square [expr {double($micron) * $micron}]
if {$free_area <= 0} {
  set detail "the DEF has no core rows"
} elseif {[llength $unknown]} {
  set detail "masters of no counted class: [some [lsort -unique $unknown]]"
} else {
  set utilization [expr {100 * ($cell_area + $macro_area) / $free_area}]
  set detail [format "%.1f%% (band 52 to 56): cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" \
    $utilization [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$free_area / $square}]]
}
# The 54% target holds at placement. Hold buffers and the tree come later, so
# the routed figure is only reported.
if {$stage eq "final"} {
  verdict utilization [expr {![llength $unknown] && $free_area > 0}] \
    [string map {"(band 52 to 56)" "after routing (the band applies at placement)"} $detail]
} else {
  verdict utilization [expr {![llength $unknown] && $utilization >= 52 && $utilization <= 56}] $detail
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------
if {$stage eq "final"} {
  set logic_cells 0
  set logic_area  0.0
  set hold_cells  0
  set delay_cells 0
  set hold_area   0.0
  set slvt_cells  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    set delay [string match HB* [$master getName]]
    set hold  [regexp {^hold[0-9]+$} [$inst getName]]
    if {$delay} { incr delay_cells } elseif {$hold} { incr hold_cells }
    if {$delay || $hold} { set hold_area [expr {$hold_area + $area}] }
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
  }

  if {!$logic_cells} {
    verdict hold_share 0 "the DEF has no standard cells"
    verdict slvt_share 0 "the DEF has no standard cells"
  } else {
    # Hold share: area of hold repair buffers (hold and a number) and HB delay cells over all CORE cells but filler, decap and taps
    set hold_share [expr {100 * $hold_area / $logic_area}]
    verdict hold_share [expr {$hold_share < 10}] \
      [format "%.2f%% of the cell area (under 10%%): %d hold buffers and %d delay cells, %.1f of %.1f um2" \
        $hold_share $hold_cells $delay_cells [expr {$hold_area / $square}] [expr {$logic_area / $square}]]

    # SLVT share: count of instances of SLVT masters (ending in _SL) over all CORE cells but filler, decap and taps
    set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
    verdict slvt_share [expr {$slvt_share <= 28}] \
      [format "%.2f%% of the cells (at most 28%%): %d SLVT of %d" $slvt_share $slvt_cells $logic_cells]
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set inside {}
foreach inst [$block getInsts] {
  if {[overlap [box_of [$inst getBBox]] $keepout] > 0} { lappend inside [$inst getName] }
}
verdict keepout_cells [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "inside the keep-out: [some $inside]" : "no instance inside the keep-out"}]

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [contains [box_of [$blockage getBBox]] $keepout_core]} { set blocked 1 }
}
verdict keepout_place $blocked \
  [expr {$blocked ? "hard placement blockage covers the keep-out" : "no hard placement blockage covers the keep-out"}]

# The final report deletes the routing obstructions before it writes the
# DEF, so a routed layout is judged by its wires instead.
if {$stage eq "place"} {
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [contains [box_of $shape] $keepout]} { set covered 1 }
    }
    if {!$covered} { lappend open_layers $layer }
  }
  verdict keepout_route [expr {![llength $open_layers]}] \
    [expr {[llength $open_layers] ? "no routing blockage covers the keep-out on [join $open_layers {, }]" : "routing blockage on M1 to M7"}]
}

# Special wiring of a net below M8 inside the keep-out
proc special_hits {net} {
  set hits {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] < 8 && [overlap [box_of $shape] $::keepout] > 0} {
        lappend hits "[$net getName] on [$layer getName]"
      }
    }
  }
  return $hits
}

# Supply rails and straps stay above M7 over the keep-out
set supply_nets 0
set crossing {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  incr supply_nets
  lappend crossing {*}[special_hits $net]
}
set crossing [lsort -unique $crossing]
if {!$supply_nets} {
  verdict keepout_supply 0 "the DEF has no supply nets"
} else {
  verdict keepout_supply [expr {![llength $crossing]}] \
    [expr {[llength $crossing] ? "supply wiring below M8 crosses the keep-out: [some $crossing]" : "no supply wiring below M8 crosses the keep-out"}]
}

# Routed wiring of a net below M8 inside the keep-out. A segment reaches half
# its width, or its extension if that is longer, beyond its end points. The
# decoder cannot hand RECT offsets to Tcl, so they are read from the wire's
# own opcodes, where RECT (14) and the three operands after it carry them.
proc wire_hits {net} {
  set hits {}
  set point {}
  set wire [$net getWire]
  set cursor 0
  $::decoder begin $wire
  while {[set opcode [dict get $::opcodes [$::decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        if {$opcode ne "PATH"} { incr ::unread_shapes }
        set layer [$::decoder getLayer]
        set low   [expr {[$layer getRoutingLevel] < 8}]
        set reach [expr {[$layer getWidth] / 2}]
        set point {}
      }
      RULE {
        set reach [expr {[[$::decoder getRule] getWidth] / 2}]
      }
      POINT - POINT_EXT {
        lassign [expr {$opcode eq "POINT" ? [$::decoder getPoint] : [$::decoder getPoint_ext]}] x y extension
        set grow [expr {$extension eq "" ? $reach : max($reach, $extension)}]
        if {$low && [llength $point]} {
          lassign $point px py
          set box [list [expr {min($px, $x) - $grow}] [expr {min($py, $y) - $grow}] \
                        [expr {max($px, $x) + $grow}] [expr {max($py, $y) + $grow}]]
          if {[overlap $box $::keepout] > 0} { lappend hits "[$net getName] on [$layer getName]" }
        }
        set point [list $x $y]
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$::decoder getVia] : [$::decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        if {![llength $point]} {
          incr ::unread_shapes
          continue
        }
        lassign $point x y
        lassign [box_of [$via getBBox]] x1 y1 x2 y2
        set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        if {[$bottom getRoutingLevel] < 8 && [overlap $box $::keepout] > 0} {
          lappend hits "[$net getName] via [$bottom getName] to [[$via getTopLayer] getName]"
        }
        set layer [$::decoder getLayer]
        set low   [expr {[$layer getRoutingLevel] < 8}]
        set reach [expr {[$layer getWidth] / 2}]
      }
      RECT {
        while {$cursor < [$wire length] && ([$wire getOpcode $cursor] & 31) != 14} { incr cursor }
        if {$cursor >= [$wire length] || ![llength $point]} {
          incr ::unread_shapes
          continue
        }
        lassign $point x y
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$cursor + $offset}] }] x1 y1 x2 y2
        incr cursor
        set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        if {$low && [overlap $box $::keepout] > 0} {
          lappend hits "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  return $hits
}

# Signal wires and vias stay above M7 over the keep-out
if {$stage eq "final"} {
  set opcodes {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  set unread_shapes 0
  set routed_nets 0
  set wiring {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
      lappend wiring {*}[wire_hits $net]
    }
    lappend wiring {*}[special_hits $net]
  }
  set shapes [llength $wiring]
  set wiring [lsort -unique $wiring]
  if {!$routed_nets} {
    verdict keepout_wires 0 "the DEF has no routed signal nets"
  } elseif {$unread_shapes} {
    verdict keepout_wires 0 "$unread_shapes junction, short, virtual, via or patch shapes not read"
  } else {
    verdict keepout_wires [expr {!$shapes}] [expr {$shapes
      ? "$shapes signal shapes below M8 inside the keep-out: [some $wiring]"
      : "no signal wire or via below M8 inside the keep-out, $routed_nets nets routed"}]
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set sides {
  west  {frm_* clk_cfg rst_cfg_n}
  east  {noc_* clk_noc rst_noc_n}
  north {csr_* clk_core clk_ctl_out rst_ctl_n scan_clk}
  south {frz_* dbg_trig scan_mode scan_en scan_in* scan_out* rst_core_n}
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $side }
    }
  }
  set placed [llength [$bterm getBPins]]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { set placed 0 }
  }
  if {$wanted eq "" || !$placed} {
    lappend misplaced "$name ([expr {$wanted eq "" ? "no side for its name" : "unplaced"}])"
    continue
  }
  lassign [box_of [$bterm getBBox]] x1 y1 x2 y2
  set gaps [dict create west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}] \
                        south [expr {$y1 - $die_y1}] north [expr {$die_y2 - $y2}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $edge] > $micron} {
    lappend misplaced "$name (not at the die edge)"
  } elseif {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not $wanted)"
  } elseif {$edge eq "east" && $y2 > $keepout_y1} {
    lappend misplaced "$name (east, beside the keep-out)"
  } elseif {$edge eq "north" && $x2 > $keepout_x1} {
    lappend misplaced "$name (north, above the keep-out)"
  }
}
verdict pin_sides [expr {$pin_count && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $pin_count pins misplaced: [some $misplaced]" : "$pin_count pins on their edges"}]

# ----------------------------------------------------------------------------
# Clock pins at the middle of the north edge
# ----------------------------------------------------------------------------
set windows {clk_ctl_out {94 98} clk_core {102 106} scan_clk {110 114}}
set wrong {}
set centres {}
dict for {name window} $windows {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend wrong "$name (no pin)"
    continue
  }
  lassign [box_of [$bterm getBBox]] x1 y1 x2 y2
  set centre [expr {double($x1 + $x2) / 2 / $micron - double($die_x1) / $micron}]
  lassign $window low high
  if {$die_y2 - $y2 > $micron || $centre < $low || $centre > $high} {
    lappend wrong [format "%s at %.2f um, not on the north edge from %g to %g um" $name $centre $low $high]
  }
  lappend centres $centre
}
set centres [lsort -real $centres]
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  if {$right - $left < 4.0} {
    lappend wrong [format "clock pins %.2f um apart" [expr {$right - $left}]]
  }
}
verdict clock_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : \
  [format "clk_ctl_out, clk_core and scan_clk at %s um on the north edge" [join [lmap c $centres { format %.2f $c }] {, }]]}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
verdict macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros (11 planned)"

# Which vertical edge of a placed macro carries its signal pins
proc pin_edge {inst} {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_of [$iterm getBBox]] px1 py1 px2 py2
    if {$px1 - $x1 < $x2 - $px2} { incr west } else { incr east }
  }
  expr {$west && !$east ? "west" : $east && !$west ? "east" : "both"}
}

proc find_macro {macros instance} {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[^A-Za-z0-9_\])${instance}(\[^A-Za-z0-9_\]|\$)" [$inst getName]]} { lappend found $inst }
  }
  return $found
}

set pairs {
  {u_mask0    u_mask1}
  {u_stage_a0 u_stage_a1}
  {u_stage_a2 u_stage_a3}
  {u_stage_b0 u_stage_b1}
  {u_stage_b2 u_stage_b3}
}
set faults {}
set channels {}
set known {}
foreach pair $pairs {
  set insts {}
  foreach instance $pair {
    set found [find_macro $macros $instance]
    if {[llength $found] != 1} {
      lappend faults "$instance found [llength $found] times"
    }
    lappend insts [lindex $found 0]
  }
  if {[llength [lsearch -all -exact $insts ""]]} continue
  lappend known {*}$insts
  set ordered [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts]
  lassign $ordered left right
  set orients [lsort [list [$left getOrient] [$right getOrient]]]
  lassign [box_of [$left getBBox]] lx1 ly1 lx2 ly2
  lassign [box_of [$right getBBox]] rx1 ry1 rx2 ry2
  set shared [expr {min($ly2, $ry2) - max($ly1, $ry1)}]
  set label [join $pair /]
  if {$orients ne {MY R0}} {
    lappend faults "$label oriented [join $orients { and }]"
  } elseif {[pin_edge $left] ne "east" || [pin_edge $right] ne "west"} {
    lappend faults "$label pins face [pin_edge $left] and [pin_edge $right]"
  } elseif {$rx1 <= $lx2 || 2 * $shared < min($ly2 - $ly1, $ry2 - $ry1)} {
    lappend faults "$label not side by side across a channel"
  } else {
    lappend channels [expr {$rx1 - $lx2}]
  }
}
set table [find_macro $macros u_table]
if {[llength $table] != 1} {
  lappend faults "u_table found [llength $table] times"
} else {
  lappend known $table
  if {[$table getOrient] ni {R0 MY}} { lappend faults "u_table turned [$table getOrient]" }
}
foreach inst $macros {
  if {$inst ni $known} { lappend faults "[$inst getName] belongs to no pair" }
}
if {[llength $faults]} {
  verdict macro_orient 0 [some $faults]
} else {
  verdict macro_orient 1 [format "%d pairs face their pin channels (%s to %s um), table [$table getOrient]" \
    [llength $channels] [um [tcl::mathfunc::min {*}$channels]] [um [tcl::mathfunc::max {*}$channels]]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  verdict routing_layer 0 "the settings give no MAX_ROUTING_LAYER"
} else {
  set top [dict get $settings MAX_ROUTING_LAYER]
  verdict routing_layer [expr {$top eq "M7"}] "top signal layer $top (M7 planned)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Follows a chain from a net through buffers and inverters to the next scan
# input, lockup latch or scan output.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^D[HL]Lx} $cell] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
set lengths {}
set latches 0
set ends {}
set faults {}
set unstitched 0
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set bterm
}]]
foreach bterm $scan_inputs {
  set net [$bterm getNet]
  set step [chain_next $net]
  if {![llength $step]} {
    incr unstitched
    continue
  }
  set registers 0
  set visited {}
  while 1 {
    if {[llength $step] != 1} {
      lappend faults "[$bterm getName] [expr {[llength $step] ? "branches" : "stops"}] after $registers registers"
      break
    }
    lassign [lindex $step 0] kind object
    if {$kind eq "port"} {
      lappend ends [$object getName]
      lappend lengths $registers
      break
    }
    if {$object in $visited} {
      lappend faults "[$bterm getName] loops at [$object getName]"
      break
    }
    lappend visited $object
    if {$kind eq "register"} { incr registers } else { incr latches }
    set nets [output_nets $object]
    set step [expr {[llength $nets] == 1 ? [chain_next [lindex $nets 0]] : {}}]
  }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
if {$unstitched == [llength $scan_inputs] && [llength $scan_inputs]} {
  verdict scan_chains 0 "not stitched: no scan input drives a register"
} elseif {![llength $scan_inputs]} {
  verdict scan_chains 0 "the DEF has no scan_in ports"
} else {
  if {$unstitched} { lappend faults "$unstitched scan inputs drive nothing" }
  if {[llength $lengths] != 16} { lappend faults "[llength $lengths] complete chains (16 planned)" }
  if {[llength [lsort -unique $ends]] != [llength $ends]} { lappend faults "chains share a scan output" }
  if {$chained != $scan_flops} { lappend faults "[expr {$scan_flops - $chained}] scan flip-flops outside the chains" }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "unbalanced, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"
  }
  if {[llength $faults]} {
    verdict scan_chains 0 [some $faults]
  } else {
    verdict scan_chains 1 "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers, $latches lockup latches"
  }
}

# ----------------------------------------------------------------------------
# Legality and supplies
# ----------------------------------------------------------------------------
# Macros inside the core and apart from each other
set core_box [box_of [$block getCoreArea]]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_of [$inst getBBox]]
  if {![contains $core_box $box]} { lappend macro_faults "[$inst getName] outside the core" }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend macro_faults "[$inst getName] [$inst getPlacementStatus]" }
  foreach {other other_box} $macro_boxes {
    if {[overlap $box $other_box] > 0} { lappend macro_faults "[$inst getName] overlaps $other" }
  }
  lappend macro_boxes [$inst getName] $box
}
verdict macro_legal [expr {![llength $macro_faults]}] \
  [expr {[llength $macro_faults] ? [some $macro_faults] : "[expr {[llength $macro_boxes] / 2}] macros inside the core, none overlapping"}]

# Standard cells on rows, legal and apart
if {[catch {check_placement -verbose} message]} {
  verdict cells_legal 0 [lindex [split $message "\n"] 0]
} else {
  verdict cells_legal 1 "check_placement is clean"
}

# Every supply net reaches every instance from its pins
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    verdict supply_$supply 0 "no net $supply"
  } elseif {[catch {check_power_grid -net $supply} message]} {
    verdict supply_$supply 0 [lindex [split $message "\n"] 0]
  } else {
    verdict supply_$supply 1 "check_power_grid is clean"
  }
}

finish
