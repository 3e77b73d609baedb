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

ci: test check-scripts check-async-pins place early check-floorplan check-floorplan-bad check-supply-sources scan-shift

# full sign-off
# Every step runs whatever the steps before it gave, so that one run lists all
# misses. The command's own step passes only on the verdict SIGNOFF PASS, since
# the command exits with 0 on SIGNOFF OPEN as well.
SIGNOFF_DIR := build/signoff
SIGNOFF_PASSED = $(PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
    $(SIGNOFF_DIR)/full/report.json

# $(1): step, $(2): command
define signoff_step
	set -o pipefail; if { $(2); } 2>&1 | tee $(SIGNOFF_DIR)/steps/$(1).log; then result=PASS; else result=FAIL; fi; \
	    printf "%-22s %s\n" $(1) $$result >> $(SIGNOFF_DIR)/summary.txt
endef

signoff:
	rm -rf $(SIGNOFF_DIR)/steps
	mkdir -p $(SIGNOFF_DIR)/steps
	printf "%-22s %s\n" step result > $(SIGNOFF_DIR)/summary.txt
	$(call signoff_step,flow,$(MAKE) finish gds views)
	$(call signoff_step,signoff,$(SIGNOFF) run $(CONFIG) -j 4 --out $(SIGNOFF_DIR)/full && $(SIGNOFF_PASSED))
	$(call signoff_step,scan-shift,$(MAKE) scan-shift SCAN_SHIFT_DB=build/fcc/final.odb)
	$(call signoff_step,clock-skew,$(MAKE) clock-skew CLOCK_SKEW_DB=build/fcc/final.odb)
	$(call signoff_step,xcheck,$(MAKE) xcheck)
	$(call signoff_step,check-async-pins,$(MAKE) check-async-pins)
	$(call signoff_step,check-floorplan,$(MAKE) check-floorplan)
	$(call signoff_step,utilization,$(MAKE) utilization)
	$(call signoff_step,check-supply-sources,$(MAKE) check-supply-sources SUPPLY_SOURCES_DB=build/fcc/final.odb)
	$(call signoff_step,check-pin-order,$(MAKE) check-pin-order)
	grep -h "^SIGNOFF " $(SIGNOFF_DIR)/steps/signoff.log | tail -n 1 >> $(SIGNOFF_DIR)/summary.txt
	cat $(SIGNOFF_DIR)/summary.txt
	! grep -q " FAIL$$" $(SIGNOFF_DIR)/summary.txt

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

# functional ECO
# The frozen RTL stays in rtl/. The ECO revision is the patch in eco/, applied to a
# copy, and is synthesised from that copy into the ECO layout's folder.
ECO_SOURCES := build/eco/src
ECO_PATCH := eco/saturation.patch
ECO_CONFIG := signoff/fcc_eco.toml

.PHONY: eco-sources eco-synth eco-test

# The copy is patched beside its place and moved there only when every hunk applies,
# so that a failed patch leaves no unpatched sources behind for the ECO's runs.
eco-sources:
	rm -rf $(ECO_SOURCES) $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r rtl $(ECO_SOURCES).new/rtl
	patch -d $(ECO_SOURCES).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	mv $(ECO_SOURCES).new $(ECO_SOURCES)

eco-synth: eco-sources
	$(MAKE) synth BUILD=build/eco/fcc FCC_SOURCE_ROOT=$(CURDIR)/$(ECO_SOURCES)

eco-test: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco-test
