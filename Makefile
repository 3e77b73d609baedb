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
# the command exits with 0 on SIGNOFF OPEN as well. Once the flow has built the
# routed base, the ECO revision (which reads only that layout) runs beside the
# base's sign-off and own checks, and the summary lists the steps in a fixed
# order; a step that left no result is a FAIL.
SIGNOFF_DIR := build/signoff
SIGNOFF_PASSED = $(PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
    $(SIGNOFF_DIR)/full/report.json
SIGNOFF_STEPS := flow signoff scan-shift clock-skew xcheck check-async-pins check-floorplan utilization \
    check-supply-sources check-pin-order antenna-gds eco-revision

# $(1): step, $(2): command
define signoff_step
set -o pipefail; if { $(2); } 2>&1 | tee $(SIGNOFF_DIR)/steps/$(1).log; then result=PASS; else result=FAIL; fi; \
	    echo $$result > $(SIGNOFF_DIR)/steps/$(1).result
endef

signoff:
	rm -rf $(SIGNOFF_DIR)/steps
	mkdir -p $(SIGNOFF_DIR)/steps
	$(call signoff_step,flow,$(MAKE) finish gds views)
	( $(call signoff_step,eco-revision,$(MAKE) eco-signoff ECO_BASE=build/fcc) ) > /dev/null & \
	( $(call signoff_step,antenna-gds,$(MAKE) antenna-gds) ) > /dev/null & \
	$(call signoff_step,signoff,$(SIGNOFF) run $(CONFIG) -j 4 --out $(SIGNOFF_DIR)/full && $(SIGNOFF_PASSED)); \
	$(call signoff_step,scan-shift,$(MAKE) scan-shift SCAN_SHIFT_DB=build/fcc/final.odb); \
	$(call signoff_step,clock-skew,$(MAKE) clock-skew CLOCK_SKEW_DB=build/fcc/final.odb); \
	$(call signoff_step,xcheck,$(MAKE) xcheck); \
	$(call signoff_step,check-async-pins,$(MAKE) check-async-pins); \
	$(call signoff_step,check-floorplan,$(MAKE) check-floorplan); \
	$(call signoff_step,utilization,$(MAKE) utilization); \
	$(call signoff_step,check-supply-sources,$(MAKE) check-supply-sources SUPPLY_SOURCES_DB=build/fcc/final.odb); \
	$(call signoff_step,check-pin-order,$(MAKE) check-pin-order); \
	wait
	printf "%-22s %s\n" step result > $(SIGNOFF_DIR)/summary.txt
	for step in $(SIGNOFF_STEPS); do \
	    printf "%-22s %s\n" $$step $$(cat $(SIGNOFF_DIR)/steps/$$step.result 2>/dev/null || echo FAIL); \
	done >> $(SIGNOFF_DIR)/summary.txt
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

# XCHECK_FILES and ASYNC_PINS_NETLIST name another revision's RTL and netlist
XCHECK_FILES ?= $(RTL_FILES)
XCHECK_DIR ?= build/xcheck
ASYNC_PINS_NETLIST ?= build/fcc/synth.v

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -s fcc_xcheck_tb -o $(XCHECK_DIR)/fcc.vvp scripts/xcheck/fcc_xcheck_tb.v $(XCHECK_FILES) $(SIM_MODELS)
	vvp -n $(XCHECK_DIR)/fcc.vvp | tee $(XCHECK_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

check-async-pins: $(ASYNC_PINS_NETLIST)
	$(PYTHON) scripts/check_async_pins.py $(ASYNC_PINS_NETLIST)

# each own check must fail on its bad input
check-scripts:
	$(PYTHON) scripts/check_async_pins.py tests/cases/async_pins/tied.v
	! $(PYTHON) scripts/check_async_pins.py tests/cases/async_pins/cleared.v
	$(MAKE) xcheck
	! vvp -n build/xcheck/fcc.vvp +bad_input | grep -q "^XCHECK PASS"
	$(MAKE) antenna-gds-bad

# layout picture for the README, generated from a database
LAYOUT_DB ?= build/fcc/place.odb
LAYOUT_PNG ?= doc/images/fcc_placed.png

.PHONY: picture

picture:
	mkdir -p build/picture $(dir $(LAYOUT_PNG))
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CSV=build/picture/layout.csv openroad -exit -no_init scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_picture.py build/picture/layout.csv $(LAYOUT_PNG)

# clock tree picture: tree cells and clock gates over the placement, coloured by
# their clock arrival at slow on the extracted slow parasitics
TREE_DB ?= build/fcc/final.odb
TREE_SPEF ?= build/fcc/final_slow.spef
TREE_PNG ?= doc/images/fcc_clock_tree.png

.PHONY: tree-picture

tree-picture:
	mkdir -p build/picture $(dir $(TREE_PNG))
	TREE_DB=$(TREE_DB) TREE_SPEF=$(TREE_SPEF) TREE_CSV=build/picture/tree.csv openroad -exit -no_init scripts/tree_dump.tcl
	$(PYTHON) scripts/tree_picture.py build/picture/tree.csv $(TREE_PNG)

# functional ECO
# The frozen RTL stays in rtl/. The ECO revision is the patch in eco/, applied to a
# copy, and is synthesised from that copy into the ECO layout's folder.
ECO_SOURCES := build/eco/src
ECO_PATCH := eco/saturation.patch
ECO_CONFIG := signoff/fcc_eco.toml
ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design_eco.json'))['files']))")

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

# physical ECO
# The patched RTL is synthesised as the layout's was, compared with the base
# synthesis register by register, and only the difference is placed and routed on
# the routed base layout, whose clock tree, macros and placement stay.
# ECO_BASE is a routed build folder with final.odb, synth.v and final_*.spef.
ECO_DIR ?= build/eco/fcc
ECO_BASE ?= build/fcc
ECO_SCRIPTS := flow/eco.tcl flow/eco_logic.tcl flow/common.tcl flow/corners.tcl flow/extract.tcl flow/routed.tcl flow/macro_diodes.tcl flow/gds_antennas.tcl \
    flow/checks.mk scripts/antenna_gds/check_antenna_gds.py
ECO_COUNT_DIR ?= $(ECO_DIR)/checks
ECO_STAMP := $(ECO_DIR)/stamps/eco

.PHONY: eco-layout eco-count eco-count-bad

eco-layout: $(ECO_STAMP)

# Both synthesis netlists, linked flat in a database each. The patched one is
# synthesised into the ECO layout's folder, which then holds its synth.v.
# $(1): netlist, $(2): database
define eco_netlist_run
mkdir -p $(ECO_DIR)/logs
	FCC_ECO_NETLIST=$(1) FCC_ECO_NETLIST_DB=$(2) $(OPENROAD) -no_init -threads $(FCC_THREADS) -exit flow/eco_netlist.tcl \
	    > $(ECO_DIR)/logs/netlist_$(basename $(notdir $(2))).log 2>&1
endef

$(ECO_DIR)/netlists/base.odb: $(ECO_BASE)/synth.v flow/eco_netlist.tcl
	$(call eco_netlist_run,$<,$@)

$(ECO_DIR)/netlists/patched.odb: $(ECO_PATCH) $(RTL_FILES) design.json flow/config.mk flow/fcc_func.sdc flow/eco_netlist.tcl
	$(MAKE) eco-sources
	$(MAKE) synth BUILD=$(ECO_DIR) FCC_SOURCE_ROOT=$(abspath $(ECO_SOURCES))
	$(call eco_netlist_run,$(ECO_DIR)/synth.v,$@)

# The layout stage and its stream share one stamp, because the flow's own stream
# target already names final.gds in every build folder.
$(ECO_STAMP): $(ECO_BASE)/final.odb $(ECO_DIR)/netlists/base.odb $(ECO_DIR)/netlists/patched.odb $(ECO_SCRIPTS)
	rm -f $@
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps
	set -o pipefail; FCC_BUILD=$(abspath $(ECO_DIR)) FCC_ECO_BASE=$(ECO_BASE) \
	    FCC_ECO_BASE_NETLIST=$(ECO_DIR)/netlists/base.odb FCC_ECO_NETLIST=$(ECO_DIR)/netlists/patched.odb \
	    /usr/bin/time -f "eco %e s" -o $(ECO_DIR)/logs/eco.time \
	    $(OPENROAD) -no_init -threads $(FCC_THREADS) -exit flow/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(ECO_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(ECO_DIR))/ \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; klayout -zz -rd design_name=fcc -rd in_def=$(abspath $(ECO_DIR))/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(abspath $(ECO_DIR))/final.gds \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/gds.log
	! grep -q "WARN.*\(via\|VIA\)\|ERROR" $(ECO_DIR)/logs/gds.log
	touch $@

# cell count
# Cells added, removed and moved against the base layout, at most 300.
# $(1): report, $(2): bad input to make from the database, or empty
define eco_count_run
FCC_CHECK_DB=$(ECO_DIR)/final.odb FCC_CHECK_START_DB=$(ECO_BASE)/final.odb FCC_ECO_COUNT_REPORT=$(1) \
	    FCC_ECO_COUNT_FAULT=$(2) FCC_THREADS=$(CHECK_THREADS) timeout 600 openroad -no_init -exit scripts/eco_count.tcl
endef

eco-count: $(ECO_STAMP)
	mkdir -p $(ECO_COUNT_DIR)
	set -o pipefail; $(call eco_count_run,$(ECO_COUNT_DIR)/eco_count.rpt,) 2>&1 | tee $(ECO_COUNT_DIR)/eco_count.log

# The ECO layout with 301 more base cells moved by one site must fail.
eco-count-bad: $(ECO_STAMP)
	mkdir -p $(ECO_COUNT_DIR)
	! $(call eco_count_run,$(ECO_COUNT_DIR)/eco_count_moved.rpt,move) > $(ECO_COUNT_DIR)/eco_count_moved.log 2>&1
	grep "^eco_count\|^ECO_COUNT" $(ECO_COUNT_DIR)/eco_count_moved.log
	grep -q "^ECO_COUNT FAIL: .* above the limit" $(ECO_COUNT_DIR)/eco_count_moved.log

# ECO revision's sign-off
# The ECO layout on the base layout of ECO_BASE, the sign-off command on the ECO
# configuration, the cell count, the own checks on the patched RTL, its netlist and
# its layout, and the revision's hand-off views and pin order, with a summary as
# make signoff gives for the base. make signoff runs it on the base layout that it has built, beside
# the base's own sign-off and checks.
ECO_SIGNOFF_DIR := build/signoff/eco
ECO_SIGNOFF_PASSED = $(PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
    $(ECO_SIGNOFF_DIR)/full/report.json

# $(1): step, $(2): command
define eco_signoff_step
	set -o pipefail; if { $(2); } 2>&1 | tee $(ECO_SIGNOFF_DIR)/steps/$(1).log; then result=PASS; else result=FAIL; fi; \
	    printf "%-22s %s\n" $(1) $$result >> $(ECO_SIGNOFF_DIR)/summary.txt
endef

.PHONY: eco-signoff

eco-signoff:
	rm -rf $(ECO_SIGNOFF_DIR)/steps
	mkdir -p $(ECO_SIGNOFF_DIR)/steps
	printf "%-22s %s\n" step result > $(ECO_SIGNOFF_DIR)/summary.txt
	$(call eco_signoff_step,eco-layout,$(MAKE) eco-layout)
	$(call eco_signoff_step,xcheck,$(MAKE) eco-sources && $(MAKE) xcheck XCHECK_FILES="$(ECO_RTL_FILES)" \
	    XCHECK_DIR=$(ECO_DIR)/checks/xcheck)
	$(call eco_signoff_step,check-async-pins,$(MAKE) check-async-pins ASYNC_PINS_NETLIST=$(ECO_DIR)/synth.v)
	$(call eco_signoff_step,signoff,$(SIGNOFF) run $(ECO_CONFIG) -j 4 -D base=$(ECO_BASE) -D layout=$(ECO_DIR) \
	    --out $(ECO_SIGNOFF_DIR)/full && $(ECO_SIGNOFF_PASSED))
	$(call eco_signoff_step,eco-count,$(MAKE) eco-count)
	$(call eco_signoff_step,scan-shift,$(MAKE) scan-shift SCAN_SHIFT_DB=$(ECO_DIR)/final.odb \
	    SCAN_SHIFT_DIR=$(ECO_DIR)/checks/scan_shift)
	$(call eco_signoff_step,clock-skew,$(MAKE) clock-skew CLOCK_SKEW_DB=$(ECO_DIR)/final.odb \
	    CLOCK_SKEW_DIR=$(ECO_DIR)/checks/clock_skew)
	$(call eco_signoff_step,views,$(MAKE) views VIEWS_LAYOUT=$(ECO_DIR))
	$(call eco_signoff_step,check-pin-order,$(MAKE) check-pin-order VIEWS_LAYOUT=$(ECO_DIR))
	$(call eco_signoff_step,antenna-gds,$(MAKE) antenna-gds ANTENNA_GDS_LAYOUT=$(ECO_DIR))
	grep -h "^SIGNOFF " $(ECO_SIGNOFF_DIR)/steps/signoff.log | tail -n 1 >> $(ECO_SIGNOFF_DIR)/summary.txt
	cat $(ECO_SIGNOFF_DIR)/summary.txt
	! grep -q " FAIL$$" $(ECO_SIGNOFF_DIR)/summary.txt
