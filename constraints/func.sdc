# ============================================================================
# func.sdc
# Functional mode timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan clock multiplexers on the functional clocks and
# the clock gates and scan flip-flops out of shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# clk_core, with its period from the grade's file, which is read first
if {![info exists ::clk_core_period]} {
  error "clk_core_period is not set: read a grade file ahead of func.sdc"
}
set core_period $::clk_core_period
set ctl_period  [expr {2 * $core_period}]

# Setup uncertainty is 3% of each period, rounded up to 0.01 ps
set core_uncertainty [expr {ceil(3 * $core_period) / 100.0}]
set ctl_uncertainty  [expr {ceil(3 * $ctl_period) / 100.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {$core_uncertainty + $skew_allowance}] [get_clocks clk_core]
set_clock_uncertainty -hold  8                                        [get_clocks clk_core]

# clk_ctl, divided from clk_core
set ctl_buffer [get_cells -hierarchical -filter "ref_name =~ BUF*" *u_ctl_buffer*]
set ctl_root   [get_pins -of_objects $ctl_buffer -filter "direction == output"]
# clk_ctl is defined on the output of the divider's clock buffer, because the
# tree builder fails on a generated clock at a flip-flop's own output.
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 $ctl_root
set_clock_uncertainty -setup [expr {$ctl_uncertainty + $skew_allowance}] [get_clocks clk_ctl]
set_clock_uncertainty -hold  8                                       [get_clocks clk_ctl]

# clk_ctl_out, forwarded to the AXI4-Lite master
create_generated_clock -name clk_ctl_out -source $ctl_root -master_clock clk_ctl -divide_by 1 [get_ports clk_ctl_out]
set_clock_uncertainty -setup [expr {$ctl_uncertainty + $skew_allowance}] [get_clocks clk_ctl_out]
set_clock_uncertainty -hold  8                                       [get_clocks clk_ctl_out]

# clk_cfg
create_clock -name clk_cfg -period 1250 [get_ports clk_cfg]
set_clock_uncertainty -setup [expr {37.5 + $skew_allowance}] [get_clocks clk_cfg]
set_clock_uncertainty -hold  8                               [get_clocks clk_cfg]

# clk_noc
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
set_clock_uncertainty -setup [expr {30 + $skew_allowance}] [get_clocks clk_noc]
set_clock_uncertainty -hold  8                             [get_clocks clk_noc]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  [get_ports -filter "direction == output" frm_*]
set_load 8  [get_ports -filter "direction == output" noc_*]
set_load 10 [get_ports frz_clk_en*]
set_load 4  [get_ports -filter "direction == output" {csr_* clk_ctl_out scan_out*}]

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

# Freeze enables and debug trigger, clk_core
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 470 [get_ports frz_clk_en*]
set_output_delay {*}$outside -min 0   [get_ports frz_clk_en*]
set_input_delay  {*}$outside -max 470 [get_ports dbg_trig]
set_input_delay  {*}$outside -min 0   [get_ports dbg_trig]

# AXI4-Lite, timed at the clk_ctl_out pin
set csr_inputs  [get_ports -filter "direction == input"  csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay  -clock clk_ctl_out -max 750 $csr_inputs
set_input_delay  -clock clk_ctl_out -min 0   $csr_inputs
set_output_delay -clock clk_ctl_out -max 750 $csr_outputs
set_output_delay -clock clk_ctl_out -min 0   $csr_outputs

# Frame port, clk_cfg
set outside [at_mean_arrival clk_cfg]
set frm_inputs  [get_ports -filter "direction == input"  frm_*]
set frm_outputs [get_ports -filter "direction == output" frm_*]
set_input_delay  {*}$outside -max 625 $frm_inputs
set_input_delay  {*}$outside -min 20  $frm_inputs
set_output_delay {*}$outside -max 560 $frm_outputs
set_output_delay {*}$outside -min 0   $frm_outputs

# AXI4 master, clk_noc
set outside [at_mean_arrival clk_noc]
set noc_inputs  [get_ports -filter "direction == input"  noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay  {*}$outside -max 550 $noc_inputs
set_input_delay  {*}$outside -min 0   $noc_inputs
set_output_delay {*}$outside -max 550 $noc_outputs
set_output_delay {*}$outside -min 0   $noc_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The acknowledges and resets come from outside with no clock. Each ends in a
# two-stage synchronizer or a reset synchronizer, so its delay is bounded to one
# clk_core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {frz_ack* rst_core_n rst_ctl_n rst_cfg_n rst_noc_n}]
set_false_path -hold -from [get_ports {frz_ack* rst_core_n rst_ctl_n rst_cfg_n rst_noc_n}]

# rst_ctl_n clears the AXI4-Lite readies and valids through its synchronizer's
# asynchronous clear. The master is reset with rst_ctl_n, samples nothing while
# it is asserted, and a reset lasts at least two cycles of the slowest clock, so
# the outputs need only be low one clk_ctl period after the assertion.
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports rst_ctl_n] -to $csr_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# clk_cfg and clk_core are asynchronous and meet only in the frame port's
# crossing FIFOs and synchronizers. One clk_core period keeps every Gray pointer
# bit and FIFO word within one cycle of the faster clock, and hold has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# clk_noc and clk_core are asynchronous and meet only in the NoC master's
# crossing FIFOs and synchronizers, bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_noc]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The chains shift only in shift mode, where the scan ports have their budgets.
# Here their paths are only bounded, like those of the asynchronous inputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]
