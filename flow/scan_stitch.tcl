# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, and the scan_en tree
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set chain_count  16
set band_height  10.0
set tree_fanout  24
set tree_buffer  BUFx4_ASAP7_75t_R
set port_buffer  BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# In shift mode scan_clk reaches every register through the multiplexer at the
# root of its functional tree. That multiplexer names the domain. The walk goes
# back through clock gates, buffers and inverters.
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[info exists ::clock_root_of($net)]} { return $::clock_root_of($net) }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    if {[string match AO22* [[$inst getMaster] getName]]} {
      set root [$inst getName]
      break
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} {
      set root [$inst getName]
      break
    }
  }
  set ::clock_root_of($net) $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on the first stage of a two-stage synchronizer. Register
# names carry their cell kind after a dollar sign.
proc first_stage {inst} {
  regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Within a domain, registers follow bands of the die that alternate in
# direction, so that each chain covers a compact area.
array unset ::clock_root_of
set band [expr {round($band_height * $micron)}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [centre $inst] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $row $along $inst]
}

# The functional domains meet only through the core domain, and a chain may
# cross only where functional timing already covers a pair of clocks. The core
# domain, the largest, is therefore split into parts that stand between the
# others: cfg, core, ctl, core, noc.
proc by_place {records} {
  lsort -integer -index 0 [lsort -integer -index 1 $records]
}

set sizes  [lmap domain [dict keys $domains] { list $domain [llength [dict get $domains $domain]] }]
set main   [lindex [lsort -integer -decreasing -index 1 $sizes] 0 0]
set others [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main]]
set main_records [by_place [dict get $domains $main]]
set parts     [expr {max([llength $others] - 1, 1)}]
set part_size [expr {int(ceil(double([llength $main_records]) / $parts))}]

set records {}
set part 0
foreach domain $others {
  foreach record [by_place [dict get $domains $domain]] {
    lappend records [list $domain {*}$record]
  }
  if {$part < $parts} {
    foreach record [lrange $main_records [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]] {
      lappend records [list $main {*}$record]
    }
  }
  incr part
}

set total [llength $records]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set start    0
set lockups  0
set lengths  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $records $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  # The last register of a domain's run drives the scan output or a lockup
  # latch, which the crossing rules count as a load. A synchronizer's first
  # stage found there trades places with the nearest earlier register of the
  # same run that is no first stage.
  for {set index 0} {$index < $length} {incr index} {
    set domain [lindex $members $index 0]
    if {$index < $length - 1 && [lindex $members $index+1 0] eq $domain} continue
    if {![first_stage [lindex $members $index 3]]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      if {[lindex $members $other 0] ne $domain} {
        set other -1
        break
      }
      if {![first_stage [lindex $members $other 3]]} break
    }
    if {$other < 0} {
      utl::error FLW 913 "Scan stitch: chain $chain has only first stages at the end of a $domain run"
    }
    set moved [lindex $members $other]
    lset members $other [lindex $members $index]
    lset members $index $moved
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Port buffer, since the inputs had no load when the ports were buffered
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buffer_$chain]
  set link [odb::dbNet_create $block scan_in_buffer_${chain}_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $link
  set pin  [[lindex [$scan_in getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set previous ""
  foreach member $members {
    lassign $member domain row along inst

    # Lockup latch on the launching clock at a change of domain
    if {$previous ne "" && $domain ne [lindex $previous 0]} {
      set launch [lindex $previous 3]
      regexp {_75t_(\w+)$} [[$launch getMaster] getName] -> vt
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$lockups]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set link [odb::dbNet_create $block scan_lockup_${lockups}_net]
      [$latch findITerm Q] connect $link
      $latch setLocation {*}[centre $launch]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $link
    }
    set previous $member
  }

  # The scan output leaves its tie cell for a port buffer at the end of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[centre [lindex $previous 3]]
  $buffer setPlacementStatus PLACED
  $scan_out connect $port_net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
    if {[llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $tied
    }
  }
}

puts "Scan stitch: $total scan flip-flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "Scan stitch: $lockups lockup latches"
dict for {domain records_of} $domains {
  puts "Scan stitch: domain $domain, [llength $records_of] scan flip-flops"
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Loads are grouped by place, columns first, and each group gets a buffer at
# its centre. Levels repeat until the port drives one group. The buffers and
# the nets that they drive are then marked dont_touch, so that later repair
# keeps the tree as built.
proc buffer_level {net level master fanout} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
  }
  set groups   [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set columns  [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set loads [lsort -integer -index 0 $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $per_column} {
    set column [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_column - 1}]]]
    for {set top 0} {$top < [llength $column]} {incr top $fanout} {
      set group [lrange $column $top [expr {$top + $fanout - 1}]]
      set name scan_en_tree_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

set scan_enable   [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $tree_buffer]
$scan_enable setDoNotTouch 0

# Timing-driven placement can buffer scan_en ahead of the tree. At 800 ps it
# put the 139 clock gate test enables of the die behind four buffers, each
# over the slew limit. Such buffers are taken out, so that the tree groups
# every load by place.
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    set branch [[$inst findITerm Y] getNet]
    foreach load [$branch getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $scan_enable
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
    incr removed
  }
  if {$removed} { puts "Scan stitch: $removed buffers taken off scan_en" }
}
# Buffers above the first level drive other tree buffers across a quarter to
# half of the die, so they take a stronger cell.
set upper_master [$db findMaster BUFx12f_ASAP7_75t_R]
set level 0
while {[llength [$scan_enable getITerms]] > $tree_fanout} {
  set master [expr {$level ? $upper_master : $buffer_master}]
  set count [buffer_level $scan_enable $level $master $tree_fanout]
  puts "Scan stitch: scan_en tree level $level, $count buffers"
  incr level
}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
