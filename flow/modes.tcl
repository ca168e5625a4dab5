# ==============================================================================
# modes.tcl
# Functional and shift modes for repair
# ==============================================================================

# The flow times the functional constraints alone. Repair from the tree on
# covers the shift mode too, with a scene at each corner of the flow. The first
# mode named takes the place of the flow's own and drops its constraints, so
# both files are read again, and their port budgets count from the tree.
proc timing_modes {} {
  set ::clock_tree_built 1

  set_mode func
  read_sdc -mode func $::env(FUNC_SDC_FILE)

  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]

  set_mode func
  set_propagated_clock [all_clocks]
  set ::timing_modes_loaded 1
}
