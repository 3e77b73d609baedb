SHELL := /bin/bash

FCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(FCC_ROOT)/flow
BUILD ?= build/fcc
FCC_SOURCE_ROOT ?= $(FCC_ROOT)
FCC_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

export TMPDIR := /tmp
export FCC_ROOT FCC_THREADS
export FCC_BUILD := $(abspath $(BUILD))

# stage keys
# Each stage's key is a hash of its own scripts and the key of the stage before it,
# so a stage is redone exactly when the content of something upstream changes.
chain_hash = $(firstword $(shell (echo $(1); cat $(2)) | sha256sum))

SYNTH_RTL_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FCC_ROOT)/design.json)
SYNTH_INPUTS := $(addprefix $(FCC_SOURCE_ROOT)/,$(SYNTH_RTL_FILES)) $(FCC_ROOT)/design.json \
    $(FLOW_DIR)/config.mk $(FLOW_DIR)/fcc_func.sdc
COMMON_TCL := $(FLOW_DIR)/common.tcl

SYNTH_KEY := $(call chain_hash,$(FCC_SOURCE_ROOT),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call chain_hash,$(SYNTH_KEY),$(COMMON_TCL) $(FLOW_DIR)/floorplan.tcl)
MACROS_KEY := $(call chain_hash,$(FLOORPLAN_KEY),$(COMMON_TCL) $(FLOW_DIR)/macros.tcl)
PINS_KEY := $(call chain_hash,$(MACROS_KEY),$(COMMON_TCL) $(FLOW_DIR)/pins.tcl)
SCAN_REPLACE_KEY := $(call chain_hash,$(PINS_KEY),$(COMMON_TCL) $(FLOW_DIR)/scan_replace.tcl)
PDN_KEY := $(call chain_hash,$(SCAN_REPLACE_KEY),$(COMMON_TCL) $(FLOW_DIR)/pdn.tcl)
GLOBAL_PLACE_KEY := $(call chain_hash,$(PDN_KEY),$(COMMON_TCL) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/fcc_func.sdc)
SCAN_STITCH_KEY := $(call chain_hash,$(GLOBAL_PLACE_KEY),$(COMMON_TCL) $(FLOW_DIR)/scan_stitch.tcl)
PLACE_KEY := $(call chain_hash,$(SCAN_STITCH_KEY),$(COMMON_TCL) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/fcc_func.sdc)
CORNERS_TCL := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/fcc_func.sdc
CTS_KEY := $(call chain_hash,$(PLACE_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/cts.tcl)
GLOBAL_ROUTE_KEY := $(call chain_hash,$(CTS_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/global_route.tcl)
DETAIL_ROUTE_KEY := $(call chain_hash,$(GLOBAL_ROUTE_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/detail_route.tcl)
ROUTE_REPAIR_KEY := $(call chain_hash,$(DETAIL_ROUTE_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/route_repair.tcl)
ANTENNA_KEY := $(call chain_hash,$(ROUTE_REPAIR_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/macro_diodes.tcl \
    $(FLOW_DIR)/antenna.tcl)
FINAL_REPAIR_KEY := $(call chain_hash,$(ANTENNA_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/gds_antennas.tcl \
    $(FLOW_DIR)/checks.mk $(FCC_ROOT)/scripts/antenna_gds/check_antenna_gds.py $(FLOW_DIR)/final_repair.tcl)
FINISH_KEY := $(call chain_hash,$(FINAL_REPAIR_KEY),$(COMMON_TCL) $(CORNERS_TCL) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/finish.tcl)

STAMPS := $(BUILD)/stamps
stamp = $(STAMPS)/$(1).$(2)

.PHONY: synth floorplan place cts global_route detail_route route_repair antenna final_repair finish

synth: $(call stamp,synth,$(SYNTH_KEY))
floorplan: $(call stamp,pdn,$(PDN_KEY))
place: $(call stamp,place,$(PLACE_KEY))
cts: $(call stamp,cts,$(CTS_KEY))
global_route: $(call stamp,global_route,$(GLOBAL_ROUTE_KEY))
detail_route: $(call stamp,detail_route,$(DETAIL_ROUTE_KEY))
route_repair: $(call stamp,route_repair,$(ROUTE_REPAIR_KEY))
antenna: $(call stamp,antenna,$(ANTENNA_KEY))
final_repair: $(call stamp,final_repair,$(FINAL_REPAIR_KEY))
finish: $(call stamp,finish,$(FINISH_KEY))

$(BUILD)/synth.v: $(call stamp,synth,$(SYNTH_KEY))
	@test -f $@
$(BUILD)/place.odb $(BUILD)/place.def: $(call stamp,place,$(PLACE_KEY))
	@test -f $@

# synthesis
# ORFS writes only below WORK_HOME. Its own targets go by dates, so its work folder
# is emptied whenever the key changes.
ORFS_WORK := $(FCC_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/fcc/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
    WORK_HOME=$(ORFS_WORK) FCC_ROOT=$(FCC_ROOT) FCC_SOURCE_ROOT=$(FCC_SOURCE_ROOT) NUM_CORES=$(FCC_THREADS)

$(call stamp,synth,$(SYNTH_KEY)):
	rm -rf $(ORFS_WORK) $(STAMPS)/synth.*
	mkdir -p $(BUILD)/logs $(STAMPS)
	/usr/bin/time -f "synth %e s" -o $(BUILD)/logs/synth.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/fcc/base/synth_stat.txt $(BUILD)/synth_stat.txt
	touch $@

# openroad stages
# Each stage reads the database of the one before it and saves its own in $(BUILD).
define openroad_stage
$(call stamp,$(1),$(2)): $(3)
	rm -f $(STAMPS)/$(1).*
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	set -o pipefail; /usr/bin/time -f "$(1) %e s" -o $(BUILD)/logs/$(1).time \
	    $(OPENROAD) -no_init -threads $(FCC_THREADS) -exit $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	touch $$@
endef

$(eval $(call openroad_stage,floorplan,$(FLOORPLAN_KEY),$(call stamp,synth,$(SYNTH_KEY))))
$(eval $(call openroad_stage,macros,$(MACROS_KEY),$(call stamp,floorplan,$(FLOORPLAN_KEY))))
$(eval $(call openroad_stage,pins,$(PINS_KEY),$(call stamp,macros,$(MACROS_KEY))))
$(eval $(call openroad_stage,scan_replace,$(SCAN_REPLACE_KEY),$(call stamp,pins,$(PINS_KEY))))
$(eval $(call openroad_stage,pdn,$(PDN_KEY),$(call stamp,scan_replace,$(SCAN_REPLACE_KEY))))
$(eval $(call openroad_stage,global_place,$(GLOBAL_PLACE_KEY),$(call stamp,pdn,$(PDN_KEY))))
$(eval $(call openroad_stage,scan_stitch,$(SCAN_STITCH_KEY),$(call stamp,global_place,$(GLOBAL_PLACE_KEY))))
$(eval $(call openroad_stage,place,$(PLACE_KEY),$(call stamp,scan_stitch,$(SCAN_STITCH_KEY))))
$(eval $(call openroad_stage,cts,$(CTS_KEY),$(call stamp,place,$(PLACE_KEY))))
$(eval $(call openroad_stage,global_route,$(GLOBAL_ROUTE_KEY),$(call stamp,cts,$(CTS_KEY))))
$(eval $(call openroad_stage,detail_route,$(DETAIL_ROUTE_KEY),$(call stamp,global_route,$(GLOBAL_ROUTE_KEY))))
$(eval $(call openroad_stage,route_repair,$(ROUTE_REPAIR_KEY),$(call stamp,detail_route,$(DETAIL_ROUTE_KEY))))
$(eval $(call openroad_stage,antenna,$(ANTENNA_KEY),$(call stamp,route_repair,$(ROUTE_REPAIR_KEY))))
$(eval $(call openroad_stage,final_repair,$(FINAL_REPAIR_KEY),$(call stamp,antenna,$(ANTENNA_KEY))))
$(eval $(call openroad_stage,finish,$(FINISH_KEY),$(call stamp,final_repair,$(FINAL_REPAIR_KEY))))

# stream
# KLayout reads the routed DEF with the kit's cell and SRAM layouts. Its layer
# technology names the LEFs relative to the DEF's own folder, which is where
# KLayout looks, because a miss loses the vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
# The SRAM layouts leave their bit cell subcells empty.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: gds

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(call stamp,finish,$(FINISH_KEY))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(dir $(FCC_BUILD)/final.def) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; klayout -zz -rd design_name=fcc -rd in_def=$(FCC_BUILD)/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(FCC_BUILD)/final.gds \
	    -rd tech_file=$(FCC_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log
	! grep -q "WARN.*\(via\|VIA\)\|ERROR" $(BUILD)/logs/gds.log

# hand-off views
# VIEWS_LAYOUT names the routed layout, so that another revision's layout gets
# its own set of views beside it (make views VIEWS_LAYOUT=build/eco). One openroad
# session for each view, so that each timing model sees one corner.
VIEWS_LAYOUT ?= $(BUILD)
VIEWS := $(VIEWS_LAYOUT)/views
VIEW_CORNERS := slow typ fast
VIEWS_INPUTS := $(addprefix $(VIEWS_LAYOUT)/,final.odb final.v final.gds $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef))

$(BUILD)/final.odb $(BUILD)/final.v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final_$(corner).spef): $(call stamp,finish,$(FINISH_KEY))
	@test -f $@

define pin_order_run
FCC_PIN_ORDER_DB=$(VIEWS_LAYOUT)/final.odb FCC_PIN_ORDER_FILE=$(VIEWS)/fcc_pins.csv FCC_THREADS=$(FCC_THREADS) \
	    timeout 300 $(OPENROAD) -no_init -exit $(FCC_ROOT)/scripts/pin_order.tcl
endef

.PHONY: views pin-order check-pin-order check-pin-order-bad

views: $(VIEWS_INPUTS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEWS_LAYOUT)/logs
	set -o pipefail; for view in abstract $(VIEW_CORNERS); do \
	    FCC_BUILD=$(abspath $(VIEWS_LAYOUT)) FCC_VIEWS=$(abspath $(VIEWS)) FCC_VIEW=$$view \
	        $(OPENROAD) -no_init -threads $(FCC_THREADS) -exit $(FLOW_DIR)/views.tcl 2>&1 \
	        | tee $(VIEWS_LAYOUT)/logs/views_$$view.log || exit 1; \
	done
	$(pin_order_run)
	cp $(VIEWS_LAYOUT)/final.gds $(VIEWS)/fcc.gds
	cp $(VIEWS_LAYOUT)/final.v $(VIEWS)/fcc.v
	cp $(FLOW_DIR)/fcc_func.sdc $(FLOW_DIR)/fcc_shift.sdc $(VIEWS)/
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_LAYOUT)/final_$$corner.spef $(VIEWS)/fcc_$$corner.spef; done

# pin order
# One row for each pin shape of the routed layout, written into the views.
pin-order: $(VIEWS_LAYOUT)/final.odb
	mkdir -p $(VIEWS)
	$(pin_order_run)

# The check compares the LEF that make views wrote with the pin order file.
PIN_ORDER_CHECK_DIR ?= build/checks/pin_order

check-pin-order:
	python3 $(FCC_ROOT)/scripts/check_pin_order.py $(VIEWS)/fcc.lef $(VIEWS)/fcc_pins.csv

# A copy with one deflection pin moved by a track, one density pin put on Metal3
# and scan_out[7] left out must fail on each of the three.
check-pin-order-bad:
	rm -rf $(PIN_ORDER_CHECK_DIR)
	mkdir -p $(PIN_ORDER_CHECK_DIR)
	awk -F, -v OFS=, '$$3 == "defl_in_data[5]" {$$8 = sprintf("%.3f", $$8 + 0.42)} \
	    $$3 == "dens_tvalid" {$$6 = "Metal3"} $$3 != "scan_out[7]" {print}' \
	    $(VIEWS)/fcc_pins.csv > $(PIN_ORDER_CHECK_DIR)/fcc_pins.csv
	! python3 $(FCC_ROOT)/scripts/check_pin_order.py $(VIEWS)/fcc.lef $(PIN_ORDER_CHECK_DIR)/fcc_pins.csv \
	    > $(PIN_ORDER_CHECK_DIR)/check.log
	cat $(PIN_ORDER_CHECK_DIR)/check.log
	grep -q "FAIL, defl_in_data\[5\] on Metal3 is at .* in the LEF, at .* in the pin order file" $(PIN_ORDER_CHECK_DIR)/check.log
	grep -q "FAIL, dens_tvalid at .* is on Metal2 in the LEF, on Metal3 in the pin order file" $(PIN_ORDER_CHECK_DIR)/check.log
	grep -q "FAIL, scan_out\[7\] is in the LEF but not in the pin order file" $(PIN_ORDER_CHECK_DIR)/check.log
	grep -q "^CHECK_PIN_ORDER FAIL: " $(PIN_ORDER_CHECK_DIR)/check.log
