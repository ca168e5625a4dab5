# ==============================================================================
# scan_reorder.tcl
# Scan chain order by clock leaf after the tree
# ==============================================================================

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaf buffers, whose arrivals
# differ by up to the tree's skew, and each such hop needs hold cells. Inside
# every run of one domain the registers are now taken one leaf at a time. The
# first and last register of a run keep their places, so lockup latches, the
# scan ports and the rule on synchronizer first stages still hold.

set block [ord::get_db_block]

# The scan successor of a net: a scan input, a lockup latch or the scan
# output buffer, found through any buffers or delay cells that repair put on
# the net
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $name]) ||
          ($pin eq "A" && [string match scan_out_buffer_* $name])} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_* $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Nearest neighbour order of the records {inst x y} from a point
proc scan_nearest {records from} {
  set order {}
  while {[llength $records]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $records]} {incr index} {
      set distance [scan_distance $from [lrange [lindex $records $index] 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set record [lindex $records $best]
    lappend order [lindex $record 0]
    set from [lrange $record 1 2]
    set records [lreplace $records $best $best]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Runs of one domain
# ------------------------------------------------------------------------------
# A run is a stretch of scan flip-flops between a scan input, a lockup latch
# and a scan output. Chains are followed from the scan input buffers. The
# clk_ctl divider is clocked from the clk_core root ahead of the tree, so the
# hop from it stays as stitched, and a run ends there.
set runs {}
foreach inst [$block getInsts] {
  if {![string match scan_in_buffer_* [$inst getName]]} continue
  set run {}
  set net [[$inst findITerm Y] getNet]
  while 1 {
    set next [scan_successor $net]
    if {$next eq "NULL"} {
      utl::error FLW 915 "Scan order: chain from [$inst getName] ends on [$net getName] without an output"
    }
    if {[[$next getMaster] findMTerm SI] ne "NULL"} {
      lappend run $next
      set net [[$next findITerm QN] getNet]
      if {[string match u_clock_reset.divider* [$next getName]]} {
        lappend runs $run
        set run {}
      }
      continue
    }
    if {[llength $run]} { lappend runs $run }
    set run {}
    if {[string match scan_out_buffer_* [$next getName]]} break
    set net [[$next findITerm Q] getNet]
  }
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------
# Leaves are visited nearest first from the end of the previous leaf, and the
# registers of a leaf nearest first.
set hops_before 0
set hops_after  0
set moved       0
foreach run $runs {
  if {[llength $run] < 4} continue
  set first [lindex $run 0]
  set last  [lindex $run end]
  set leaves [dict create]
  foreach inst [lrange $run 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[scan_centre $inst]]
  }
  foreach this [lrange $run 0 end-1] that [lrange $run 1 end] {
    if {[[$this findITerm CLK] getNet] ne [[$that findITerm CLK] getNet]} { incr hops_before }
  }

  set order [list $first]
  set from  [scan_centre $first]
  while {[dict size $leaves]} {
    set best ""
    set best_distance -1
    dict for {leaf records} $leaves {
      foreach record $records {
        set distance [scan_distance $from [lrange $record 1 2]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set taken [scan_nearest [dict get $leaves $best] $from]
    lappend order {*}$taken
    set from [scan_centre [lindex $taken end]]
    dict unset leaves $best
  }
  lappend order $last

  foreach this [lrange $order 0 end-1] that [lrange $order 1 end] {
    if {[[$this findITerm CLK] getNet] ne [[$that findITerm CLK] getNet]} { incr hops_after }
  }

  # Rewire the scan inputs of every register after the first
  foreach this [lrange $order 0 end-1] that [lrange $order 1 end] {
    set scan_in [$that findITerm SI]
    set source  [[$this findITerm QN] getNet]
    if {[$scan_in getNet] ne $source} {
      $scan_in disconnect
      $scan_in connect $source
      incr moved
    }
  }
}
# Buffers that served only a moved scan input are left without loads. Repair
# also buffers with the delay cells (HB), which have the same pins.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master]) || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set again 1
  }
}
puts "Scan order: [llength $runs] runs, $moved scan inputs moved, $removed buffers without loads removed"
puts "Scan order: hops between leaves $hops_before before, $hops_after after"
