# ============================================================================
# ready_sdf.tcl
# Functional-mode SDF of the routed design at one corner
# ============================================================================

foreach name {READY_SETTINGS READY_DEF READY_SPEF READY_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  $name does not name a readable file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $::env(READY_SETTINGS)
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}

set corner [string toupper $::env(READY_CORNER)]
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(READY_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port budgets place the master's edge at the mean clock arrival, which
# the constraints find only once they know the tree is built.
set ::clock_tree_built 1
read_sdc $::env(READY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READY_SPEF)

# The timer leaves the asynchronous set and clear arcs out unless told, and
# would write them as zero delays. The reset's path to the AXI4-Lite readies
# runs through such arcs.
sta::set_preset_clr_arcs_enabled 1

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
write_sdf -divider . -digits 4 $::env(READY_SDF_FILE)
report_checks -from [get_ports rst_core_n] -to [get_ports {csr_awready csr_wready csr_arready}] \
  -path_delay max -group_path_count 3 -format end
