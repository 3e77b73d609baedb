SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fcc.toml
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test cases check-cases model-test ci early check-floorplan signoff

all: test

-include flow/flow.mk
-include flow/checks.mk

# reference model and generated cases
model-test:
	$(PYTHON) model/fcc_model.py

cases:
	$(PYTHON) model/gen_cases.py tests/cases

check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py build/cases-check
	diff -r -x README.md -x async_pins tests/cases build/cases-check

# the README's test command
test: model-test check-cases
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

early: build/fcc/place.odb
	$(SIGNOFF) run $(CONFIG) --early build/fcc/place.odb --out build/signoff/early

check-floorplan: build/fcc/place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

ci: test check-scripts check-async-pins place early check-floorplan scan-shift

# own checks
STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := $(SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(STDCELL_DIR)/verilog/sg13g2_stdcell.v \
	$(STDCELL_DIR)/verilog/sg13g2_udp.v

.PHONY: xcheck check-async-pins check-scripts

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -DFUNCTIONAL -s fcc_xcheck_tb -o build/xcheck/fcc.vvp scripts/xcheck/fcc_xcheck_tb.v $(RTL_FILES) $(SIM_MODELS)
	vvp -n build/xcheck/fcc.vvp | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log

check-async-pins: build/fcc/synth.v
	$(PYTHON) scripts/check_async_pins.py build/fcc/synth.v

# each own check must fail on its bad input
check-scripts:
	$(PYTHON) scripts/check_async_pins.py tests/cases/async_pins/tied.v
	! $(PYTHON) scripts/check_async_pins.py tests/cases/async_pins/cleared.v
	$(MAKE) xcheck
	! vvp -n build/xcheck/fcc.vvp +bad_input | grep -q "^XCHECK PASS"

# layout picture for the README, generated from a database
LAYOUT_DB ?= build/fcc/place.odb
LAYOUT_PNG ?= doc/images/fcc_placed.png

.PHONY: picture

picture:
	mkdir -p build/picture $(dir $(LAYOUT_PNG))
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CSV=build/picture/layout.csv openroad -exit -no_init scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_picture.py build/picture/layout.csv $(LAYOUT_PNG)
