# ----------------------------------------------------------------------------
# Makefile
# Unit tests of the combiner, trellis and output registers
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT      := $(abspath ../../..)
RTL       := $(ROOT)/rtl
BUILD_DIR ?= $(ROOT)/build/rtl_detector
PYTHON    ?= python3

# The clock gate wrapper needs the kit's cell model.
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 lint.vlt

COMBINER_SOURCES := $(RTL)/detector_tables_pkg.sv $(RTL)/clock_gate.sv $(RTL)/gain_interpolator.sv \
                    $(RTL)/alamouti_combiner.sv alamouti_combiner_tb.sv $(KIT_CELLS)
TRELLIS_SOURCES  := $(RTL)/detector_tables_pkg.sv $(RTL)/clock_gate.sv $(RTL)/trellis_detector.sv \
                    trellis_detector_tb.sv $(KIT_CELLS)
CHAIN_SOURCES    := $(RTL)/detector_tables_pkg.sv $(RTL)/clock_gate.sv $(RTL)/gain_interpolator.sv \
                    $(RTL)/alamouti_combiner.sv $(RTL)/trellis_detector.sv detector_chain_tb.sv $(KIT_CELLS)
OUTPUT_SOURCES   := $(RTL)/clock_gate.sv $(RTL)/output_registers.sv output_registers_tb.sv $(KIT_CELLS)

CASES := plain paused streams

.PHONY: all lint test fails

all: lint test fails

# ============================================================================
# Lint
# ============================================================================

lint:
	for top in alamouti_combiner trellis_detector output_registers; do \
	    verilator --lint-only -Wall --timescale 1ns/1ps lint.vlt --top-module $$top $(RTL)/detector_tables_pkg.sv \
	        $(RTL)/clock_gate.sv $(RTL)/gain_interpolator.sv $(RTL)/$$top.sv $(KIT_CELLS); \
	done

# ============================================================================
# Cases
# ============================================================================

$(BUILD_DIR)/cases/plain/done: detector_vectors.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) detector_vectors.py $(@D) --seed 1 --blocks 3
	touch $@

$(BUILD_DIR)/cases/paused/done: detector_vectors.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) detector_vectors.py $(@D) --seed 2 --blocks 3 --paused
	touch $@

# Blocks of the whole model at gain phases of 90 and 270 degrees
$(BUILD_DIR)/cases/streams/done: detector_vectors.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) detector_vectors.py $(@D) --seed 3 --blocks 3 --streams
	touch $@

# ============================================================================
# Simulation
# ============================================================================

$(BUILD_DIR)/combiner/alamouti_combiner_tb: $(COMBINER_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D) -o $(@F) --top-module alamouti_combiner_tb $^ > $(@D)/build.log 2>&1

$(BUILD_DIR)/trellis/trellis_detector_tb: $(TRELLIS_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D) -o $(@F) --top-module trellis_detector_tb $^ > $(@D)/build.log 2>&1

$(BUILD_DIR)/chain/detector_chain_tb: $(CHAIN_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D) -o $(@F) --top-module detector_chain_tb $^ > $(@D)/build.log 2>&1

$(BUILD_DIR)/outputs/output_registers_tb: $(OUTPUT_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D) -o $(@F) --top-module output_registers_tb $^ > $(@D)/build.log 2>&1

BENCHES := $(BUILD_DIR)/combiner/alamouti_combiner_tb $(BUILD_DIR)/trellis/trellis_detector_tb \
           $(BUILD_DIR)/chain/detector_chain_tb

# A run passes only on its closing line with no failure
test: $(BENCHES) $(BUILD_DIR)/outputs/output_registers_tb $(foreach case,$(CASES),$(BUILD_DIR)/cases/$(case)/done)
	for case in $(CASES); do \
	    for bench in $(BENCHES); do \
	        $$bench +cases=$(BUILD_DIR)/cases/$$case | tee $$bench.$$case.log; \
	        grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $$bench.$$case.log; \
	    done; \
	done
	$(BUILD_DIR)/outputs/output_registers_tb | tee $(BUILD_DIR)/outputs/run.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD_DIR)/outputs/run.log

# Each bench must fail on a case with one wrong expected value.
fails: $(BENCHES) $(BUILD_DIR)/cases/plain/done
	rm -rf $(BUILD_DIR)/cases/wrong
	cp -r $(BUILD_DIR)/cases/plain $(BUILD_DIR)/cases/wrong
	sed -i '1000y/0123456789abcdef/123456789abcdef0/' $(BUILD_DIR)/cases/wrong/combiner_expected.txt
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(BUILD_DIR)/cases/wrong/trellis_expected.txt
	sed -i '500y/0123456789abcdef/123456789abcdef0/' $(BUILD_DIR)/cases/wrong/chain_expected.txt
	for bench in $(BENCHES); do \
	    $$bench +cases=$(BUILD_DIR)/cases/wrong > $$bench.wrong.log || true; \
	    if grep -Eq ' passed, 0 failed$$' $$bench.wrong.log; then \
	        echo "$$bench passed a wrong case"; exit 1; \
	    fi; \
	    grep -Eq '^0 passed, 1 failed$$' $$bench.wrong.log; \
	done
	echo "every bench failed the wrong case"
