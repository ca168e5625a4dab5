# ==============================================================================
# synth.tcl
# Synthesis of ocelot_sre at the slow corner
# ==============================================================================

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set top     ocelot_sre
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first file sets the time unit, so the cells come first and the SRAMs last.
# LVT and RVT are read ahead of SLVT.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# DFFHQx4 and DFFLQx4 have no scan twin. Scan and clock gate cells are placed by
# hand only.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICG*
}
read_liberty -dont_use $dont_use {*}$libs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files

# Registers keep their names, polarity and copies, so that the replicated
# trigger fan-out registers survive and equivalence can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every constant output gets its own tie cell, so that scan stitching can free
# each scan_out port alone.
set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
file mkdir $out_dir
report_results                              > $out_dir/results.rpt
report_cell_usage -flat                     > $out_dir/cells.rpt
report_design_area                          > $out_dir/area.rpt
report_checks -path_count 20 -format full   > $out_dir/timing.rpt
report_estimate -path_count 10              > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
