# ==============================================================================
# view_driving_cell.tcl
# Fault case: a timing view with the input drivers counted in
# ==============================================================================

# The view is written from the mode's own constraints, whose set_driving_cell
# names the slow library's buffer for every input, the clock ports included.
source [file join [file dirname [info script]] .. .. flow handoff_load.tcl]

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_driving_cell $::env(HANDOFF_LIB_OUT)
