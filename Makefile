# ----------------------------------------------------------------------------
# Makefile
# Build and check targets of the detector
# ----------------------------------------------------------------------------

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR := $(abspath build/flow)
ORFS_WORK    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD     := openroad -exit -no_init -threads $(NUM_CORES)
CELL_TABLE   ?= runs/cell_count.txt

# Yosys's abc hangs on a long temporary path, so every tool takes the
# system's default.
unexport TMPDIR

.PHONY: synth floorplan pdn place scan cts grt route eco clock-clean final gds ci-flow check-floorplan check-floorplan-fails report-paths signoff-early FORCE

synth:     $(BUILD_DIR)/synth.odb $(CELL_TABLE)
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb
scan:      $(BUILD_DIR)/scan.odb
cts:       $(BUILD_DIR)/cts.odb
grt:       $(BUILD_DIR)/grt.odb
route:     $(BUILD_DIR)/route.odb
eco:       $(BUILD_DIR)/eco.odb
clock-clean: $(BUILD_DIR)/clean.odb
final:     $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of one of its inputs changes. Each
# stamp holds the hashes of its inputs and is rewritten only when they differ.
$(BUILD_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The repair on the routed database runs in rounds. Each round reads the
# parasitics that sign-off extracts from the final views of its input, and
# the rounds stop once that extraction meets setup by ECO_SETUP_MARGIN (ns)
# with hold and the electrical limits met, or after ECO_ROUNDS repairs. The
# output of the last repair is extracted and read as well, so the stage
# never ends on a database that only the repair's own estimates have timed.
ECO_ROUNDS               ?= 4
export ECO_SETUP_MARGIN  ?= 0.02
export ECO_REPAIR_MARGIN ?= 0.1
ECO_DIR                  := $(abspath build/eco)

FLOW_SCRIPTS := flow/config.mk flow/common.tcl $(SDC_FILE) $(SHIFT_SDC)

$(BUILD_DIR)/synth.sum:     $(VERILOG_FILES) flow/config.mk $(SDC_FILE) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_TYP_LIBS) $(ADDITIONAL_FAST_LIBS)
$(BUILD_DIR)/count.sum:     $(BUILD_DIR)/synth.odb scripts/cell_count.tcl
$(BUILD_DIR)/floorplan.sum: $(BUILD_DIR)/synth.odb flow/floorplan.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/pdn.sum:       $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/place.sum:     $(BUILD_DIR)/pdn.odb flow/place.tcl flow/channels.tcl flow/place_checks.tcl flow/repair.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/scan.sum:      $(BUILD_DIR)/place.odb flow/scan.tcl flow/repair.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/cts.sum:       $(BUILD_DIR)/scan.odb flow/cts.tcl flow/clock_leaves.tcl flow/clock_trim.tcl flow/repair.tcl flow/flow_paths.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/grt.sum:       $(BUILD_DIR)/cts.odb flow/global_route.tcl flow/route_capacity.tcl flow/clock_routes.tcl flow/flow_paths.tcl flow/repair.tcl flow/names.tcl flow/estimate_rc.tcl flow/estimate_spef.py $(FLOW_SCRIPTS)
$(BUILD_DIR)/route.sum:     $(BUILD_DIR)/grt.odb $(BUILD_DIR)/grt_setup.txt flow/route.tcl flow/route_start.tcl flow/flow_paths.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/eco.sum:       $(BUILD_DIR)/route.odb flow/eco.tcl flow/clock_routes.tcl flow/finish.tcl flow/names.tcl flow/repair.tcl flow/flow_paths.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/clean.sum:     $(BUILD_DIR)/eco.odb flow/clock_clean.tcl flow/flow_paths.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/final.sum:     $(BUILD_DIR)/clean.odb flow/finish.tcl flow/names.tcl flow/flow_paths.tcl $(FLOW_SCRIPTS)
$(BUILD_DIR)/gds.sum:       $(BUILD_DIR)/final.odb

# ============================================================================
# SRAM views
# ============================================================================

$(SRAM_VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q "max_capacitance : 0.064" $@

# ============================================================================
# Stages
# ============================================================================

$(BUILD_DIR)/synth.odb: $(BUILD_DIR)/synth.sum
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	    RTL_FILES="$(RTL_FILES)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(CELL_TABLE): $(BUILD_DIR)/count.sum
	CELL_TABLE=$(abspath $@) $(OPENROAD) -log $(BUILD_DIR)/cell_count.log scripts/cell_count.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sum
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sum
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sum
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sum
	$(OPENROAD) -log $(BUILD_DIR)/scan.log flow/scan.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.sum
	$(OPENROAD) -log $(BUILD_DIR)/grt.log flow/global_route.tcl

# Written by the same session after grt.odb; its absence fails the stamp.
$(BUILD_DIR)/grt_setup.txt: $(BUILD_DIR)/grt.odb ;

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sum
	$(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl

# Final views of a repair round's input, in a folder of their own: $(1) is
# the folder, $(2) the database.
define round_views
	mkdir -p $(1); \
	ln -sfn $(2) $(1)/eco.odb; \
	ln -sfn $(BUILD_DIR)/lib $(1)/lib; \
	cp $(BUILD_DIR)/synth.v $(1)/synth.v; \
	BUILD_DIR=$(1) FINAL_INPUT=eco $(OPENROAD) -log $(1)/final.log flow/finish.tcl
endef

# A round whose extraction is missing or older than its input stops the
# stage: sign-off's exit status also counts checks that the run leaves open.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	rm -rf $(ECO_DIR) $(BUILD_DIR)/eco_*.odb $(BUILD_DIR)/eco_*.log
	mkdir -p $(ECO_DIR)
	input=route; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	    views=$(ECO_DIR)/views_$$round; \
	    $(call round_views,$$views,$(BUILD_DIR)/$$input.odb); \
	    signoff run signoff/stc_detector.toml -D flow=eco/views_$$round --only parasitics \
	        --out $(ECO_DIR)/signoff_$$round > $(ECO_DIR)/signoff_$$round.log 2>&1 || true; \
	    for corner in $(foreach pair,$(CLOCK_SPEFS),$(word 2,$(subst :, ,$(pair)))); do \
	        test $(ECO_DIR)/signoff_$$round/parasitics/$$corner.spef -nt $$views/final.odb; \
	    done; \
	    ECO_INPUT=$$input ECO_OUTPUT=eco_$$round ECO_ROUND=$$round \
	        ECO_LAST=$$(( round > $(ECO_ROUNDS) )) \
	        ECO_SPEF_DIR=$(ECO_DIR)/signoff_$$round/parasitics \
	        $(OPENROAD) -log $(BUILD_DIR)/eco_$$round.log flow/eco.tcl; \
	    if grep -q "^ECO converged\|^ECO not converged" $(BUILD_DIR)/eco_$$round.log; then break; fi; \
	    input=eco_$$round; \
	done; \
	grep -h "^Round .* input:\|^ECO converged\|^ECO not converged" $(BUILD_DIR)/eco_*.log; \
	cp $(BUILD_DIR)/$$input.odb $@

# Clock buffers that the rounds left driving no clock pin are removed, and
# their input nets routed again (flow/clock_clean.tcl).
$(BUILD_DIR)/clean.odb: $(BUILD_DIR)/clean.sum
	$(OPENROAD) -log $(BUILD_DIR)/clean.log flow/clock_clean.tcl

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sum
	FINAL_INPUT=clean $(OPENROAD) -log $(BUILD_DIR)/final.log flow/finish.tcl

PYTHON_EXE      ?= python3
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The GDS is streamed from the final DEF with the flow's own KLayout scripts.
# The technology file names its LEFs relative to the DEF's folder, so it is
# generated there. $(1) is the folder of the final views.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(1)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(1)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1
	! grep -q "ERROR" $(1)/gds.log
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sum
	$(call stream_gds,$(BUILD_DIR))

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a floorplan with a mirrored bank and a moved pin.
check-floorplan-fails: $(BUILD_DIR)/place.odb
	if FLOORPLAN_CASE=$(abspath tests/cases/floorplan_wrong_bank.tcl) \
	    $(OPENROAD) -log $(BUILD_DIR)/check_floorplan_case.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a wrong floorplan"; exit 1; fi
	grep -q "orientation" $(BUILD_DIR)/check_floorplan_case.log

# Headless pictures need Qt's offscreen platform.
runs/place.png: $(BUILD_DIR)/place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place IMAGE_FILE=$(abspath $@) \
	    $(OPENROAD) -log $(BUILD_DIR)/layout_image.log scripts/layout_image.tcl

runs/final.png: $(BUILD_DIR)/final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_FILE=$(abspath $@) \
	    $(OPENROAD) -log $(BUILD_DIR)/layout_final.log scripts/layout_image.tcl

runs/clock_tree.png: $(BUILD_DIR)/final.odb scripts/clock_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_FILE=$(abspath $@) \
	    $(OPENROAD) -log $(BUILD_DIR)/clock_image.log scripts/clock_image.tcl

report-paths: $(BUILD_DIR)/place.odb
	PATHS_STAGE=place PATHS_COUNT=50 $(OPENROAD) -log $(BUILD_DIR)/worst_paths.log scripts/worst_paths.tcl

signoff-early: $(BUILD_DIR)/place.odb
	signoff run signoff/stc_detector.toml --early $(BUILD_DIR)/place.odb

ci-flow: place check-floorplan check-floorplan-fails check-outline check-outline-fails

# ============================================================================
# Sign-off
# ============================================================================

# The level from RTL to GDS, the repair on the routed database included, then
# the sign-off run, the project's own checks, the hand-off views with their
# read-back and the power breakdown. Every one of these runs before the
# target fails. Threads are pinned: NUM_CORES for the flow, SIGNOFF_JOBS
# for the sign-off run.
SIGNOFF_DIR    ?= build/signoff/$(DESIGN_NAME)
SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?= --record
OWN_CHECKS_DIR ?= build/checks
CLOCK_SPEFS    := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: signoff own-checks

signoff:
	$(MAKE) route
	$(MAKE) gds
	$(MAKE) runs/final.png
	$(MAKE) runs/clock_tree.png
	status=0; \
	signoff run signoff/stc_detector.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	$(MAKE) scan-flush SCAN_ODB=$(BUILD_DIR)/final.odb SCAN_BUILD=$(OWN_CHECKS_DIR)/scan_flush || status=1; \
	$(MAKE) fourstate FOURSTATE_BUILD=$(OWN_CHECKS_DIR)/fourstate || status=1; \
	for pair in $(CLOCK_SPEFS); do \
	    $(MAKE) check-clock CLOCK_CORNERS=$${pair%%:*} CLOCK_DB=$(BUILD_DIR)/final.odb \
	        CLOCK_SPEF=$(abspath $(SIGNOFF_DIR))/parasitics/$${pair#*:}.spef CHECK_DIR=$(abspath $(OWN_CHECKS_DIR)) || status=1; \
	done; \
	$(MAKE) check-outline OUTLINE_DB=$(BUILD_DIR)/final.odb CHECK_DIR=$(abspath $(OWN_CHECKS_DIR)) || status=1; \
	$(MAKE) check-tree check-tree-fails CLOCK_DB=$(BUILD_DIR)/final.odb CHECK_DIR=$(abspath $(OWN_CHECKS_DIR)) || status=1; \
	$(MAKE) views views-check SIGNOFF_DIR=$(SIGNOFF_DIR) || status=1; \
	$(MAKE) pin-access pin-access-fails || status=1; \
	$(MAKE) power-breakdown POWER_SIGNOFF_DIR=$(SIGNOFF_DIR) POWER_OUT_DIR=$(OWN_CHECKS_DIR)/power || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: at least one failed"; else echo "own checks: all passed"; fi; \
	exit $$status

# ============================================================================
# Model, four-state check and CI
# ============================================================================

include model/model.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include tests/gating/gating.mk
include tests/schedule/schedule.mk
include ci.mk
include scripts/checks.mk
include views.mk
include power.mk
