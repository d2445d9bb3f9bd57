# ----------------------------------------------------------------------------
# power.mk
# Workload power breakdown by unit, group and gate
# ----------------------------------------------------------------------------

POWER_FLOW_DIR    ?= $(BUILD_DIR)
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
POWER_OUT_DIR     ?= build/power
POWER_CORNER      ?= typ_1p20V_25C
POWER_TOLERANCE   ?= 0.5
POWER_THREADS     ?= 2
POWER_LABEL       ?= the sign-off run in $(POWER_SIGNOFF_DIR)

# Sign-off's power check reads its own copy of the SRAM's Liberty, in which
# A_DOUT's arc is combinational, so the breakdown reads that copy too. With
# the kit's file, 1,231 pins lose their activity, among them the capture
# registers' inputs.
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_SPEF     ?= $(POWER_SIGNOFF_DIR)/parasitics/$(POWER_CORNER).spef
POWER_LIBS     ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib $(POWER_SIGNOFF_DIR)/power/macro0.lib

# $(1) is the output folder, $(2) the activity file.
define power_cells
	POWER_DB=$(POWER_FLOW_DIR)/final.odb POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(2) \
	    POWER_LIBS="$(POWER_LIBS)" POWER_CLOCKS="clk reg_clk" POWER_RAW=$(1)/power_cells.txt \
	    openroad -exit -no_init -threads $(POWER_THREADS) -log $(1)/power_breakdown.log scripts/power_breakdown.tcl
endef

define power_tables
	python3 scripts/power_breakdown.py $(1)/power_cells.txt --report $(POWER_SIGNOFF_DIR)/report.json \
	    --tolerance $(POWER_TOLERANCE) --label "$(POWER_LABEL)" > $(1)/power.txt
endef

.PHONY: power-breakdown power-breakdown-fails

# ============================================================================
# Breakdown
# ============================================================================

power-breakdown:
	mkdir -p $(POWER_OUT_DIR)
	$(call power_cells,$(POWER_OUT_DIR),$(POWER_ACTIVITY))
	$(call power_tables,$(POWER_OUT_DIR)) || { cat $(POWER_OUT_DIR)/power.txt; exit 1; }
	cat $(POWER_OUT_DIR)/power.txt

# ============================================================================
# Deliberate failures
# ============================================================================

# The breakdown must stop on a missing activity file, and the tables on a
# cell report that lost a section. The second case cuts the cell report of
# the last breakdown before its SRAM section.
power-breakdown-fails:
	mkdir -p $(POWER_OUT_DIR)/fails
	rm -f $(POWER_OUT_DIR)/fails/missing_activity.tcl
	if $(call power_cells,$(POWER_OUT_DIR)/fails,$(POWER_OUT_DIR)/fails/missing_activity.tcl) > /dev/null; then \
	    echo "FAIL: the breakdown ran without an activity file"; exit 1; fi
	grep "^FAIL: .*missing_activity.tcl can't be read" $(POWER_OUT_DIR)/fails/power_breakdown.log
	test -s $(POWER_OUT_DIR)/power_cells.txt || { echo "FAIL: no cell report in $(POWER_OUT_DIR), run make power-breakdown first"; exit 1; }
	sed '/^\[srams\]/,$$d' $(POWER_OUT_DIR)/power_cells.txt > $(POWER_OUT_DIR)/fails/power_cells.txt
	if $(call power_tables,$(POWER_OUT_DIR)/fails); then \
	    echo "FAIL: the tables were made from a cell report without its SRAM section"; exit 1; fi
	grep "^FAIL: .*sections missing: srams, totals, end" $(POWER_OUT_DIR)/fails/power.txt
	@echo "The breakdown failed on the missing activity file and on the cut cell report, as intended."
