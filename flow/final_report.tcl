# ==============================================================================
# final_report.tcl
# Timing at each corner and repair figures of the final layout
# ==============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------
# The stock report reads the SPEF once for all corners. Each corner is
# annotated on its own, as sign-off does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts "=========================================================================="
  puts "Timing at the $corner corner, extracted"
  puts "--------------------------------------------------------------------------"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Cell area and hold buffers
# ------------------------------------------------------------------------------
# Hold repair names its buffers hold followed by a number.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts "=========================================================================="
puts "Cell area and hold buffers"
puts "--------------------------------------------------------------------------"
puts [format "Standard cells     %8.1f um2, no taps or filler" $cell_area]
puts [format "Hold buffers       %8d cells, %.1f um2, %.1f %% of the cell area" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
