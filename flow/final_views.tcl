# ==============================================================================
# final_views.tcl
# Timing view of one corner and the abstract
# ==============================================================================

# Each corner is written in a session of its own, with only its Liberty read,
# because with several corners loaded the fast view takes the slow
# clock-to-output delays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The input drivers are left out, because the model would count the driving
# cell into every arc from an input, and the top level adds its own.
set corner   $::env(VIEW_CORNER)
set view_sdc $::env(OBJECTS_DIR)/6_final_views.sdc
set source   [open $::env(RESULTS_DIR)/6_final.sdc]
set target   [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
