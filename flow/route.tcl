# ==============================================================================
# route.tcl
# Clock branches balanced again on global routes
# ==============================================================================

source $::env(FLOW_DIR)/clock_balance.tcl

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# The tree stage balanced clk_core against clk_ctl, and the scan clock
# branches, on placement estimates. Global routes give the clock wires their
# layers, so the delay buffers are added or taken out once more. Each change is
# routed incrementally before the next measurement.
set update_routed {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set multiplexers  [clock_multiplexers]
set scan_branches [clock_scan_branches]
set tree_branches {}
set tree_domains  {}
set scan_domains  {}
foreach clock {clk_core clk_ctl} {
  set root [clock_output_net [dict get $multiplexers $clock]]
  dict set tree_branches $clock [clock_tree_branch $root clock_delay_$clock]
  dict set tree_domains  $clock [clock_register_pins $clock]
}
dict for {clock iterm} $scan_branches {
  dict set scan_domains $clock [clock_register_pins $clock]
}

global_route -start_incremental
clock_functional_view 1
estimate_parasitics -global_routing
set changes [clock_balance clock_delay grt $tree_branches $tree_domains $delay_master 10.0 $update_routed]
clock_functional_view 0

clock_scan_view 1
estimate_parasitics -global_routing
incr changes [clock_balance scan_delay grt $scan_branches $scan_domains $delay_master 10.0 $update_routed]
clock_scan_view 0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Moved arrivals can leave a few setup or hold ends short again.
if {$changes} {
  estimate_parasitics -global_routing
  repair_timing_helper
  detailed_placement
}

# ------------------------------------------------------------------------------
# Surplus hold cells
# ------------------------------------------------------------------------------
if {[info exists ::env(HOLD_RECOVERY_SLACK)] && $::env(HOLD_RECOVERY_SLACK) ne ""} {
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/hold_recovery.tcl
}
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
