# ==============================================================================
# report_place.tcl
# Area, instance count and setup timing after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set counts [dict create cells 0 taps 0 buffers 0 registers 0 scan 0 lockups 0 macros 0 filler 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  switch -glob [$master getType] {
    BLOCK*       { dict incr counts macros; set macro_area [expr {$macro_area + $area}]; continue }
    CORE_SPACER  { dict incr counts filler; continue }
    CORE_WELLTAP { dict incr counts taps }
    default      { dict incr counts cells }
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} $name]}  { dict incr counts buffers }
  if {[regexp {^SDF} $name]}       { dict incr counts scan }
  if {[regexp {^DLLx} $name]}      { dict incr counts lockups }
  if {[$master isSequential]}      { dict incr counts registers }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Standard cells with taps, plus macros, over the core less the eFuse keep-out
proc box_um {box micron} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }
}
lassign [box_um [$block getDieArea] $micron] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea] $micron] core_x1 core_y1 core_x2 core_y2
set keepout_x1 [expr {max($die_x2 - 30, $core_x1)}]
set keepout_y1 [expr {max($die_y2 - 30, $core_y1)}]
set core_area  [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set free_area  [expr {$core_area - ($core_x2 - $keepout_x1) * ($core_y2 - $keepout_y1)}]

puts "=========================================================================="
puts "Placement summary"
puts "--------------------------------------------------------------------------"
puts [format "Die                %8.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
puts [format "Core               %8.2f x %.2f um" [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
puts [format "Placed instances   %8d (standard cells and taps, no filler)" \
  [expr {[dict get $counts cells] + [dict get $counts taps]}]]
dict for {kind count} $counts {
  puts [format "  %-16s %8d" $kind $count]
}
puts [format "Standard cells     %8.0f um2 with taps" $cell_area]
puts [format "Macros             %8.0f um2" $macro_area]
puts [format "Core less keep-out %8.0f um2" $free_area]
puts [format "Utilization        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $free_area}]]

# ------------------------------------------------------------------------------
# Setup timing
# ------------------------------------------------------------------------------
puts "=========================================================================="
puts "Setup, slow corner, func mode, ideal clocks"
puts "--------------------------------------------------------------------------"
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# The worst path of each group, and the three worst of clk_core, in full
report_checks -path_delay max -group_path_count 1 -format full -fields {slew cap fanout} -digits 1
report_checks -path_delay max -path_group clk_core -group_path_count 3 -format full -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
