# ============================================================================
# shift.sdc
# Scan shift mode timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode puts scan_clk on every tree root, bypasses the reset synchronizers
# and holds every clock gate open and every scan flip-flop in shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Until the tree is built, setup uncertainty also carries the skew that the
# tree will add.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set skew_allowance 0
} else {
  set skew_allowance 30
}

# scan_clk, in place of all four functional clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup [expr {300 + $skew_allowance}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8                              [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The frame port takes the general 4 fF here, above its functional 3 fF.
set_load 8  [get_ports -filter "direction == output" noc_*]
set_load 10 [get_ports frz_clk_en*]
set_load 4  [get_ports -filter "direction == output" {frm_* csr_* clk_ctl_out scan_out*}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAMs have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every port that the tester drives or reads during shift, 40% of scan_clk
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {frm_* noc_* csr_* frz_ack* dbg_trig rst_* scan_in*}]
set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
