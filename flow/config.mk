# ==============================================================================
# config.mk
# Layout flow settings for ocelot_sre on asap7
# ==============================================================================

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = ocelot_sre
export DESIGN_NICKNAME     = ocelot_sre

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# make writes the functional constraints of the grade into the work folder
export SDC_FILE            = $(WORK_HOME)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ocelot_sre.v

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Timing at the slow corner. LVT comes first, so taps, ties and hold buffers
# are LVT.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The platform's list would bar the scan flip-flops and clock gates from sizing.
# DFFHQx4 and DFFLQx4 have no scan twin. The weak xp gates stay barred, but
# the HB delay cells are free to every hold repair, because one delay cell
# takes the place of several buffers in less area.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* \
                                 INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
                                 O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is derived from the netlist's area in the PRE_FLOORPLAN hook.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Chains are stitched after the timing-driven global placement, so that the
# order of a first placement without pins does not pull registers away from
# their ports.
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
# Data port buffers are fixed beside their pins ahead of repair.
export PRE_RESIZE_TCL         = $(FLOW_DIR)/port_buffers.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# From the tree on, repair runs at the slow and the fast corner; the make
# targets of these stages set CORNERS. The typical corner serves the clock
# report and the timing views. The SRAMs have a typical view only, and it
# serves at every corner.
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair waits for the post-tree script, which reads the constraints again
# once the tree exists, since the port budgets count from its arrivals.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC_FILE          = $(WORK_HOME)/constraints/func.sdc
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1

export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals route on M2 to M7 (set with the floorplan), and M8 and M9 carry
# power. Repair at global routing covers both modes, and the last hook
# balances the clock branches again on global routes.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl

# Hold cells whose paths keep 20 ps at every scene without their own delay
# are taken out on global routes, and hold repair restores any that falls
# short (run 022).
export HOLD_RECOVERY_SLACK    = 20

# The last setup and hold misses are repaired on the routed wires, by the
# layout tool's own command, so its hook stands with the tools.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/tools/routed_repair.tcl

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl
