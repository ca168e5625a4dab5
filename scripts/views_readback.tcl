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

# One input and one output of each interface, and the sign-off's tightest
# output path, which runs from a reset through a combinational arc
set samples [dict create \
  func [list \
    frame    in  frm_rd_data\[0\] {max min} \
    frame    out frm_wr_data\[0\] {max min} \
    noc      in  noc_rdata\[0\]   {max min} \
    noc      out noc_wdata\[0\]   {max min} \
    control  in  csr_wdata\[0\]   {max min} \
    control  out csr_rdata\[0\]   {max min} \
    freeze   in  dbg_trig         {max min} \
    freeze   out frz_clk_en\[0\]  {max min} \
    reset    through {rst_ctl_n csr_bvalid} {max}] \
  shift [list \
    scan     in  scan_in\[0\]     {max min} \
    scan     out scan_out\[0\]    {max min} \
    reset    through {rst_ctl_n csr_awready} {max min}]]

# Clocks that the block forwards to an output port, with the clock port that
# they come from
set forwarded [dict create func {clk_ctl_out clk_core} shift {}]

# Largest difference between the view and flat timing, ps
set tolerance 3.0

# The scan ports' nets cross the die. The view lumps each net's capacitance
# into its pin, where flat timing sees the net's resistance too, so the
# driver delays of scan_in and scan_clk differ by several ps, and these ports
# are held to 10 ps.
set lumped_net_tolerance 10.0

# Worst path of one sample and side: slack, arc, endpoint and the clock
# reconvergence credit. The arc of an input is its setup or hold margin, that
# of an output its arrival after the launching clock edge, and that of a path
# through the block its delay from the input. A sample without a timed path
# fails the flat step at once, and is a failed row of the comparison.
proc path_figures {kind ports side} {
  switch $kind {
    in      { set selection [list -from [get_ports [lindex $ports 0]]] }
    out     { set selection [list -to [get_ports [lindex $ports 0]]] }
    through { set selection [list -from [get_ports [lindex $ports 0]] -to [get_ports [lindex $ports 1]]] }
  }
  set paths [find_timing_paths {*}$selection -path_delay $side]
  if {![llength $paths]} {
    if {$::step eq "flat"} {
      fail "[join $ports { to }]: no timed $side path in $::mode mode at $::corner"
    }
    return {}
  }

  # A report_checks call frees the path, so its figures are read first.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set margin [sta::time_sta_ui [$path margin]]
  with_output_to_variable report [list report_checks {*}$selection -path_delay $side -digits 3]

  # The credit for the clock path that launch and capture share
  set credit 0.0
  if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
    set credit [expr {abs($credit)}]
  }

  switch $kind {
    in {
      set arc $margin
    }
    out {
      if {![regexp {\n\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $report -> launch]} {
        fail "[lindex $ports 0]: no launching clock edge in its $side path"
      }
      set arc [expr {$arrival - $launch}]
    }
    through {
      set start ""
      foreach line [split $report "\n"] {
        if {[regexp {^\s*\S+\s+(\S+)\s+[v^]\s+(\S+) \(in\)\s*$} $line -> time name]
            && $name eq [lindex $ports 0]} {
          set start $time
          break
        }
      }
      if {![string is double -strict $start]} {
        fail "[lindex $ports 0]: no arrival at the input in its $side path"
      }
      set arc [expr {$arrival - $start}]
    }
  }
  return [list $slack $arc $endpoint $credit]
}

# Early and late arrivals of a forwarded clock's rising and falling edges
proc clock_arrivals {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> rise_early rise_late]
      || ![regexp "\\($clock v\\) r \\S+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> fall_early fall_late]} {
    return {}
  }
  return [list "rise early" $rise_early "rise late" $rise_late "fall early" $fall_early "fall late" $fall_late]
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
  foreach {interface kind ports sides} [dict get $samples $mode] {
    foreach side $sides {
      puts $out [join [list $interface [join $ports >] $side {*}[path_figures $kind $ports $side]] "\t"]
    }
  }

  # The forwarded clocks at their own ports
  foreach {clock root} [dict get $forwarded $mode] {
    set arrivals [clock_arrivals $clock [get_ports $clock]]
    if {![llength $arrivals]} {
      fail "no rising and falling arrival of $clock at its port"
    }
    dict for {edge arrival} $arrivals {
      puts $out [join [list clock $clock $edge $arrival $arrival {} 0.0] "\t"]
    }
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
# they are, and so do its path exceptions that name ports only. The view's
# arcs carry the block's derates, so the top's derates must leave the block's
# cell out, as a derate of 1.0 on its library cell does. Inner pins and SRAM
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
  } elseif {$command in {set_max_delay set_min_delay set_false_path}
            && [string match *get_ports* $line] && ![regexp {get_(clocks|pins|cells)|-through} $line]} {
    lappend kept $line
  }
}
lappend kept \
  "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */ocelot_sre\]" \
  "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */ocelot_sre\]"

set source [open $::env(READBACK_FLAT)]
set flat [dict create]
foreach line [split [string trim [read $source]] "\n"] {
  set fields [split $line "\t"]
  dict set flat [lindex $fields 1],[lindex $fields 2] [lrange $fields 3 end]
}
close $source

# Each forwarded clock is defined again on the block's pin, generated from
# its clock port, which a Liberty view cannot do. The view relates the
# AXI4-Lite arcs to clk_core, so these paths get their clk_ctl period, two
# clk_core cycles, back as multicycles, and the inputs keep the clk_ctl setup
# uncertainty.
if {$mode eq "func"} {
  if {![regexp {set_clock_uncertainty -setup (\S+) clk_ctl_out} $text -> ctl_uncertainty]} {
    fail "no clk_ctl_out setup uncertainty in $::env(HANDOFF_SDC)"
  }
  lappend clocks \
    "create_generated_clock -name clk_ctl_out -source \[get_ports clk_core\] -divide_by 2 \[get_pins u_block/clk_ctl_out\]"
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
# The view cannot show the clock path that launch and capture share inside
# the block, so a path's credit for it in flat timing, less any credit that
# the top still gives, is taken off the flat slack before the two are
# compared.
puts "[file tail $::env(HANDOFF_LIB)] against flat timing at $corner in $mode mode, ps"
puts ""
puts [format "%-8s %-23s %-10s %9s %9s %7s %9s %7s  %s" Port "" Check "View arc" Flat Credit View Diff Result]
set failures {}
proc compare {interface label check kind flat_figures view_figures} {
  lassign $flat_figures flat_slack flat_arc flat_endpoint flat_credit
  set limit [expr {$interface eq "scan" ? $::lumped_net_tolerance : $::tolerance}]
  if {![llength $view_figures]} {
    puts [format "%-8s %-23s %-10s %9s %9.1f %7s %9s %7s  %s" $interface $label $check none $flat_slack "" none "" FAIL]
    lappend ::failures "$label $check: no $kind arc in the view"
    return
  }
  lassign $view_figures slack arc endpoint view_credit
  if {$view_credit eq ""} {
    set view_credit 0.0
  }
  set credit [expr {$flat_credit - $view_credit}]
  set gap [expr {$slack - $flat_slack + $credit}]
  set result [expr {abs($gap) <= $limit ? "PASS" : "FAIL"}]
  puts [format "%-8s %-23s %-10s %9.1f %9.1f %7.1f %9.1f %7.1f  %s" \
    $interface $label $check $arc $flat_slack $credit $slack $gap $result]
  if {$result eq "FAIL"} {
    lappend ::failures [format "%s %s: %s arc %.1f ps from flat timing, beyond %g ps" $label $check $kind $gap $limit]
  }
}

foreach {interface kind ports sides} [dict get $samples $mode] {
  set label [join $ports >]
  foreach side $sides {
    set check [dict get {in {max setup min hold} out {max max min min} through {max max min min}} $kind $side]
    set arc_kind [dict get {in {max setup min hold} out {max clock-to-output min clock-to-output}
                            through {max combinational min combinational}} $kind $side]
    if {![dict exists $flat $label,$side]} {
      fail "no flat figure for $label $side"
    }
    compare $interface $label $check $arc_kind [dict get $flat $label,$side] [path_figures $kind $ports $side]
  }
}

# The forwarded clocks through the view's arcs
foreach {clock root} [dict get $forwarded $mode] {
  set pin [get_pins u_block/$clock]
  if {![llength [get_timing_edges -from [get_pins u_block/$root] -to $pin]]} {
    lappend failures "the view does not forward $root to $clock"
  }
  set arrivals [clock_arrivals $clock $pin]
  foreach edge {"rise early" "rise late" "fall early" "fall late"} {
    if {![dict exists $flat $clock,$edge]} {
      fail "no flat arrival of $clock, $edge"
    }
    set view_figures [expr {[dict exists $arrivals $edge] ? [list [dict get $arrivals $edge] [dict get $arrivals $edge] {} 0.0] : {}}]
    compare clock $clock $edge "forwarded clock" [dict get $flat $clock,$edge] $view_figures
  }
}
puts ""
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  fail "the view of $mode mode at $corner differs from flat timing beyond its tolerance"
}
puts "PASS  [file tail $::env(HANDOFF_LIB)] agrees with flat timing at $corner in $mode mode"
