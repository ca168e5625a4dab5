# ==============================================================================
# Makefile
# Synthesis, floorplan and placement of ocelot_sre
# ==============================================================================

include tools/tools.mk

.DELETE_ON_ERROR:

DESIGN    := ocelot_sre
THREADS   := 4
BUILD     := build/flow
WORK_HOME := $(abspath $(BUILD))
RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base
SYNTH_DIR := $(BUILD)/synth
PICTURE   := runs/placement.png
LAYOUT_PICTURE := runs/layout.png

RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# The speed grade names the file that sets the clk_core period, which the
# flow and the project checks read ahead of the functional constraints.
GRADE     := 1250
FUNC_SDC  := $(BUILD)/constraints/func.sdc
GRADE_1062_SDC := build/grade_1062/constraints/func.sdc
SDC_FILES := $(FUNC_SDC)
mode_sdc   = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) \
         OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place picture clean FORCE

synth:     $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
picture:   $(PICTURE) $(LAYOUT_PICTURE)

# ------------------------------------------------------------------------------
# Input checksums
# ------------------------------------------------------------------------------
# Each stage depends on a checksum file that is rewritten only when the content
# of the stage's inputs or its command changes, so a touched but unchanged file
# redoes nothing.
define update_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The functional constraints of the grade, rewritten only when their content
# changes
$(FUNC_SDC): FORCE
	@mkdir -p $(@D)
	@cat constraints/grade_$(GRADE).sdc constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: $(FUNC_SDC) FORCE
	$(call update_sum,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_CMD))

$(BUILD)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call update_sum,$< $(SDC_FILES) flow/config.mk flow/outline.tcl flow/scan_swap.tcl \
	  flow/floorplan.tcl flow/pdn.tcl flow/write_def.tcl,$(LAYOUT_EXE))

$(BUILD)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_sum,$< $(RESULTS)/2_floorplan.sdc flow/config.mk flow/pins.tcl \
	  flow/pins_release.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/write_def.tcl \
	  flow/report_place.tcl,$(LAYOUT_EXE))

$(BUILD)/picture.sum: $(RESULTS)/3_place.odb FORCE
	$(call update_sum,$(RESULTS)/3_place.def flow/picture.tcl,$(IMAGE_EXE) $(IMAGE_SCALE))

# The routed picture shows the layout of the 1.25 GHz grade (release 3.0).
PICTURE_LAYOUT := $(RESULTS)

$(BUILD)/layout_picture.sum: $(PICTURE_LAYOUT)/6_final.gds FORCE
	$(call update_sum,$(PICTURE_LAYOUT)/6_final.def flow/picture.tcl,$(IMAGE_EXE) $(IMAGE_SCALE))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_DIR)/$(DESIGN).v: $(BUILD)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(SDC_FILES) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	head -5 $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The flow's own steps are called directly, so that its time stamps never
# redo a stage.
$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(FLOW) do-yosys do-1_synth do-floorplan
	DEF_STAGE=2_floorplan $(FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=2_floorplan_def

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Global placement without pins, pins, timing-driven global placement, scan
# stitching, repair and detailed placement.
$(RESULTS)/3_place.odb: $(BUILD)/place.sum
	$(FLOW) do-place
	for stage in 3_1_place_gp_skip_io 3_3_place_gp 3_place; do \
	  DEF_STAGE=$$stage $(FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$${stage}_def || exit 1; \
	done
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Cells show only at about 0.2 um a pixel, so the picture is drawn large and
# then scaled down.
$(PICTURE): $(BUILD)/picture.sum
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RESULTS)/3_place.def) PICTURE_PNG=$(WORK_HOME)/placement.png \
	  $(FLOW) OPENROAD_EXE=$(IMAGE_EXE) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_place_picture
	$(IMAGE_SCALE) $(WORK_HOME)/placement.png -resize 640x640 -colors 32 $@

# The routed layout, for the README
$(LAYOUT_PICTURE): $(BUILD)/layout_picture.sum
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_LAYOUT)/6_final.def) PICTURE_PNG=$(WORK_HOME)/layout.png \
	  $(FLOW) OPENROAD_EXE=$(IMAGE_EXE) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_final_picture
	$(IMAGE_SCALE) $(WORK_HOME)/layout.png -resize 640x640 -colors 32 $@

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/ocelot_sre_1250.toml
SIGNOFF_OUT    := build/signoff/release_3_1
CHECK_JOBS     := 8
SETTINGS       := $(BUILD)/objects/asap7/$(DESIGN)/base/vars.tcl

UNIT_BENCHES := \
  -f:tests/unit/control/clock_reset.f:tb_clock_reset \
  -f:tests/unit/control/control_regs.f:tb_control_regs \
  -F:tests/unit/crossing/fifo.f:tb_async_fifo \
  -F:tests/unit/crossing/frame.f:tb_frame_port \
  -F:tests/unit/crossing/noc.f:tb_noc_master \
  -F:tests/unit/datapath/frame_datapath.f:tb_frame_datapath \
  -f:tests/unit/sequencer/cut_sequencer.f:tb_cut_sequencer \
  -f:tests/unit/sequencer/frame_sequencer.f:tb_frame_sequencer \
  -F:tests/unit/staging/mask_cache.f:tb_mask_cache \
  -F:tests/unit/staging/staging_banks.f:tb_staging_banks

.PHONY: unit function early check-place settings ci

unit:
	SIM_RUN="$(SIM_RUN)" scripts/run_units.sh build/unit $(UNIT_BENCHES)

# A copy of the design description with another clk_core period
design_at = python3 -c 'import json, sys; d = json.load(open("design.json")); \
  c = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; c["period_ns"] = c["target_ns"] = float(sys.argv[1]); \
  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $(2)

# The bench on this RTL with clk_core at the 1.0625 GHz grade's period
BENCH_1062 := $(BUILD)/bench-1062/design.json

.PHONY: bench-1062
bench-1062:
	@mkdir -p $(dir $(BENCH_1062))
	$(call design_at,0.94118,$(BENCH_1062))
	signoff run $(SIGNOFF_CONFIG) --only bench -j $(CHECK_JOBS) -D design=$(BENCH_1062) --out build/signoff/bench-1062

# Power and IR drop of the layout with clk_core at 799 ps. At 800 ps the bench
# releases its resets on a clk_core edge, and the power run fails on that race
# (Block Specification, section 12.6). At 799 ps nothing fails under the pending
# rows of that race, which the sign-off command fails in turn, so this run ends
# with SIGNOFF FAIL while those rows stand; its figures are in its report.
POWER_799 := $(BUILD)/power-799/design.json

.PHONY: power-799
power-799: $(RESULTS)/6_final.gds
	@mkdir -p $(dir $(POWER_799))
	$(call design_at,0.799,$(POWER_799))
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(CHECK_JOBS) -D design=$(POWER_799) --out build/signoff/power-799

# Bench, design rules and mutants of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out build/signoff/ci-function

# Constraints and taps on the placed design
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(CHECK_JOBS) --out build/signoff/ci-early

settings: $(SETTINGS)

$(SETTINGS): flow/config.mk $(FUNC_SDC)
	$(FLOW) vars > /dev/null

# Floorplan and scan targets, then the two fault cases, which must fail
check-place: $(RESULTS)/3_place.odb $(SETTINGS)
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_SETTINGS=$(SETTINGS) \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
	mkdir -p build/cases
	openroad -no_init -threads 1 -exit tests/cases/floorplan_keepout.tcl > build/cases/floorplan_keepout.log 2>&1
	SOURCE_DEF=$(RESULTS)/3_place.def openroad -no_init -threads 4 -exit tests/cases/placed_overlap.tcl > build/cases/placed_overlap.log 2>&1
	@for case in floorplan_keepout placed_overlap; do \
	  settings=$(SETTINGS); \
	  if [ $$case = floorplan_keepout ]; then settings=tests/cases/floorplan_keepout.vars.tcl; fi; \
	  if CHECK_DEF=build/cases/$$case.def CHECK_SETTINGS=$$settings \
	       openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > build/cases/$$case.check 2>&1; then \
	    echo "FAIL  fault case $$case passed the check"; exit 1; \
	  fi; \
	  grep '^FAIL' build/cases/$$case.check | sed "s/^/  $$case: /"; \
	done

.PHONY: equiv xcheck

# Placed netlist against the RTL, then a copy with one gate changed, which must fail
equiv: $(RESULTS)/3_place.odb
	$(EQUIV_CMD)
	@if $(EQUIV_CMD) --mutant > build/equiv/mutant.out 2>&1; then \
	  echo "FAIL  mutant netlist passed the equivalence check"; exit 1; fi

# Known control outputs after reset, then an RTL copy without one reset, which must fail
xcheck:
	$(XCHECK_CMD)
	@if $(XCHECK_CMD) --mutant > build/xcheck/mutant.out 2>&1; then \
	  echo "FAIL  mutant RTL passed the reset check"; exit 1; fi

# RTL faults that only a named case of the top-level bench catches
bench-faults:
	scripts/bench_faults.sh build/bench_faults

# The same for the restore check cases
bench-faults-1.2:
	BENCH_CASES=tests/cases/bench_faults_1_2.txt scripts/bench_faults.sh build/bench_faults_1_2

.PHONY: bench-faults bench-faults-1.2

# Bench runs at crossing FIFO depths 6, 8 and 10 and at the clk_core periods of
# both grades. RUNS picks runs by name, all of design.json by default.
RUNS ?=

.PHONY: bench-depths
bench-depths:
	scripts/bench_depths.sh build/bench_depths $(RUNS)

# Proofs about mutants that the benches do not catch (tests/proofs/cases.txt).
# Each case runs alone, so that make -j runs them side by side, and the target
# fails when any case ends otherwise than its expected outcome.
PROOF_DIR     := build/proofs
PROOF_SECONDS := 600
PROOF_CASES   := $(shell grep -vE '^[[:space:]]*(\#|$$)' tests/proofs/cases.txt | cut -d'|' -f1 | tr -d ' ')
PROOF_INPUTS  := design.json $(wildcard rtl/*.sv tests/proofs/* tests/models/*.sv)

$(PROOF_DIR)/results/%.txt: $(PROOF_INPUTS)
	mkdir -p $(@D)
	PROOF_WORK=$(PROOF_DIR) PROOF_SECONDS=$(PROOF_SECONDS) tests/proofs/prove.sh $* > $@.tmp 2>&1 || true
	mv $@.tmp $@

proofs: $(foreach case,$(PROOF_CASES),$(PROOF_DIR)/results/$(case).txt)
	@cat $^ | grep -E '^(PASS|FAIL) '
	@test $$(cat $^ | grep -cE '^PASS ') -eq $(words $(PROOF_CASES))

.PHONY: proofs

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_STEPS := unit xcheck function place check-place early equiv

ci:
	scripts/run_steps.sh build/ci $(CI_STEPS)

# ==============================================================================
# Clock tree, routing and final
# ==============================================================================
include tools/layout.mk

# Repair from the tree on covers the slow and the fast corner. The clock report
# and the timing views take each corner alone.
STAGE_CORNERS := slow fast
VIEW_CORNERS  := slow typical fast
CLOCK_MODES   := func shift
CLOCK_DIR      = $(BUILD)/clock/$(LAYOUT_VARIANT)
CLOCK_LIMITS  := CLOCK_SKEW_LIMIT=80 CLOCK_INSERTION_LIMIT=350 CLOCK_CTL_INSERTION_LIMIT=420

# The project checks read the released layout (base) or its ECO (eco).
LAYOUT_VARIANT ?= base
LAYOUT_DIR      = $(BUILD)/results/asap7/$(DESIGN)/$(LAYOUT_VARIANT)
CHECK_DIR       = build/checks/$(LAYOUT_VARIANT)

STAGE_FLOW = $(FLOW) CORNERS="$(STAGE_CORNERS)" CTS_ARGS="$(CTS_TOOL_ARGS)"
STAGE_DEF  = DEF_STAGE=$(1) $(FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(1)_def

CLOCK_STAMPS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(VIEW_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).pass))

.PHONY: cts route final views clock-report

cts:          $(RESULTS)/4_cts.odb
route:        $(RESULTS)/5_route.odb
final:        $(RESULTS)/6_final.gds
clock-report: $(CLOCK_STAMPS) $(CLOCK_DIR)/fault.pass $(CLOCK_DIR)/fault_shift.pass
	@for stamp in $(CLOCK_STAMPS); do sed -n '/^Clock trees/,$$p' $${stamp%.pass}.log; done

$(BUILD)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call update_sum,$< $(RESULTS)/3_place.sdc $(SDC_FILES) flow/config.mk flow/cts.tcl flow/post_cts.tcl \
	  flow/scan_reorder.tcl flow/clock_balance.tcl flow/modes.tcl constraints/shift.sdc tools/layout.mk,$(LAYOUT_EXE) $(CTS_TOOL_ARGS))

$(BUILD)/route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call update_sum,$< flow/config.mk flow/global_route.tcl flow/modes.tcl flow/route.tcl flow/clock_balance.tcl \
	  flow/hold_recovery.tcl tools/routed_repair.tcl,$(LAYOUT_EXE) $(HOLD_RECOVERY_SLACK))

$(BUILD)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call update_sum,$< flow/config.mk flow/final.tcl flow/final_report.tcl,$(LAYOUT_EXE))

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Roots and sinks before the tree, the tree, sinks back on it, branch balance,
# the constraints again and repair at both corners.
$(RESULTS)/4_cts.odb: $(BUILD)/cts.sum
	$(STAGE_FLOW) do-cts
	$(call STAGE_DEF,4_cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing with repair and branch balance, detailed routing with antenna
# repair, and filler cells.
$(RESULTS)/5_route.odb: $(BUILD)/route.sum
	$(STAGE_FLOW) do-route
	$(call STAGE_DEF,5_route)

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
# The final report writes 6_final.def ahead of extraction, then the GDS is
# streamed from it.
$(RESULTS)/6_final.def $(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(BUILD)/final.sum
	$(STAGE_FLOW) do-finish
	$(STAGE_FLOW) do-gds

# ==============================================================================
# Releases 1.0 to 2.0
# ==============================================================================
# The release 1.2 commit holds the flows of the first three releases: release
# 1.0 built from its RTL, the scan input ECO of release 1.1 on it, and the
# restore check ECO of release 1.2 on that, with their RTL, bench patches and
# stage scripts. The release 2.0 commit holds its own full flow. make releases
# takes both commits from this checkout's history into build/releases, builds
# the four layouts there with each commit's own Makefile, and compares their
# files with those of runs 018, 021 and 023. The configurations of the four
# releases in signoff/ read the files of those trees.
RELEASE_COMMIT      := 5b18245eecb4b9475ef7812b06a236c64abf8843
RELEASE_TREE        := build/releases/src
RELEASE_BUILT       := $(RELEASE_TREE)/built
RELEASE_RESULTS     := $(RELEASE_TREE)/build/flow/results/asap7/$(DESIGN)
RELEASE_2_0_COMMIT  := 0b296f17fd1f6fc4c91e272df4497b7a8a311c4d
RELEASE_2_0_TREE    := build/releases/2.0
RELEASE_2_0_BUILT   := $(RELEASE_2_0_TREE)/built
RELEASE_2_0_RESULTS := $(RELEASE_2_0_TREE)/build/flow/results/asap7/$(DESIGN)/base
RELEASE_SUMS        := releases/files.sha256

.PHONY: releases release-tree

release-tree: $(RELEASE_TREE)/commit $(RELEASE_2_0_TREE)/commit

# A checkout without the commit fails here, never on a half-made tree.
define release_tree
	@git cat-file -e $(1)^{commit} 2>/dev/null \
	  || { echo "FAIL  the release commit $(1) is not in this checkout's history"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	git archive $(1) | tar -x -C $(2)
	echo $(1) > $(2)/commit
endef

$(RELEASE_TREE)/commit:
	$(call release_tree,$(RELEASE_COMMIT),$(RELEASE_TREE))

$(RELEASE_2_0_TREE)/commit:
	$(call release_tree,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_TREE))

$(RELEASE_BUILT): $(RELEASE_TREE)/commit
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) final eco eco-restore
	touch $@

$(RELEASE_2_0_BUILT): $(RELEASE_2_0_TREE)/commit
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_TREE) final
	touch $@

releases: $(RELEASE_BUILT) $(RELEASE_2_0_BUILT)
	sha256sum -c $(RELEASE_SUMS)

# The start of the frozen check of release 2.0 is the release 1.2 layout, and
# that of the 1.25 GHz grade is the release 2.0 layout.
RELEASE_1_2_DEF := $(RELEASE_RESULTS)/eco_restore/6_final.def
RELEASE_2_0_DEF := $(RELEASE_2_0_RESULTS)/6_final.def
$(RELEASE_1_2_DEF): $(RELEASE_BUILT)
$(RELEASE_2_0_DEF): $(RELEASE_2_0_BUILT)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# One session for each mode and corner. A stamp stands for a report that
# passed, and the log stays either way.
CLOCK_RC     = $(SIGNOFF_OUT)/parasitics/$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)).spef
CLOCK_REPORT = CLOCK_SETTINGS=$(SETTINGS) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(call mode_sdc,$(1)) \
  CLOCK_DEF=$(LAYOUT_DIR)/6_final.def CLOCK_SPEF=$(call CLOCK_RC,$(2)) $(3) \
  $(TIMING_EXE) -no_init -threads $(THREADS) -exit flow/clock_report.tcl > $(4) 2>&1

$(CLOCK_DIR)/%.pass: $(LAYOUT_DIR)/6_final.gds $(SIGNOFF_OUT)/report.json $(SETTINGS) flow/clock_report.tcl
	@mkdir -p $(@D)
	$(call CLOCK_REPORT,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CLOCK_LIMITS),$(CLOCK_DIR)/$*.log)
	touch $@

# The fault case is the slow functional report against a 5 ps skew limit,
# which must fail.
$(CLOCK_DIR)/fault.pass: $(LAYOUT_DIR)/6_final.gds $(SIGNOFF_OUT)/report.json $(SETTINGS) flow/clock_report.tcl
	@mkdir -p $(@D)
	@if $(call CLOCK_REPORT,func,slow,$(CLOCK_LIMITS) CLOCK_SKEW_LIMIT=5,$(CLOCK_DIR)/fault.log); then \
	  echo "FAIL  fault case: the clock report passed a 5 ps skew limit"; exit 1; fi
	grep '^FAIL' $(CLOCK_DIR)/fault.log
	touch $@

# The shift-mode fault case judges scan_clk against a 150 ps insertion limit,
# which its scan_clk line must fail.
$(CLOCK_DIR)/fault_shift.pass: $(LAYOUT_DIR)/6_final.gds $(SIGNOFF_OUT)/report.json $(SETTINGS) flow/clock_report.tcl
	@mkdir -p $(@D)
	@if $(call CLOCK_REPORT,shift,slow,$(CLOCK_LIMITS) CLOCK_INSERTION_LIMIT=150,$(CLOCK_DIR)/fault_shift.log); then \
	  echo "FAIL  fault case: the clock report passed a 150 ps scan_clk insertion limit"; exit 1; fi
	grep -E '^scan_clk .* FAIL$$' $(CLOCK_DIR)/fault_shift.log
	touch $@

# ------------------------------------------------------------------------------
# AXI4-Lite readies at a reset
# ------------------------------------------------------------------------------
# Paths from rst_core_n into the slave and from rst_ctl_n to its outputs,
# through the reset synchronizers' asynchronous clears, which the sign-off's
# timing does not follow. Each corner runs in a session of its own, under the
# 1.25 GHz constraints and, for the bound that follows the period, the 1.0625
# GHz ones at SS and FF. The fault case takes rst_ctl_n, which reaches the
# outputs, for rst_core_n and must fail.
READY_DIR    = $(BUILD)/ready_window
READY_WINDOW = READY_SETTINGS=$(SETTINGS) READY_CORNER=$(1) READY_SDC=$(2) \
  READY_DEF=$(LAYOUT_DIR)/6_final.def READY_SPEF=$(call CLOCK_RC,$(1)) $(3) \
  $(TIMING_EXE) -no_init -threads $(THREADS) -exit flow/ready_window.tcl > $(READY_DIR)/$(4).log 2>&1

READY_RUN = $(call READY_WINDOW,$(1),$(2),,$(3)) || failed=1; \
	  sed -n '/^Corner/,$$p' $(READY_DIR)/$(3).log; \
	  grep -q '^PASS\|^FAIL' $(READY_DIR)/$(3).log || { echo "FAIL  no verdict in $(3)"; failed=1; };

.PHONY: ready-window
ready-window: $(LAYOUT_DIR)/6_final.gds $(SIGNOFF_OUT)/report.json $(SETTINGS) $(FUNC_SDC) $(GRADE_1062_SDC) \
  flow/ready_window.tcl
	@mkdir -p $(READY_DIR)
	@failed=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call READY_RUN,$(corner),$(FUNC_SDC),$(corner))) \
	$(foreach corner,slow fast,$(call READY_RUN,$(corner),$(GRADE_1062_SDC),$(corner)_1062)) \
	if $(call READY_WINDOW,fast,$(FUNC_SDC),READY_CORE_RESET=rst_ctl_n,fault); then \
	  echo "FAIL  fault case: rst_ctl_n taken as the core reset passed"; failed=1; \
	else grep -m 3 '^FAIL  path' $(READY_DIR)/fault.log | sed 's/^/  fault case: /'; fi; \
	exit $$failed

# AXI4-Lite requests held across a core reset at 32 instants over a clk_ctl_out
# period, simulated on the routed netlist with the sign-off's delays, at SS and
# FF in the 1.25 GHz grade and at SS in the 1.0625 GHz grade
READY_SIM = READY_NETLIST=$(LAYOUT_DIR)/6_final.v READY_DEF=$(LAYOUT_DIR)/6_final.def \
  READY_PARASITICS=$(SIGNOFF_OUT)/parasitics READY_SETTINGS=$(SETTINGS) READY_SDC=$(1) \
  READY_WORK=$(2) $(READY_SIM_CMD) $(3)

.PHONY: ready-sim
ready-sim: $(LAYOUT_DIR)/6_final.gds $(SIGNOFF_OUT)/report.json $(SETTINGS) $(FUNC_SDC) $(GRADE_1062_SDC)
	@failed=0; \
	$(call READY_SIM,$(FUNC_SDC),ready_sim,slow fast) || failed=1; \
	$(call READY_SIM,$(GRADE_1062_SDC),ready_sim_1062,slow) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# Trace and shift of every chain, then the fault case, which must fail
.PHONY: scan-shift scan-shift-timed

scan-shift: $(LAYOUT_DIR)/6_final.gds
	SCAN_VARIANT=$(LAYOUT_VARIANT) $(SCAN_SHIFT_CMD)
	SCAN_VARIANT=$(LAYOUT_VARIANT) $(SCAN_SHIFT_CMD) --fault

# The same shift with the delays of the fast corner
scan-shift-timed: $(LAYOUT_DIR)/6_final.gds $(SETTINGS)
	SCAN_VARIANT=$(LAYOUT_VARIANT) $(SCAN_SHIFT_CMD) --timed

# ------------------------------------------------------------------------------
# Final layout targets
# ------------------------------------------------------------------------------
# Placed targets again, the routed keep-out and the cell mix on the final
# layout, then three routed fault cases, each of which must fail its own check.
# A fault case that fails only on another line does not count.
ROUTED_FAULTS := slvt:slvt_share delay:hold_share keepout:keepout_wires

.PHONY: check-final

check-final: $(LAYOUT_DIR)/6_final.gds $(SETTINGS)
	mkdir -p $(CHECK_DIR)/final $(CHECK_DIR)/cases-final
	CHECK_STAGE=final CHECK_DEF=$(LAYOUT_DIR)/6_final.def CHECK_SETTINGS=$(SETTINGS) \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/final/final.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/final/final.log; exit $$status
	@for pair in $(ROUTED_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair#*:}; \
	  CASE_FAULT=$$fault CASE_DEF=$(CHECK_DIR)/cases-final/routed_$$fault.def SOURCE_SETTINGS=$(SETTINGS) SOURCE_DEF=$(LAYOUT_DIR)/6_final.def \
	    openroad -no_init -threads 1 -exit tests/cases/routed_faults.tcl > $(CHECK_DIR)/cases-final/routed_$$fault.log 2>&1 || exit 1; \
	  if CHECK_STAGE=final CHECK_DEF=$(CHECK_DIR)/cases-final/routed_$$fault.def CHECK_SETTINGS=$(SETTINGS) \
	       openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/cases-final/routed_$$fault.check 2>&1 \
	     || ! grep -q "^FAIL  $$check " $(CHECK_DIR)/cases-final/routed_$$fault.check; then \
	    echo "FAIL  fault case routed_$$fault passed $$check"; exit 1; \
	  fi; \
	  grep "^FAIL  $$check " $(CHECK_DIR)/cases-final/routed_$$fault.check | sed "s/^/  routed_$$fault: /"; \
	done

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every data port has one buffer within 10 um of its pin. Two copies of the
# layout, each with one fault, must then fail on their own port's line alone:
# the debug trigger's buffer moved 30 um into the die, and the scan_mode buffer
# bypassed. The fault script refuses a bypass that leaves the port on a lone
# buffer input, which would pass for the port's own buffer, so the bypassed
# port is one whose buffer feeds several branches.
PORT_BUFFER_LEFS   := $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_BUFFER_CHECK   = python3 scripts/port_buffers.py --limit 10 $(PORT_BUFFER_LEFS)
PORT_BUFFER_FAULTS := moved:dbg_trig bypass:scan_mode

.PHONY: port-buffers

port-buffers: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(CHECK_DIR)/port-buffers
	$(PORT_BUFFER_CHECK) --def $(LAYOUT_DIR)/6_final.def > $(CHECK_DIR)/port_buffers.txt; \
	  status=$$?; grep -E '^FAIL|^PASS  port_buffers' $(CHECK_DIR)/port_buffers.txt; exit $$status
	@for case in $(PORT_BUFFER_FAULTS); do \
	  fault=$${case%%:*}; port=$${case#*:}; out=$(CHECK_DIR)/port-buffers/$$fault; \
	  python3 tests/cases/port_buffer_faults.py --fault $$fault --port $$port \
	    --def $(LAYOUT_DIR)/6_final.def --out $$out.def || exit 1; \
	  if $(PORT_BUFFER_CHECK) --def $$out.def > $$out.txt; then \
	    echo "FAIL  fault case $$fault: the layout with the fault passed"; exit 1; fi; \
	  if ! grep -qF "FAIL  port_buffer $$port:" $$out.txt \
	     || [ "$$(grep -c '^FAIL  port_buffer ' $$out.txt)" -ne 1 ]; then \
	    echo "FAIL  fault case $$fault: not failed on the $$port line alone"; exit 1; fi; \
	  grep -F "FAIL  port_buffer $$port:" $$out.txt | sed "s/^/  $$fault: /"; \
	done

# ==============================================================================
# Analysis of the final layout
# ==============================================================================
# Hold cells by cause and the worst path of each class, both with the sign-off
# command's extraction and Liberty copy from its last run, and the size of each
# unit. Each has fault cases that must fail with their own message.
ANALYSIS_DIR     := $(BUILD)/analysis
ANALYSIS_THREADS := 2
SIGNOFF_RC        = $(SIGNOFF_OUT)/parasitics/$(1).spef
SIGNOFF_LIBERTY   = $(SIGNOFF_OUT)/liberty
HOLD_TABLES := $(foreach m,func shift,$(foreach c,FF TT SS,$(ANALYSIS_DIR)/hold_$(m)_$(c).tsv))
PATH_TABLES := $(foreach m,func shift,$(foreach k,find_$(m)_SS find_$(m)_FF follow_$(m)_TT follow_$(m)_SS follow_$(m)_FF,$(ANALYSIS_DIR)/path_$(k).tsv))

HOLD_RUN = HOLD_SETTINGS=$(SETTINGS) HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(call mode_sdc,$(1)) \
  HOLD_DEF=$(RESULTS)/6_final.def HOLD_SPEF=$(call SIGNOFF_RC,$(2)) HOLD_LIBERTY_ROOT=$(SIGNOFF_LIBERTY) \
  HOLD_TABLE=$(3) $(4) $(TIMING_EXE) -no_init -threads $(ANALYSIS_THREADS) -exit flow/hold_classes.tcl
PATH_RUN = PATH_SETTINGS=$(SETTINGS) PATH_MODE=$(1) PATH_CORNER=$(2) PATH_SDC=$(call mode_sdc,$(1)) \
  PATH_DEF=$(RESULTS)/6_final.def PATH_SPEF=$(call SIGNOFF_RC,$(2)) PATH_LIBERTY_ROOT=$(SIGNOFF_LIBERTY) \
  PATH_FIND="$(3)" PATH_FOLLOW="$(4)" PATH_TABLE=$(5) $(6) \
  $(TIMING_EXE) -no_init -threads $(ANALYSIS_THREADS) -exit flow/path_classes.tcl

.PHONY: hold-classes path-classes unit-sizes
hold-classes: $(ANALYSIS_DIR)/hold_classes.txt $(ANALYSIS_DIR)/hold_fault.pass
	cat $<
path-classes: $(ANALYSIS_DIR)/path_classes.txt $(ANALYSIS_DIR)/path_fault.pass
	cat $<
unit-sizes:   $(ANALYSIS_DIR)/unit_sizes.txt $(ANALYSIS_DIR)/unit_fault.pass
	cat $<

$(ANALYSIS_DIR)/hold_%.tsv: $(RESULTS)/6_final.def $(SETTINGS) flow/hold_classes.tcl
	@mkdir -p $(@D)
	$(call HOLD_RUN,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/hold_classes.txt: $(HOLD_TABLES) flow/hold_table.tcl
	HOLD_TABLES="$(HOLD_TABLES)" tclsh flow/hold_table.tcl > $@

# An unknown corner, the floorplan with no hold cells, and a class table that
# does not add up. The floorplan's timing repair may size buffers to delay
# cells (HB), so the fault layout takes them back to buffers of the same pins.
$(ANALYSIS_DIR)/hold_fault.pass: $(RESULTS)/2_floorplan.def flow/hold_classes.tcl flow/hold_table.tcl tests/cases/hold_table_short.tsv
	@mkdir -p $(@D)
	@if $(call HOLD_RUN,func,WC,$(@D)/fault_corner.tsv,HOLD_SPEF=$(call SIGNOFF_RC,FF)) > $(@D)/fault_corner.log 2>&1; then \
	  echo "FAIL  fault case: an unknown corner passed"; exit 1; fi
	grep '^FAIL  corner WC' $(@D)/fault_corner.log
	sed -E 's/ HB[1-4]xp67_ASAP7_75t_(R|L|SL) / BUFx2_ASAP7_75t_\1 /' $(RESULTS)/2_floorplan.def > $(@D)/fault_placed.def
	@if $(call HOLD_RUN,func,FF,$(@D)/fault_placed.tsv,HOLD_DEF=$(@D)/fault_placed.def) > $(@D)/fault_placed.log 2>&1; then \
	  echo "FAIL  fault case: a layout without hold cells passed"; exit 1; fi
	grep '^FAIL  no hold buffers' $(@D)/fault_placed.log
	@if HOLD_TABLES=tests/cases/hold_table_short.tsv tclsh flow/hold_table.tcl > $(@D)/fault_table.log 2>&1; then \
	  echo "FAIL  fault case: a short class table passed"; exit 1; fi
	grep '^FAIL  .*the classes hold' $(@D)/fault_table.log
	touch $@

PATH_DEPS := $(RESULTS)/6_final.def $(SETTINGS) flow/path_classes.tcl
$(ANALYSIS_DIR)/path_find_%_SS.tsv: $(PATH_DEPS)
	@mkdir -p $(@D)
	$(call PATH_RUN,$*,SS,setup,,$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/path_find_%_FF.tsv: $(PATH_DEPS)
	@mkdir -p $(@D)
	$(call PATH_RUN,$*,FF,hold,,$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/path_follow_%_TT.tsv: $(ANALYSIS_DIR)/path_find_%_SS.tsv $(ANALYSIS_DIR)/path_find_%_FF.tsv
	$(call PATH_RUN,$*,TT,,$^,$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/path_follow_%_SS.tsv: $(ANALYSIS_DIR)/path_find_%_FF.tsv
	$(call PATH_RUN,$*,SS,,$<,$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/path_follow_%_FF.tsv: $(ANALYSIS_DIR)/path_find_%_SS.tsv
	$(call PATH_RUN,$*,FF,,$<,$@) > $(@:.tsv=.log) 2>&1
$(ANALYSIS_DIR)/path_classes.txt: $(PATH_TABLES) flow/path_table.tcl
	PATH_TABLES="$(PATH_TABLES)" tclsh flow/path_table.tcl > $@

# A path whose start point is not in the layout, and tables without TT
$(ANALYSIS_DIR)/path_fault.pass: $(PATH_TABLES) flow/path_table.tcl tests/cases/path_follow_missing.tsv
	@if $(call PATH_RUN,func,TT,,tests/cases/path_follow_missing.tsv,$(@D)/fault_follow.tsv) > $(@D)/fault_follow.log 2>&1; then \
	  echo "FAIL  fault case: a missing start point passed"; exit 1; fi
	grep '^FAIL  no single pin or port' $(@D)/fault_follow.log
	@if PATH_TABLES="$(filter-out %_TT.tsv,$(PATH_TABLES))" tclsh flow/path_table.tcl > $(@D)/fault_table.log 2>&1; then \
	  echo "FAIL  fault case: tables without TT passed"; exit 1; fi
	grep '^FAIL  .*no slack at the TT corner' $(@D)/fault_table.log
	touch $@

# Endpoints below zero by class, setup at SS and hold at FF, on a layout and
# the sign-off run that timed it with this grade's constraints. The plan of the
# 1.25 GHz grade reads it on the release 2.0 layout. The fault case leaves the
# core class out, whose endpoints must then belong to no class.
BREAKDOWN_LAYOUT  ?= $(RESULTS)
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)
BREAKDOWN_DIR     ?= $(ANALYSIS_DIR)/breakdown
BREAKDOWN_RUN = $(call PATH_RUN,func,$(1),$(2),,$(BREAKDOWN_DIR)/$(2)_$(1).tsv,PATH_COUNT=20000 \
  PATH_DEF=$(BREAKDOWN_LAYOUT)/6_final.def PATH_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/$(1).spef \
  PATH_LIBERTY_ROOT=$(BREAKDOWN_SIGNOFF)/liberty $(3))

.PHONY: path-breakdown
path-breakdown: $(SETTINGS) flow/path_classes.tcl
	@mkdir -p $(BREAKDOWN_DIR)
	$(call BREAKDOWN_RUN,SS,setup) > $(BREAKDOWN_DIR)/setup_SS.log 2>&1; status=$$?; \
	  sed -n '/^Endpoints below zero/,/^PASS  every/p;/^FAIL/p' $(BREAKDOWN_DIR)/setup_SS.log; exit $$status
	$(call BREAKDOWN_RUN,FF,hold) > $(BREAKDOWN_DIR)/hold_FF.log 2>&1; status=$$?; \
	  sed -n '/^Endpoints below zero/,/^PASS  every/p;/^FAIL/p;/^Worst paths/,$$p' $(BREAKDOWN_DIR)/hold_FF.log; exit $$status
	@if $(call BREAKDOWN_RUN,SS,setup,PATH_SKIP=core) > $(BREAKDOWN_DIR)/fault_skip.log 2>&1; then \
	  echo "FAIL  fault case: a count without the core class passed"; exit 1; fi
	grep '^FAIL  .*belong to no class' $(BREAKDOWN_DIR)/fault_skip.log

# Cells by kind on the 1.25 GHz layout and, for comparison, on the release
# 1.2 layout of make releases. The fault case leaves out the SRAM abstracts,
# which must fail.
CELL_KIND_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
CELL_KINDS = python3 scripts/cell_kinds.py --def $(1)/6_final.def --netlist $(1)/6_final.v --lef $(2)

.PHONY: cell-kinds cell-kinds-1.2
cell-kinds: $(ANALYSIS_DIR)/cell_kinds.txt $(ANALYSIS_DIR)/cell_kinds_fault.pass
	cat $<
cell-kinds-1.2: $(RELEASE_BUILT) scripts/cell_kinds.py
	$(call CELL_KINDS,$(RELEASE_RESULTS)/eco_restore,$(CELL_KIND_LEFS))

$(ANALYSIS_DIR)/cell_kinds.txt: $(RESULTS)/6_final.gds scripts/cell_kinds.py
	@mkdir -p $(@D)
	$(call CELL_KINDS,$(RESULTS),$(CELL_KIND_LEFS)) > $@

$(ANALYSIS_DIR)/cell_kinds_fault.pass: $(RESULTS)/6_final.gds scripts/cell_kinds.py
	@mkdir -p $(@D)
	@if $(call CELL_KINDS,$(RESULTS),$(filter-out %fakeram_256x128.lef,$(CELL_KIND_LEFS))) > $(@D)/cell_kinds_fault.log 2>&1; then \
	  echo "FAIL  fault case: cell kinds passed without the SRAM abstract"; exit 1; fi
	grep '^FAIL  no size for' $(@D)/cell_kinds_fault.log
	touch $@

UNIT_LIBERTY = $(shell echo 'source $(SETTINGS); puts $$::env(SLOW_LIB_FILES)' | tclsh)
$(ANALYSIS_DIR)/unit_sizes.txt: $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v $(RESULTS)/6_final.def scripts/unit_sizes.py
	@mkdir -p $(@D)
	python3 scripts/unit_sizes.py --synthesized $(RESULTS)/1_2_yosys.v --routed $(RESULTS)/6_final.v \
	  --def $(RESULTS)/6_final.def --liberty $(UNIT_LIBERTY) > $@

# A Liberty set that lacks the SRAM views
$(ANALYSIS_DIR)/unit_fault.pass: $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v $(RESULTS)/6_final.def scripts/unit_sizes.py
	@mkdir -p $(@D)
	@if python3 scripts/unit_sizes.py --synthesized $(RESULTS)/1_2_yosys.v --routed $(RESULTS)/6_final.v \
	  --def $(RESULTS)/6_final.def --liberty $(filter %SEQ_RVT_SS_nldm_220123.lib,$(UNIT_LIBERTY)) > $(@D)/fault_units.log 2>&1; then \
	  echo "FAIL  fault case: an incomplete Liberty set passed"; exit 1; fi
	grep '^FAIL  .*no Liberty view' $(@D)/fault_units.log
	touch $@

# Hold cells of this layout and of release 2.0, each traced at FF in both modes
# to the endpoint that it protects and split into the parts of its hold budget,
# with the sign-off extraction of each layout. The cells added after global
# routing are counted against each layout's global-route database. It needs
# make signoff and make signoff-2.0 first. The fault case is a trace without
# a hold cell.
TRACE_DIR := $(BUILD)/hold-trace

TRACE_3.0_SETTINGS := $(SETTINGS)
TRACE_3.0_RESULTS  := $(RESULTS)
TRACE_3.0_func     := $(FUNC_SDC)
TRACE_3.0_shift    := constraints/shift.sdc
TRACE_3.0_SIGNOFF  := $(SIGNOFF_OUT)
TRACE_2.0_SETTINGS := $(RELEASE_2_0_TREE)/$(SETTINGS)
TRACE_2.0_RESULTS  := $(RELEASE_2_0_RESULTS)
TRACE_2.0_func     := $(RELEASE_2_0_TREE)/constraints/func.sdc
TRACE_2.0_shift    := $(RELEASE_2_0_TREE)/constraints/shift.sdc
TRACE_2.0_SIGNOFF  := build/signoff/release_2_0

TRACE_RUN = HOLD_SETTINGS=$(TRACE_$(1)_SETTINGS) HOLD_MODE=$(2) HOLD_CORNER=FF HOLD_SDC=$(TRACE_$(1)_$(2)) \
  HOLD_DEF=$(TRACE_$(1)_RESULTS)/6_final.def HOLD_SPEF=$(TRACE_$(1)_SIGNOFF)/parasitics/FF.spef \
  HOLD_LIBERTY_ROOT=$(TRACE_$(1)_SIGNOFF)/liberty $(3) $(TIMING_EXE) -no_init -threads $(ANALYSIS_THREADS) -exit $(4)
TRACE_TABLES = $(TRACE_DIR)/classes_$(1).tsv $(TRACE_DIR)/trace_$(1)_func.tsv $(TRACE_DIR)/trace_$(1)_shift.tsv

.PHONY: hold-trace
hold-trace: $(call TRACE_TABLES,2.0) $(call TRACE_TABLES,3.0) $(TRACE_DIR)/grt_2.0/5_1_grt.def \
  $(TRACE_DIR)/grt_3.0/5_1_grt.def scripts/hold_trace.py tests/cases/hold_trace_empty.tsv
	python3 scripts/hold_trace.py --release 2.0 $(call TRACE_TABLES,2.0) --release 3.0 $(call TRACE_TABLES,3.0) \
	  --earlier 2.0 $(TRACE_DIR)/grt_2.0/5_1_grt.def --earlier 3.0 $(TRACE_DIR)/grt_3.0/5_1_grt.def \
	  > $(TRACE_DIR)/summary.txt; status=$$?; cat $(TRACE_DIR)/summary.txt; exit $$status
	@if python3 scripts/hold_trace.py --release 3.0 $(TRACE_DIR)/classes_3.0.tsv tests/cases/hold_trace_empty.tsv \
	  > $(TRACE_DIR)/fault_empty.log 2>&1; then echo "FAIL  fault case: a trace without hold cells passed"; exit 1; fi
	grep '^FAIL  .*traces no hold cell' $(TRACE_DIR)/fault_empty.log

build/signoff/release_2_0/report.json: $(RELEASE_2_0_BUILT)
	$(MAKE) --no-print-directory signoff-2.0

$(TRACE_2.0_SETTINGS): $(RELEASE_2_0_BUILT)
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_TREE) $(SETTINGS)

# Class table, trace tables and global-route DEF of one release
define TRACE_RULES
$(TRACE_DIR)/classes_$(1).tsv: $(TRACE_$(1)_SETTINGS) $(TRACE_$(1)_SIGNOFF)/report.json flow/hold_classes.tcl
	@mkdir -p $$(@D)
	$$(call TRACE_RUN,$(1),func,HOLD_TABLE=$$@,flow/hold_classes.tcl) > $$(@:.tsv=.log) 2>&1 \
	  || { tail -3 $$(@:.tsv=.log); rm -f $$@; exit 1; }

$(TRACE_DIR)/trace_$(1)_%.tsv: $(TRACE_$(1)_SETTINGS) $(TRACE_$(1)_SIGNOFF)/report.json flow/hold_trace.tcl
	@mkdir -p $$(@D)
	$$(call TRACE_RUN,$(1),$$*,HOLD_TRACE=$$@,flow/hold_trace.tcl) > $$(@:.tsv=.log) 2>&1 \
	  || { tail -3 $$(@:.tsv=.log); rm -f $$@; exit 1; }

# The timer cannot read the layout tool's database, so the tool writes it as DEF
$(TRACE_DIR)/grt_$(1)/5_1_grt.def: $(TRACE_$(1)_SETTINGS)
	@mkdir -p $$(@D)
	ln -sfn $$(abspath $(TRACE_$(1)_RESULTS))/5_1_grt.odb $$(@D)/5_1_grt.odb
	DEF_STAGE=5_1_grt RESULTS_DIR=$$(@D) $$(LAYOUT_EXE) -no_init -threads 1 -exit flow/write_def.tcl > $$(@D)/def.log 2>&1 \
	  || { tail -3 $$(@D)/def.log; rm -f $$@; exit 1; }
endef
$(foreach release,2.0 3.0,$(eval $(call TRACE_RULES,$(release))))

# ==============================================================================
# Sign-off and hand-off
# ==============================================================================
# make signoff builds the 1.25 GHz grade and release 2.0 (the start of its
# frozen check), then runs the sign-off command on the 1.25 GHz grade and every
# project script that covers a target the command does not measure. Each runs
# even when an earlier one fails, and any failure fails the target.
PROJECT_CHECKS := check-place check-final clock-report scan-shift port-buffers ready-window ready-sim

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0 handoff

signoff: $(RESULTS)/6_final.gds $(RELEASE_2_0_DEF) $(SETTINGS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check on the 1.25 GHz layout"; status=1; }; \
	done; \
	exit $$status

# The earlier releases, each with its own configuration, RTL, bench and the
# project checks of its own Makefile, on the layouts of make releases
RELEASE_SIGNOFF = @status=0; \
	signoff run signoff/$(1).toml -j $(CHECK_JOBS) --out build/signoff/$(2) || status=1; \
	for check in $(3); do \
	  $(MAKE) --no-print-directory -C $(5) $$check LAYOUT_VARIANT=$(4) || { echo "FAIL  $$check on $(2)"; status=1; }; \
	done; \
	exit $$status

signoff-1.0: $(RELEASE_BUILT)
	$(call RELEASE_SIGNOFF,ocelot_sre,release_1_0,check-place check-final clock-report scan-shift,base,$(RELEASE_TREE))
signoff-1.1: $(RELEASE_BUILT)
	$(call RELEASE_SIGNOFF,ocelot_sre_eco,release_1_1,check-final clock-report scan-shift port-buffers,eco,$(RELEASE_TREE))
signoff-1.2: $(RELEASE_BUILT)
	$(call RELEASE_SIGNOFF,ocelot_sre_1_2,release_1_2,check-place check-final clock-report scan-shift port-buffers,eco_restore,$(RELEASE_TREE))
signoff-2.0: $(RELEASE_BUILT) $(RELEASE_2_0_BUILT)
	$(call RELEASE_SIGNOFF,ocelot_sre_2_0,release_2_0,check-place check-final clock-report scan-shift port-buffers,base,$(RELEASE_2_0_TREE))

# The 1.0625 GHz grade (release 2.1) is the same layout timed with clk_core at
# 941.176 ps under that grade's limits. The project scripts of make signoff
# measure the layout alone and are not run again.
GRADE_1062_DESIGN  := build/grade_1062/design.json
GRADE_1062_SIGNOFF := build/signoff/grade_1062

.PHONY: signoff-1062 handoff-1062

$(GRADE_1062_DESIGN): design.json
	@mkdir -p $(@D)
	$(call design_at,0.94118,$@)

signoff-1062: $(RESULTS)/6_final.gds $(RELEASE_2_0_DEF) $(GRADE_1062_DESIGN)
	signoff run signoff/ocelot_sre_1062.toml -j $(CHECK_JOBS) --out $(GRADE_1062_SIGNOFF)

$(GRADE_1062_SIGNOFF)/report.json: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory signoff-1062

# The hand-off set of the 1.0625 GHz grade, from the same layout with that
# grade's constraints and sign-off run. Only the views take the other grade's
# functional constraints, so the layout's own inputs stay as they are.

$(GRADE_1062_SDC): constraints/grade_1062.sdc constraints/func.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The flow writes every exported variable into the settings file, so the
# hand-off's own variables stay out of the environment.
unexport HANDOFF HANDOFF_WORK HANDOFF_SIGNOFF HANDOFF_FUNC_SDC

handoff-1062: $(GRADE_1062_SIGNOFF)/report.json $(GRADE_1062_SDC)
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_1062 HANDOFF_FUNC_SDC=$(GRADE_1062_SDC) \
	  HANDOFF_SIGNOFF=$(GRADE_1062_SIGNOFF) HANDOFF_WORK=$(BUILD)/handoff_1062

# The parasitics and hold reports of the clock report and the hand-off come
# from the sign-off run on this layout.
$(SIGNOFF_OUT)/report.json: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory signoff

# Views for chip integration: GDS, abstract, Liberty of each mode and corner,
# netlist, sign-off's parasitics, standalone constraints of each mode and
# corner, and sign-off's hold reports, then the read-back of the views. They
# are taken from the 1.25 GHz layout and its sign-off run.
HANDOFF          := build/handoff
HANDOFF_LAYOUT   := $(RESULTS)
HANDOFF_SIGNOFF  := $(SIGNOFF_OUT)
HANDOFF_SETTINGS := $(SETTINGS)
HANDOFF_FUNC_SDC := $(FUNC_SDC)
HANDOFF_WORK     := $(BUILD)/handoff
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_VIEWS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
VIEW_TIMING_EXE  ?= sta

HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(DESIGN)_$(view).lib $(HANDOFF)/sdc/$(view).sdc $(HANDOFF)/hold/$(view).rpt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)

# Mode and corner of a stem such as func_SS
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

HANDOFF_ENV = HANDOFF_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def \
  HANDOFF_WORK=$(abspath $(HANDOFF_WORK))/$(1) HANDOFF_MODE=$(call view_mode,$(1)) \
  HANDOFF_CORNER=$(call view_corner,$(1)) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call view_corner,$(1)).spef

.PHONY: views views-readback

views:   $(HANDOFF)/$(DESIGN).lef $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(DESIGN)_$(view).lib)
handoff: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory -k views-readback
	ls -l $(HANDOFF) $(HANDOFF)/sdc $(HANDOFF)/hold

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/6_final.v $@

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF)/hold/%.rpt: $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/timing/$(call view_mode,$*)/$(call view_corner,$*)/hold.rpt $@

# ------------------------------------------------------------------------------
# Constraints, timing views and abstract
# ------------------------------------------------------------------------------
# Each in a session of its own. The constraints resolve the port budgets at
# one corner, and the timing view of that mode and corner is written from
# them without the input drivers.
HANDOFF_SCRIPTS := flow/handoff_load.tcl $(HANDOFF_SETTINGS) $(HANDOFF_SIGNOFF)/report.json

handoff_mode_sdc = $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC),constraints/$(1).sdc)

$(HANDOFF)/sdc/%.sdc: $(HANDOFF_LAYOUT)/6_final.gds flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_FUNC_SDC) constraints/shift.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call HANDOFF_ENV,$*) HANDOFF_SDC=$(call handoff_mode_sdc,$(call view_mode,$*)) HANDOFF_SDC_OUT=$@ \
	  $(TIMING_EXE) -no_init -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^PASS' $(HANDOFF_WORK)/sdc_$*.log

# The layout tool writes the model and times the forwarded clocks' arcs, and
# liberty_arcs.py then derates the model's delay arcs and adds those arcs.
VIEW_MODEL = $(HANDOFF_WORK)/$(1)/model_$(1).lib
VIEW_ARCS  = $(HANDOFF_WORK)/$(1)/arcs_$(1).tsv

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/sdc/%.sdc flow/final_views.tcl scripts/liberty_arcs.py $(VIEW_TOOL_TCL) $(HANDOFF_SCRIPTS)
	$(call HANDOFF_ENV,$*) HANDOFF_SDC=$< HANDOFF_MODEL_OUT=$(call VIEW_MODEL,$*) HANDOFF_ARCS_OUT=$(call VIEW_ARCS,$*) \
	  HANDOFF_TOOL_TCL=$(VIEW_TOOL_TCL) \
	  $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/final_views.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/lib_$*.log; rm -f $@; exit 1; }
	grep '^PASS\|^Forwarded' $(HANDOFF_WORK)/lib_$*.log
	python3 scripts/liberty_arcs.py --model $(call VIEW_MODEL,$*) --sdc $< --arcs $(call VIEW_ARCS,$*) --out $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_LAYOUT)/6_final.gds flow/final_views.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call HANDOFF_ENV,func_SS) HANDOFF_LEF_OUT=$@ \
	  $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/final_views.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/lef.log; rm -f $@; exit 1; }
	grep '^PASS' $(HANDOFF_WORK)/lef.log

# Pin capacitance, largest load and port buffer of each port group, for the
# integration notes, from the typical functional view and the netlist
PORT_TABLE_RUN ?= the last hand-off
.PHONY: port-table
port-table: $(HANDOFF)/$(DESIGN)_func_TT.lib $(HANDOFF)/$(DESIGN).v scripts/port_table.py
	python3 scripts/port_table.py --view $(HANDOFF)/$(DESIGN)_func_TT.lib --netlist $(HANDOFF)/$(DESIGN).v \
	  --run "$(PORT_TABLE_RUN)"

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
# Flat timing of the routed block with the standalone constraints, then the
# timing view of the same mode and corner in a top of its own, the abstract
# against the layout, and each hold report against the sign-off run's worst
# hold slack of its mode and corner. The fault cases, each of which must fail
# on its own line: the slow view given as the fast one, a view written with
# the input drivers counted in, a missing view, a view whose delay arcs are
# left underated, a view without the clk_ctl_out arc, a hold report from the
# wrong corner and one from the wrong mode, and for the view edit, a view
# edited twice and a model that does not mark its early timing groups.
READBACK := $(HANDOFF_WORK)/readback

READBACK_FLAT = $(call HANDOFF_ENV,$(1)) READBACK_STEP=flat READBACK_FLAT=$(READBACK)/$(1).flat \
  HANDOFF_SDC=$(HANDOFF)/sdc/$(1).sdc $(2) $(TIMING_EXE) -no_init -threads $(THREADS) -exit scripts/views_readback.tcl
READBACK_VIEW = HANDOFF_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) READBACK_STEP=view \
  READBACK_FLAT=$(READBACK)/$(1)_$(2).flat READBACK_WORK=$(4) HANDOFF_SDC=$(HANDOFF)/sdc/$(1)_$(2).sdc HANDOFF_LIB=$(3) \
  $(VIEW_TIMING_EXE) -no_init -threads 1 -exit scripts/views_readback.tcl
READBACK_HOLD = python3 scripts/hold_readback.py --report $(3) --signoff $(HANDOFF_SIGNOFF)/report.json \
  --sdc $(HANDOFF)/sdc/$(1)_$(2).sdc --mode $(1) --corner $(2)
READBACK_EDIT = python3 scripts/liberty_arcs.py --model $(3) --sdc $(HANDOFF)/sdc/$(1)_$(2).sdc \
  --arcs $(call VIEW_ARCS,$(1)_$(2)) --out $(4)

# Name, check, mode and corner, file under test, and a word of the FAIL line
# that the case must give (a dot stands for a space)
READBACK_FAULTS := slow_as_fast:view:func_FF:$(HANDOFF)/$(DESIGN)_func_SS.lib:differs \
  driving_cell:view:func_SS:$(READBACK)/driving_cell_func_SS.lib:differs \
  missing:view:func_SS:$(READBACK)/missing.lib:missing \
  underated:view:func_SS:$(READBACK)/underated_func_SS.lib:clock-to-output.arc \
  unforwarded:view:func_SS:$(READBACK)/unforwarded_func_SS.lib:does.not.forward \
  hold_corner:hold:func_SS:$(HANDOFF)/hold/func_FF.rpt:worst.hold.slack \
  hold_mode:hold:func_SS:$(HANDOFF)/hold/shift_SS.rpt:do.not.define \
  edited_twice:edit:func_SS:$(HANDOFF)/$(DESIGN)_func_SS.lib:edited.already \
  unmarked_groups:edit:func_SS:$(READBACK)/driving_cell_func_SS.lib:which.timing.groups

views-readback: $(foreach view,$(HANDOFF_VIEWS),$(READBACK)/$(view).pass $(READBACK)/hold_$(view).pass) $(READBACK)/faults.pass

.PRECIOUS: $(READBACK)/%.flat

$(READBACK)/%.flat: $(HANDOFF)/sdc/%.sdc $(HANDOFF)/$(DESIGN).lef scripts/views_readback.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(call READBACK_FLAT,$*,$(if $(filter func_SS,$*),READBACK_LEF=$(HANDOFF)/$(DESIGN).lef)) > $(READBACK)/$*.flat.log 2>&1 \
	  || { grep '^FAIL' $(READBACK)/$*.flat.log || tail -3 $(READBACK)/$*.flat.log; rm -f $@; exit 1; }
	sed -n '/^PASS\|^Abstract\|^  /p' $(READBACK)/$*.flat.log

$(READBACK)/%.pass: $(READBACK)/%.flat $(HANDOFF)/$(DESIGN)_%.lib
	$(call READBACK_VIEW,$(call view_mode,$*),$(call view_corner,$*),$(HANDOFF)/$(DESIGN)_$*.lib,$(READBACK)) > $(READBACK)/$*.log 2>&1; \
	  status=$$?; sed -n '/ against flat/,$$p' $(READBACK)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -q ' against flat' $(READBACK)/$*.log || grep '^FAIL' $(READBACK)/$*.log \
	    || tail -3 $(READBACK)/$*.log; exit 1; fi
	touch $@

$(READBACK)/hold_%.pass: $(HANDOFF)/hold/%.rpt $(HANDOFF)/sdc/%.sdc scripts/hold_readback.py
	@mkdir -p $(@D)
	$(call READBACK_HOLD,$(call view_mode,$*),$(call view_corner,$*),$<)
	touch $@

# The layout tool's model leaves the drivers out even when the constraints
# set them, so the fault view comes from OpenROAD, which counts them in.
$(READBACK)/driving_cell_func_SS.lib: tests/cases/view_driving_cell.tcl $(HANDOFF_FUNC_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(call HANDOFF_ENV,func_SS) HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_LIB_OUT=$@ \
	  $(TIMING_EXE) -no_init -threads $(THREADS) -exit tests/cases/view_driving_cell.tcl > $(READBACK)/driving_cell.log 2>&1 \
	  || { tail -3 $(READBACK)/driving_cell.log; rm -f $@; exit 1; }

# The same model as the hand-off view, with one of the two edits left out
$(READBACK)/underated_%.lib $(READBACK)/unforwarded_%.lib: $(HANDOFF)/$(DESIGN)_%.lib scripts/liberty_arcs.py
	@mkdir -p $(@D)
	python3 scripts/liberty_arcs.py --model $(call VIEW_MODEL,$*) --sdc $(HANDOFF)/sdc/$*.sdc --arcs $(call VIEW_ARCS,$*) \
	  --leave-out derate --out $(READBACK)/underated_$*.lib
	python3 scripts/liberty_arcs.py --model $(call VIEW_MODEL,$*) --sdc $(HANDOFF)/sdc/$*.sdc --arcs $(call VIEW_ARCS,$*) \
	  --leave-out arcs --out $(READBACK)/unforwarded_$*.lib

$(READBACK)/faults.pass: $(READBACK)/func_SS.flat $(READBACK)/func_FF.flat $(READBACK)/driving_cell_func_SS.lib \
  $(READBACK)/underated_func_SS.lib $(READBACK)/unforwarded_func_SS.lib \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/hold/$(view).rpt $(HANDOFF)/sdc/$(view).sdc) scripts/hold_readback.py
	@for fault in $(READBACK_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; check=$${rest%%:*}; rest=$${rest#*:}; view=$${rest%%:*}; rest=$${rest#*:}; \
	  file=$${rest%%:*}; line=$${rest#*:}; mode=$${view%_*}; corner=$${view#*_}; log=$(READBACK)/fault_$$name.log; \
	  case $$check in \
	    view) $(call READBACK_VIEW,$${mode},$${corner},$$file,$(READBACK)/$$name) > $$log 2>&1 ;; \
	    hold) $(call READBACK_HOLD,$${mode},$${corner},$$file) > $$log 2>&1 ;; \
	    edit) $(call READBACK_EDIT,$${mode},$${corner},$$file,$(READBACK)/$$name.lib) > $$log 2>&1 ;; \
	  esac; \
	  if [ $$? -eq 0 ] || ! grep -q "^FAIL .*$$line" $$log; then \
	    echo "FAIL  fault case $$name passed the read-back"; exit 1; \
	  fi; \
	  grep "^FAIL .*$$line" $$log | head -1 | sed "s/^/  $$name: /"; \
	done
	touch $@
