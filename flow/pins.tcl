# ==============================================================================
# pins.tcl
# Pin edges by interface
# ==============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x2 [expr {double([$die xMax]) / $micron}]
set die_y2 [expr {double([$die yMax]) / $micron}]

# East and north pins stay clear of the eFuse keep-out by 2 um
set keepout_side 30.0
set east_end  [expr {$die_y2 - $keepout_side - 2}]
set north_end [expr {$die_x2 - $keepout_side - 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------
set_io_pin_constraint -region left:* \
  -pin_names [port_names {frm_* clk_cfg rst_cfg_n}]

set_io_pin_constraint -region right:2-$east_end \
  -pin_names [port_names {noc_* clk_noc rst_noc_n}]

set_io_pin_constraint -region top:2-$north_end \
  -pin_names [port_names {csr_* rst_ctl_n}]

set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {frz_clk_en* frz_ack* dbg_trig scan_mode scan_en scan_in* scan_out* rst_core_n}]

# Clock roots at the middle of the north edge
# scan_clk must reach the clk_core tree root within about 60 ps, and clk_cfg
# and clk_noc roots at mid-height on their edges, so the clk_core root, the
# scan_clk port and the clk_ctl_out port stand together near the middle of the
# north edge, 4 um or more apart.
set_io_pin_constraint -region top:94-98   -pin_names clk_ctl_out
set_io_pin_constraint -region top:102-106 -pin_names clk_core
set_io_pin_constraint -region top:110-114 -pin_names scan_clk

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------
# The chip takes this block in place of release 1.2, so every signal pin is
# placed where that layout has it, with the same layer and shape. The edge
# rules above placed them there first.
source $::env(FLOW_DIR)/pins_release.tcl
