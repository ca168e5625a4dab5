# ==============================================================================
# write_netlist.tcl
# Verilog netlist of one stage's database
# ==============================================================================

set stage $::env(NETLIST_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Taps and fillers hold no logic and have no timing view
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
