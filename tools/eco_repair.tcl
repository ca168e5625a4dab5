# ==============================================================================
# eco_repair.tcl
# Repair steps of the restore check ECO
# ==============================================================================

# Both procedures run with the start cells and unchanged nets marked do not
# touch, so that only the patch's cells and nets are sized or buffered. Cell
# moves and clock tree changes are left out for the same reason. The margins
# are those of the flow: 0 ps for setup and 10 ps for hold.
proc eco_repair_placed {} {
  repair_design
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again -skip_last_gasp
  repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
  foreach mode {func shift} {
    set_mode $mode
    puts [format "ECO: %s repaired, worst setup %.1f ps, worst hold %.1f ps" $mode \
      [worst_slack -max] [worst_slack -min]]
  }
  set_mode func
}

# On extracted wires the layout tool repairs, routes the changed nets again
# and keeps a round only if it gains.
proc eco_repair_routed {} {
  repair_routed_timing \
    -rounds       3 \
    -setup_margin 0 \
    -hold_margin  10 \
    -repair_args  [list -skip_cell_moves -skip_placing_again -skip_last_gasp] \
    -hold_args    [list -skip_cell_moves -skip_placing_again] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  foreach mode {func shift} {
    set_mode $mode
    puts [format "ECO: %s routed, worst setup %.1f ps, worst hold %.1f ps" $mode \
      [worst_slack -max] [worst_slack -min]]
  }
  set_mode func
}
