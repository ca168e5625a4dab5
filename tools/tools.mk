# ==============================================================================
# tools.mk
# Tool commands for synthesis and layout
# ==============================================================================

TOOLS_DIR ?= $(dir $(lastword $(MAKEFILE_LIST)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# The layout tool takes OpenROAD's commands and the flow's stage scripts.
LAYOUT_EXE   ?= $(shell command -v laypnr)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The layout tool draws no picture, so images come from OpenROAD reading DEF.
IMAGE_EXE    ?= $(shell command -v openroad)
IMAGE_SCALE  ?= magick

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Four-state simulation of the unit testbenches, one thread each.
SIM_EXE      ?= poppy
SIM_RUN       = $(SIM_EXE) sim --threads 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Equivalence of the placed netlist and the four-state reset check. Each takes
# --mutant, which must fail.
EQUIV_CMD    := $(TOOLS_DIR)equiv.sh
XCHECK_CMD   := $(TOOLS_DIR)xcheck.sh

# Trace and shift of every scan chain of the routed netlist. --fault runs the
# swapped-input case, which must fail, and --timed adds fast-corner delays.
SCAN_SHIFT_CMD := $(TOOLS_DIR)scan_shift.sh

# AXI4-Lite requests held across a core reset, on the routed netlist with the
# delays of the corners named on its command line
READY_SIM_CMD := $(TOOLS_DIR)ready_sim.sh

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# Settings under which laypnr's timing models agree with the sign-off timer.
# They stay out of layout.mk, whose content the released flow's stages check.
VIEW_TOOL_TCL := $(TOOLS_DIR)view_timing.tcl
