# ==============================================================================
# hold_recovery.tcl
# Surplus hold cells taken out on global routes
# ==============================================================================

# Hold repair at the tree stage works on placement estimates, and a cell added
# there stays when the routes later add delay of their own. A hold cell whose
# paths keep HOLD_RECOVERY_SLACK ps at every scene of both modes without the
# cell's own delay is taken out. Cells at the SRAM inputs stay, because the
# SRAM hold rests on a typical-only view. Two cells side by side never go in the same
# round, since both may serve the same path. Hold repair then restores any
# path that falls short.
set recovery_slack $::env(HOLD_RECOVERY_SLACK)
set recovery_rounds 2

proc hold_cell_slack {inst} {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    set pin [get_pins [$inst getName]/Y]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set_mode func
  return $worst
}

for {set round 1} {$round <= $recovery_rounds} {incr round} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend cells $inst
    }
  }

  # Candidates and the delay each one adds at the fast corner
  set chosen {}
  foreach inst $cells {
    set sram 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set sram 1 }
    }
    if {$sram} continue
    set slack [hold_cell_slack $inst]
    if {$slack eq ""} continue
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < $recovery_slack} continue
    lappend chosen [list $inst $slack]
  }

  # One cell of a row at a time
  set removed {}
  set gone [dict create]
  foreach entry [lsort -real -decreasing -index 1 $chosen] {
    set inst [lindex $entry 0]
    set neighbours {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend neighbours [[$iterm getInst] getName] }
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend neighbours [[$iterm getInst] getName] }
    }
    set clear 1
    foreach name $neighbours {
      if {[dict exists $gone $name]} { set clear 0 }
    }
    if {!$clear} continue
    dict set gone [$inst getName] 1
    lappend removed [$inst getName]
  }
  puts [format "Hold recovery round %d: %d hold cells, %d with surplus, %d taken out" \
    $round [llength $cells] [llength $chosen] [llength $removed]]
  if {![llength $removed]} break

  remove_buffers {*}$removed
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
