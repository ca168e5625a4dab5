# ==============================================================================
# views_readback.tcl
# Hand-off views against the routed block
# ==============================================================================

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {READBACK_STEP READBACK_FLAT HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_SDC)]} {
  fail "no constraints $::env(HANDOFF_SDC)"
}
set step   $::env(READBACK_STEP)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One input and one output of each interface
set samples [dict create \
  func [list \
    frame    clk_cfg     frm_rd_data\[0\] frm_wr_data\[0\] \
    noc      clk_noc     noc_rdata\[0\]   noc_wdata\[0\] \
    control  clk_ctl_out csr_wdata\[0\]   csr_rdata\[0\] \
    freeze   clk_core    dbg_trig         frz_clk_en\[0\]] \
  shift [list \
    scan     scan_clk    scan_in\[0\]     scan_out\[0\]]]

# Largest difference between the view and flat timing, ps. The AXI4-Lite
# paths may read pessimistic by up to 25 ps more, because flat timing credits
# the clock path that clk_core, clk_ctl and clk_ctl_out share, which the view
# cannot show.
set tolerance 3.0
set shared_path_credit 25.0

# The scan ports' nets cross the die. The view lumps each net's capacitance
# into its pin, where flat timing sees the net's resistance too, so the
# driver delays of scan_in and scan_clk differ by several ps, and these ports
# are held to 10 ps.
set lumped_net_tolerance 10.0

# Worst slack of each check at one port. A port with no timed path fails the
# flat step at once, and is a failed row of the comparison.
proc port_slacks {port direction} {
  set found {}
  foreach side {max min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $paths]} {
      if {$::step eq "flat"} {
        fail "$port: no timed $side path in $::mode mode at $::corner"
      }
      dict set found $side {}
      continue
    }
    # The arc of an input is its setup or hold margin, and that of an output
    # its arrival after the launching clock edge.
    # A report_checks call frees the path, so its figures are read first.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {$direction eq "in"} {
      set arc [sta::time_sta_ui [$path margin]]
    } else {
      with_output_to_variable report [list report_checks -to [get_ports $port] -path_delay $side -digits 3]
      if {![regexp {\n\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $report -> launch]} {
        fail "$port: no launching clock edge in its $side path"
      }
      set arc [expr {$arrival - $launch}]
    }
    dict set found $side [list $slack $arc $endpoint]
  }
  return $found
}

# ==============================================================================
# Flat timing of the routed block
# ==============================================================================
if {$step eq "flat"} {
  source [file join [file dirname [info script]] .. flow handoff_load.tcl]
  read_sdc $::env(HANDOFF_SDC)

  # Every endpoint of a port path against the slacks with the constraints
  # as sign-off reads them
  set reference [file join $::env(HANDOFF_WORK) reference.slack]
  if {![file readable $reference]} {
    fail "no reference slacks $reference"
  }
  set source [open $reference]
  set expected [dict create]
  foreach line [split [string trim [read $source]] "\n"] {
    lassign [split $line "\t"] side label endpoint slack
    dict set expected $side,$label,$endpoint $slack
  }
  close $source
  set found [dict create]
  foreach {label selection} [list from [list -from [all_inputs -no_clocks]] to [list -to [all_outputs]]] {
    foreach side {max min} {
      foreach path [find_timing_paths {*}$selection -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set key $side,$label,[get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
    }
  }
  set compared 0
  set worst 0.0
  set worst_key ""
  dict for {key slack} $found {
    if {![dict exists $expected $key]} {
      fail "standalone constraints time $key, which sign-off's do not"
    }
    set gap [expr {abs($slack - [dict get $expected $key])}]
    if {$gap > $worst} {
      set worst $gap
      set worst_key $key
    }
    dict unset expected $key
    incr compared
  }
  if {[dict size $expected]} {
    fail "[dict size $expected] endpoints lost in the standalone constraints, [lindex [dict keys $expected] 0] first"
  }
  if {$worst > 0.5} {
    fail [format "standalone constraints move the slack of %s by %.2f ps" $worst_key $worst]
  }
  puts [format "PASS  %s: %d port path endpoints as sign-off's constraints time them, within %.2f ps" \
    [file tail $::env(HANDOFF_SDC)] $compared $worst]

  set out [open $::env(READBACK_FLAT) w]
  foreach {interface clock input output} [dict get $samples $mode] {
    foreach port [list $input $output] direction {in out} {
      dict for {side figures} [port_slacks $port $direction] {
        puts $out [join [list $interface $port $direction $side {*}$figures] "\t"]
      }
    }
  }

  # The forwarded clock's arrival at its own port, which the view leaves out
  if {$mode eq "func"} {
    with_output_to_variable text [list report_arrival -digits 3 [get_ports clk_ctl_out]]
    if {![regexp {\(clk_ctl_out \^\) r (\S+):(\S+)} $text -> early late]} {
      fail "no clk_ctl_out arrival at its port"
    }
    puts $out [join [list clock clk_ctl_out latency early $early] "\t"]
    puts $out [join [list clock clk_ctl_out latency late $late] "\t"]
  }
  close $out

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------
  if {![info exists ::env(READBACK_LEF)] || $::env(READBACK_LEF) eq ""} {
    exit 0
  }
  if {![file readable $::env(READBACK_LEF)]} {
    fail "no abstract $::env(READBACK_LEF)"
  }
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {double([$die xMax]) / $micron}]
  set height [expr {double([$die yMax]) / $micron}]

  read_lef $::env(READBACK_LEF)
  set master [$db findMaster $::env(DESIGN_NAME)]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $::env(DESIGN_NAME)"
  }
  if {abs([$master getWidth] / double($micron) - $width) > 0.001 ||
      abs([$master getHeight] / double($micron) - $height) > 0.001} {
    fail "abstract size differs from the die"
  }

  proc side_of {box width height} {
    lassign $box x1 y1 x2 y2
    if {$x1 <= 0.001} { return west }
    if {$x2 >= $width - 0.001} { return east }
    if {$y2 >= $height - 0.001} { return north }
    if {$y1 <= 0.001} { return south }
    return inside
  }

  # Pins of the abstract against the pins of the layout
  set layout_pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layout_pins [$bterm getName] [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]]
      }
    }
  }
  set summary [dict create]
  set supply [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach shape $shapes {
        dict incr supply "$name [lindex $shape 0]"
      }
      continue
    }
    if {![dict exists $layout_pins $name]} {
      fail "abstract pin $name is not a port of the layout"
    }
    set layout_shapes [dict get $layout_pins $name]
    dict unset layout_pins $name
    if {[llength $shapes] != 1 || [llength $layout_shapes] != 1} {
      fail "$name has [llength $shapes] shapes in the abstract and [llength $layout_shapes] in the layout"
    }
    set shape [lindex $shapes 0]
    set layout_shape [lindex $layout_shapes 0]
    if {[lindex $shape 0] ne [lindex $layout_shape 0]} {
      fail "$name on [lindex $shape 0] in the abstract, on [lindex $layout_shape 0] in the layout"
    }
    foreach a [lrange $shape 1 end] b [lrange $layout_shape 1 end] {
      if {abs($a - $b) > 0.001} {
        fail "$name stands elsewhere in the abstract than in the layout"
      }
    }
    set edge [side_of [lrange $shape 1 end] $width $height]
    regsub {\[.*} $name {} group
    dict set summary $group $edge,[lindex $shape 0] [expr {[dict exists $summary $group $edge,[lindex $shape 0]] \
      ? [dict get $summary $group $edge,[lindex $shape 0]] + 1 : 1}]
  }
  if {[dict size $layout_pins]} {
    fail "[dict size $layout_pins] ports of the layout missing from the abstract, [lindex [dict keys $layout_pins] 0] first"
  }

  # Each interface on its partner's edge
  foreach {pattern edge} {frm_* west clk_cfg west rst_cfg_n west noc_* east clk_noc east rst_noc_n east
                          csr_* north clk_ctl_out north rst_ctl_n north frz_* south dbg_trig south} {
    dict for {group places} $summary {
      if {![string match $pattern $group]} continue
      foreach place [dict keys $places] {
        if {[lindex [split $place ,] 0] ne $edge} {
          fail "$group has pins on the [lindex [split $place ,] 0] edge, not the $edge"
        }
      }
    }
  }

  puts "Abstract pins by edge and layer"
  dict for {group places} [lsort -stride 2 -dictionary $summary] {
    set text {}
    dict for {place count} $places {
      lappend text "[string map {, { }} $place] $count"
    }
    puts [format "  %-16s %s" $group [join $text ", "]]
  }

  # Supply pins on the top supply layer only
  set layers [lsort -unique [lmap key [dict keys $supply] { lindex $key 1 }]]
  if {$layers ne "M9" || ![dict exists $supply "VDD M9"] || ![dict exists $supply "VSS M9"]} {
    fail "supply pins on [join $layers {, }], not on M9 alone"
  }
  puts "  VDD M9 [dict get $supply {VDD M9}] straps, VSS M9 [dict get $supply {VSS M9}] straps"

  # Obstructions: M1 to M7 cover the die, the keep-out is one of their
  # rectangles, and M9 is free
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]
  }
  if {[llength $keepout] != 1} {
    fail "[llength $keepout] placement blockages in the layout, where the eFuse keep-out is the only one"
  }
  set keepout [lindex $keepout 0]
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructed $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
      fail "no obstruction on $layer"
    }
    set area 0.0
    set has_keepout 0
    foreach rect [dict get $obstructed $layer] {
      lassign $rect x1 y1 x2 y2
      set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
      set match 1
      foreach a $rect b $keepout { if {abs($a - $b) > 0.001} { set match 0 } }
      set has_keepout [expr {$has_keepout || $match}]
    }
    if {abs($area - $width * $height) > 0.01} {
      fail [format "obstructions on %s cover %.1f of %.1f um2" $layer $area [expr {$width * $height}]]
    }
    if {!$has_keepout} {
      fail "the eFuse keep-out is no obstruction rectangle on $layer"
    }
  }
  if {[dict exists $obstructed M9]} {
    fail "M9 is obstructed over the supply pins"
  }
  puts [format "  obstructions: M1 to M7 whole, keep-out %.2f %.2f %.2f %.2f on each; M8 %s; M9 none" \
    {*}$keepout [expr {[dict exists $obstructed M8] ? "whole" : "none"}]]
  puts "PASS  abstract: [llength [$master getMTerms]] pins as laid, supply on M9, keep-out and obstructions"
  exit 0
}

# ==============================================================================
# The Liberty view in a top of its own
# ==============================================================================
if {$step ne "view"} {
  fail "READBACK_STEP is $step, not flat or view"
}
foreach name {HANDOFF_LIB READBACK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HANDOFF_LIB READBACK_FLAT} {
  if {![file readable $::env($name)]} {
    fail "missing file $::env($name)"
  }
}
file mkdir $::env(READBACK_WORK)

# The input drivers of the constraints come from the kit's buffer libraries
if {![info exists ::env(HANDOFF_SETTINGS)] || ![file readable $::env(HANDOFF_SETTINGS)]} {
  fail "HANDOFF_SETTINGS does not name a readable file"
}
source $::env(HANDOFF_SETTINGS)
set corner_libs [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($corner_libs) {
  if {[string match *INVBUF* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $::env(HANDOFF_LIB)
set cell [lindex [get_lib_cells */ocelot_sre] 0]
if {$cell eq ""} {
  fail "$::env(HANDOFF_LIB) holds no cell ocelot_sre"
}

# A top whose ports carry the view's pins under their own names
set buses [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
    dict set buses $base [list $direction $width]
  } elseif {[string first "\[" $name] < 0} {
    dict set buses $name [list $direction 0]
  }
}
set top [file join $::env(READBACK_WORK) view_top_${mode}_$corner.v]
set out [open $top w]
puts $out "module view_top ([join [dict keys $buses] {, }]);"
dict for {name figures} $buses {
  lassign $figures direction width
  puts $out [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $out "  ocelot_sre u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design view_top

# ------------------------------------------------------------------------------
# Constraints at the view's boundary
# ------------------------------------------------------------------------------
# The block's own clock, drive, load, derate and port budget lines apply as
# they are. The view's setup and hold arcs carry the derates already, and its
# delay arcs take them from the top like any cell's. Inner pins and SRAM
# cells are not in the view.
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set clocks {}
set kept {}
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in {set_units create_clock}} {
    lappend clocks $line
  } elseif {$command in {set_clock_uncertainty set_input_delay set_output_delay
                         set_load set_driving_cell set_case_analysis}} {
    lappend kept $line
  } elseif {$command eq "set_timing_derate" && ![string match *get_lib_cells* $line]} {
    lappend kept $line
  }
}
set source [open $::env(READBACK_FLAT)]
set flat [dict create]
set latency [dict create]
foreach line [split [string trim [read $source]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "clock"} {
    dict set latency [lindex $fields 3] [lindex $fields 4]
  } else {
    dict set flat [lindex $fields 1],[lindex $fields 3] [lrange $fields 4 end]
  }
}
close $source

# The view has no arc from clk_core to clk_ctl_out and relates the AXI4-Lite
# arcs to clk_core. The top therefore gives the forwarded clock its measured
# insertion as source latency, lets the AXI4-Lite paths take one clk_ctl
# period, two clk_core cycles, as they do in the block, and keeps the clk_ctl
# setup uncertainty on the inputs.
if {$mode eq "func"} {
  if {![dict exists $latency early] || ![dict exists $latency late]} {
    fail "no clk_ctl_out insertion in $::env(READBACK_FLAT)"
  }
  if {![regexp {set_clock_uncertainty -setup (\S+) clk_ctl_out} $text -> ctl_uncertainty]} {
    fail "no clk_ctl_out setup uncertainty in $::env(HANDOFF_SDC)"
  }
  lappend clocks \
    "create_generated_clock -name clk_ctl_out -source \[get_ports clk_core\] -divide_by 2 \[get_ports clk_ctl_out\]" \
    "set_clock_latency -source -early [dict get $latency early] \[get_clocks clk_ctl_out\]" \
    "set_clock_latency -source -late [dict get $latency late] \[get_clocks clk_ctl_out\]"
  lappend kept \
    "set_clock_uncertainty -setup $ctl_uncertainty -from \[get_clocks clk_ctl_out\] -to \[get_clocks clk_core\]" \
    "set_multicycle_path 2 -setup -end -from \[get_clocks clk_ctl_out\] -to \[get_clocks clk_core\]" \
    "set_multicycle_path 1 -hold -end -from \[get_clocks clk_ctl_out\] -to \[get_clocks clk_core\]" \
    "set_multicycle_path 2 -setup -start -from \[get_clocks clk_core\] -to \[get_clocks clk_ctl_out\]" \
    "set_multicycle_path 1 -hold -start -from \[get_clocks clk_core\] -to \[get_clocks clk_ctl_out\]"
}
set view_sdc [file join $::env(READBACK_WORK) view_top_${mode}_$corner.sdc]
set out [open $view_sdc w]
puts $out [join [concat $clocks $kept] "\n"]
close $out
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
puts "[file tail $::env(HANDOFF_LIB)] against flat timing at $corner in $mode mode, ps"
puts ""
puts [format "%-8s %-16s %-5s %9s %9s %9s %7s  %s" Port "" Check "View arc" "Flat" "View" "Diff" Result]
set failed 0
foreach {interface clock input output} [dict get $samples $mode] {
  foreach port [list $input $output] direction {in out} {
    dict for {side figures} [port_slacks $port $direction] {
      set check [expr {$direction eq "in" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "max" : "min")}]
      if {![dict exists $flat $port,$side]} {
        fail "no flat figure for $port $side"
      }
      set flat_slack [lindex [dict get $flat $port,$side] 0]
      if {![llength $figures]} {
        puts [format "%-8s %-16s %-5s %9s %9.1f %9s %7s  %s" $interface $port $check none $flat_slack none "" FAIL]
        set failed 1
        continue
      }
      lassign $figures slack arc
      set gap [expr {$slack - $flat_slack}]
      set limit [expr {$interface eq "scan" ? $lumped_net_tolerance : $tolerance}]
      set lowest [expr {$clock eq "clk_ctl_out" ? -$limit - $shared_path_credit : -$limit}]
      set result [expr {$gap >= $lowest && $gap <= $limit ? "PASS" : "FAIL"}]
      if {$result eq "FAIL"} { set failed 1 }
      puts [format "%-8s %-16s %-5s %9.1f %9.1f %9.1f %7.1f  %s" \
        $interface $port $check $arc $flat_slack $slack $gap $result]
    }
  }
}
puts ""
if {$failed} {
  fail "the view of $mode mode at $corner differs from flat timing beyond its tolerance"
}
puts "PASS  [file tail $::env(HANDOFF_LIB)] agrees with flat timing at $corner in $mode mode"
