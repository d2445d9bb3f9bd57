# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the detector, by stage
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ============================================================================
# Design and kit
# ============================================================================

export DESIGN_NAME     = stc_detector
export DESIGN_NICKNAME = stc_detector
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/$(PLATFORM)

RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/stc_detector.sdc
export SHIFT_SDC     = $(PROJECT_ROOT)/constraints/stc_detector_shift.sdc

export NUM_CORES = 8

# Buffer SRAM, with its views at the three corners beside the cells'. Its
# Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no cell meets
# and which stops repair_design (RSZ-0169), so the flow reads run-time copies
# at 0.064 pF.
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_VIEW_DIR        = $(BUILD_DIR)/lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEW_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEW_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEW_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Repair judges every limit at each corner's own view: the SRAM inputs'
# slew limit is 0.595 ns at slow, 0.476 ns at typical and 0.38 ns at fast.
export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# The kit's own list, which the platform appends again for synthesis.
# sg13g2_slgcp_1 stays usable where the RTL instantiates it.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Booth multipliers, which are most of the area, with Han-Carlson carry
# trees. Setting the operation arguments drops the flow's Kogge-Stone map.
# Yosys's own carry map then missed the clock by 3.8 ns after placement, and
# Kogge-Stone trees break the size limit of 96,000 cells.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map +/choices/han-carlson.v

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze: the frozen netlist's 1,130,106 um2 of cells
# and the seven SRAMs at 53% of the core, 1.6:1
export DIE_WIDTH        = 2602.4
export DIE_HEIGHT       = 1626.5
export CORE_MARGIN      = 10
export FROZEN_CELL_AREA = 1130106
export PLACE_SITE       = CoreSite

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.60
export PLACE_TNS_END_PERCENT = 100
export PLACE_MAX_UTILIZATION = 70

# Setup margin of repair before routing. Paths outside the bank mux met
# timing after the tree and missed by up to 0.25 ns on extracted parasitics.
export SETUP_MARGIN = 0.3
