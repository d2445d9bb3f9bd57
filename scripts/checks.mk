# ----------------------------------------------------------------------------
# checks.mk
# Clock, outline and estimate checks with their failures
# ----------------------------------------------------------------------------

CLOCK_DB      ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF    ?=
CLOCK_CORNERS ?= slow typ fast
LAYERS_DB     ?= $(CLOCK_DB)
OUTLINE_DB    ?= $(BUILD_DIR)/place.odb
CHECK_DIR     ?= $(BUILD_DIR)/checks

.PHONY: check-clock check-clock-fails check-tree check-tree-fails clock-layers clock-layers-fails \
	check-outline check-outline-fails
.PHONY: check-estimate check-estimate-fails fit-estimate route-start-fails

# ============================================================================
# Clock tree
# ============================================================================

# Every corner runs in its own session, and all of them run before the target
# fails. A % in CLOCK_SPEF stands for the corner (slow, typ or fast). Without
# a SPEF, parasitics are estimated from the placement.
check-clock: $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(subst %,$$corner,$(CLOCK_SPEF)) \
	        $(OPENROAD) -log $(CHECK_DIR)/clock_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# The check must reject an SRAM clock pin that arrives after its bank's
# capture registers.
check-clock-fails: $(ADDITIONAL_SLOW_LIBS)
	mkdir -p $(CHECK_DIR)
	if CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_DB) CLOCK_CASE=$(abspath tests/cases/clock_late_sram.tcl) \
	    $(OPENROAD) -log $(CHECK_DIR)/clock_case.log scripts/clock_report.tcl > /dev/null; then \
	    echo "FAIL: the clock check passed a late SRAM clock pin"; exit 1; fi
	grep "^FAIL: bank 3 SRAM clock pin arrives" $(CHECK_DIR)/clock_case.log
	@echo "The clock check failed on the late SRAM clock pin, as intended."

# The tree as built: levels, gates and cells from each clock port, and every
# clock cell that drives no clock pin
check-tree:
	mkdir -p $(CHECK_DIR)
	TREE_DB=$(CLOCK_DB) $(OPENROAD) -log $(CHECK_DIR)/tree.log scripts/clock_tree.tcl

# The check must reject a clock buffer that drives nothing.
check-tree-fails:
	mkdir -p $(CHECK_DIR)
	if TREE_DB=$(CLOCK_DB) TREE_CASE=$(abspath tests/cases/clock_dead_buffer.tcl) \
	    $(OPENROAD) -log $(CHECK_DIR)/tree_case.log scripts/clock_tree.tcl > /dev/null; then \
	    echo "FAIL: the tree check passed a clock buffer without a load"; exit 1; fi
	grep "^FAIL: clock cell dead_clock_buffer drives no clock pin" $(CHECK_DIR)/tree_case.log
	@echo "The tree check failed on the dead clock buffer, as intended."

# ============================================================================
# Clock layers
# ============================================================================

# Routed length of every clock net by layer, and every piece of trunk clock
# wire below Metal4 that is more than a pin stub. The whole report stays in
# the check folder, and its totals and faults are printed.
clock-layers:
	mkdir -p $(CHECK_DIR)
	status=0; \
	LAYERS_DB=$(LAYERS_DB) $(OPENROAD) scripts/clock_layers.tcl > $(CHECK_DIR)/clock_layers.txt || status=1; \
	sed -n '/^Totals by layer/,$$p' $(CHECK_DIR)/clock_layers.txt; \
	exit $$status

# The check must reject a trunk net with a long Metal2 run from one of its
# pins, and a database that does not exist.
clock-layers-fails:
	mkdir -p $(CHECK_DIR)
	if LAYERS_DB=$(LAYERS_DB) LAYERS_CASE=$(abspath tests/cases/clock_low_wire.tcl) \
	    $(OPENROAD) scripts/clock_layers.tcl > $(CHECK_DIR)/clock_layers_case.txt; then \
	    echo "FAIL: the clock layer check passed a 418 um Metal2 run on the clock root net"; exit 1; fi
	grep -A1 "^FAIL: trunk net clk has 418.0 um below Metal4 in one piece$$" $(CHECK_DIR)/clock_layers_case.txt
	if LAYERS_DB=$(CHECK_DIR)/missing.odb $(OPENROAD) scripts/clock_layers.tcl > $(CHECK_DIR)/clock_layers_missing.txt; then \
	    echo "FAIL: the clock layer check passed without a database"; exit 1; fi
	grep "^FAIL: no database" $(CHECK_DIR)/clock_layers_missing.txt
	@echo "The clock layer check failed on the Metal2 run and on the missing database, as intended."

# ============================================================================
# Outline
# ============================================================================

check-outline:
	mkdir -p $(CHECK_DIR)
	OUTLINE_DB=$(OUTLINE_DB) $(OPENROAD) -log $(CHECK_DIR)/outline.log scripts/check_outline.tcl

# The check must reject a die that is not 1.6:1.
check-outline-fails:
	mkdir -p $(CHECK_DIR)
	if OUTLINE_DB=$(OUTLINE_DB) OUTLINE_CASE=$(abspath tests/cases/outline_wrong_aspect.tcl) \
	    $(OPENROAD) -log $(CHECK_DIR)/outline_case.log scripts/check_outline.tcl > /dev/null; then \
	    echo "FAIL: the outline check passed a die that is not 1.6:1"; exit 1; fi
	grep "^FAIL: die .* not exactly 1.6:1" $(CHECK_DIR)/outline_case.log
	@echo "The outline check failed on the wrong die ratio, as intended."

# ============================================================================
# Global-route estimate
# ============================================================================

# The global-route estimate, with the kit's layer figures and fitted as the
# stage reads it before detailed routing (flow/estimate_rc.tcl), against
# sign-off's extraction of the routed database (the first repair round's
# input). Every endpoint among the worst ESTIMATE_COUNT of the fitted
# estimate or the extraction must read within ESTIMATE_LIMIT (ns) in both.
ESTIMATE_SPEF  ?= $(ECO_DIR)/signoff_1/parasitics/slow_1p08V_125C.spef
ESTIMATE_DIR   ?= $(abspath build/estimate)
ESTIMATE_COUNT ?= 20
ESTIMATE_LIMIT ?= 0.2
ESTIMATE_PATHS := PARASITICS_COUNT=2000 PARASITICS_LAYER_PATHS=40

check-estimate:
	mkdir -p $(ESTIMATE_DIR)
	$(ESTIMATE_PATHS) PARASITICS_STAGE=route PARASITICS_SPEF=$(ESTIMATE_SPEF) \
	    PARASITICS_TABLE=$(ESTIMATE_DIR)/extraction.tsv \
	    $(OPENROAD) -log $(ESTIMATE_DIR)/extraction.log scripts/path_parasitics.tcl
	$(ESTIMATE_PATHS) PARASITICS_STAGE=grt PARASITICS_TABLE=$(ESTIMATE_DIR)/estimate.tsv \
	    PARASITICS_CORRECTED_TABLE=$(ESTIMATE_DIR)/corrected.tsv \
	    $(OPENROAD) -log $(ESTIMATE_DIR)/estimate.log scripts/path_parasitics.tcl
	tclsh scripts/compare_paths.tcl $(ESTIMATE_COUNT) $(ESTIMATE_LIMIT) $(ESTIMATE_DIR)/estimate.tsv \
	    $(ESTIMATE_DIR)/corrected.tsv $(ESTIMATE_DIR)/extraction.tsv | tee $(ESTIMATE_DIR)/compare.txt

# The wire figures of flow/estimate_rc.tcl, fitted again on this build:
# every net's wire capacitance on sign-off's slow extraction of the routed
# database, on the Steiner estimate and on the global routes, with the
# worst paths' routed lengths by layer from make check-estimate's table.
fit-estimate:
	test -s $(ESTIMATE_DIR)/extraction.tsv || { echo "FAIL: no extraction table in $(ESTIMATE_DIR), run make check-estimate first"; exit 1; }
	NET_PARASITICS=extraction NET_SPEF=$(ESTIMATE_SPEF) NET_TABLE=$(ESTIMATE_DIR)/nets_extraction.tsv \
	    $(OPENROAD) -log $(ESTIMATE_DIR)/nets_extraction.log scripts/net_parasitics.tcl
	NET_PARASITICS=steiner NET_TABLE=$(ESTIMATE_DIR)/nets_steiner.tsv \
	    $(OPENROAD) -log $(ESTIMATE_DIR)/nets_steiner.log scripts/net_parasitics.tcl
	NET_PARASITICS=global NET_TABLE=$(ESTIMATE_DIR)/nets_global.tsv \
	    $(OPENROAD) -log $(ESTIMATE_DIR)/nets_global.log scripts/net_parasitics.tcl
	python3 scripts/fit_estimate.py $(ESTIMATE_DIR)/nets_extraction.tsv $(ESTIMATE_DIR)/nets_steiner.tsv \
	    $(ESTIMATE_DIR)/nets_global.tsv $(ESTIMATE_DIR)/extraction.tsv | tee $(ESTIMATE_DIR)/fit.txt

# The route start must refuse a global-route setup 1.25 ns short of met.
route-start-fails:
	mkdir -p $(ESTIMATE_DIR)
	if tclsh flow/route_start.tcl tests/cases/grt_setup_missed.txt > $(ESTIMATE_DIR)/route_start_case.txt; then \
	    echo "FAIL: detailed routing would start 1.25 ns short of met"; exit 1; fi
	grep "^FAIL: setup at global routing reads -1.250 ns" $(ESTIMATE_DIR)/route_start_case.txt
	@echo "The route start refused the missed setup, as intended."

# The comparison must pass the extraction read as its own corrected estimate,
# and reject it once its worst path reads 0.5 ns better. The case is made
# from the last check's extraction table.
check-estimate-fails:
	test -s $(ESTIMATE_DIR)/extraction.tsv || { echo "FAIL: no extraction table in $(ESTIMATE_DIR), run make check-estimate first"; exit 1; }
	mkdir -p $(ESTIMATE_DIR)/fails
	tclsh scripts/compare_paths.tcl $(ESTIMATE_COUNT) $(ESTIMATE_LIMIT) $(ESTIMATE_DIR)/extraction.tsv \
	    $(ESTIMATE_DIR)/extraction.tsv $(ESTIMATE_DIR)/extraction.tsv > $(ESTIMATE_DIR)/fails/same.txt
	awk -F '\t' -v OFS='\t' '$$1 == "path" && !done { $$3 = sprintf("%.4f", $$3 + 0.5); done = 1 } { print }' \
	    $(ESTIMATE_DIR)/extraction.tsv > $(ESTIMATE_DIR)/fails/shifted.tsv
	if tclsh scripts/compare_paths.tcl $(ESTIMATE_COUNT) $(ESTIMATE_LIMIT) $(ESTIMATE_DIR)/extraction.tsv \
	    $(ESTIMATE_DIR)/fails/shifted.tsv $(ESTIMATE_DIR)/extraction.tsv > $(ESTIMATE_DIR)/fails/shifted.txt; then \
	    echo "FAIL: the comparison passed a path 0.5 ns off"; exit 1; fi
	grep "^FAIL: .* reads .* on the corrected estimate" $(ESTIMATE_DIR)/fails/shifted.txt
	@echo "The comparison failed on the shifted path, as intended."
