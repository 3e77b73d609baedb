CHECK_THREADS ?= 4
CHECK_DIR ?= build/checks
KIT_LIBRARIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-shift scan-shift-bad clock-skew clock-skew-bad clock-skew-global-route

# scan shift
SCAN_SHIFT_DB ?= build/fcc/place.odb
SCAN_SHIFT_DIR ?= $(CHECK_DIR)/scan_shift
SCAN_SHIFT_MODELS = $(KIT_LIBRARIES)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_LIBRARIES)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_LIBRARIES)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_LIBRARIES)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_LIBRARIES)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_LIBRARIES)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1): output folder, $(2): bad input to make from the database, or empty
define scan_shift_run
	rm -rf $(1)
	FCC_CHECK_DB=$(SCAN_SHIFT_DB) FCC_SCAN_SHIFT_DIR=$(1) FCC_SCAN_SHIFT_FAULT=$(2) FCC_THREADS=$(CHECK_THREADS) \
	    timeout 600 openroad -no_init -exit scripts/scan_shift/scan_shift.tcl
	iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb -I $(1) -o $(1)/scan_shift.vvp \
	    scripts/scan_shift/scan_shift_tb.v $(1)/wrappers.v $(1)/netlist.v $(SCAN_SHIFT_MODELS) \
	    2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" ; test -f $(1)/scan_shift.vvp
	timeout 600 vvp -n $(1)/scan_shift.vvp | tee $(1)/scan_shift.log
endef

scan-shift:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR),)
	grep -q "^SCAN_SHIFT PASS" $(SCAN_SHIFT_DIR)/scan_shift.log

# A netlist with one open SCD pin must break chain 3, one with a flop left out
# must shorten chain 1 by one shift, and one with two flops swapped must put wrong
# bits into two flops of chain 5.
scan-shift-bad:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_cut,cut)
	grep -q "^scan_shift: chain 3 does not return the pattern" $(SCAN_SHIFT_DIR)_cut/scan_shift.log
	grep -q "^SCAN_SHIFT FAIL: 1 of 8" $(SCAN_SHIFT_DIR)_cut/scan_shift.log
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_skip,skip)
	grep -q "^scan_shift: chain 1 returns the pattern after [0-9]* shifts, but has" $(SCAN_SHIFT_DIR)_skip/scan_shift.log
	grep -q "^SCAN_SHIFT FAIL: 1 of 8" $(SCAN_SHIFT_DIR)_skip/scan_shift.log
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_swap,swap)
	grep -q "^scan_shift: chain 5 returns the pattern after .* flop samples are wrong" $(SCAN_SHIFT_DIR)_swap/scan_shift.log
	grep -q "^SCAN_SHIFT FAIL: 1 of 8" $(SCAN_SHIFT_DIR)_swap/scan_shift.log

# clock skew
# One openroad session per corner, so that no corner's latency leaks into another.
CLOCK_SKEW_DB ?= build/fcc/cts.odb
CLOCK_SKEW_DIR ?= $(CHECK_DIR)/clock_skew
CLOCK_SKEW_CORNERS := slow typ fast

# $(1): database, $(2): output folder, $(3): bad input to make from the database, or empty,
# $(4): parasitics (empty: extracted from routing or estimated from placement, or
# global_route)
define clock_skew_run
	( mkdir -p $(2); status=0; for corner in $(CLOCK_SKEW_CORNERS); do \
	    FCC_CHECK_DB=$(1) FCC_SKEW_CORNER=$$corner FCC_SKEW_DIR=$(2) FCC_SKEW_FAULT=$(3) FCC_SKEW_PARASITICS=$(4) \
	    FCC_THREADS=$(CHECK_THREADS) timeout 900 openroad -no_init -exit scripts/clock_skew.tcl \
	    > $(2)/clock_skew_$$corner.log 2>&1 || status=1; \
	    grep "^clock_skew" $(2)/clock_skew_$$corner.log; \
	done; exit $$status )
endef

clock-skew:
	$(call clock_skew_run,$(CLOCK_SKEW_DB),$(CLOCK_SKEW_DIR),)

# The tree judged on the global route's parasitics, before detailed routing.
clock-skew-global-route:
	$(call clock_skew_run,build/fcc/global_route.odb,$(CLOCK_SKEW_DIR)_global_route,,global_route)

# A placed database has no tree and must fail. Two delay cells at the head of one
# control leaf must fail on the spread of the AXI registers and of the domain.
# Read with global-route parasitics, a placed database has no route and must
# fail.
clock-skew-bad:
	! $(call clock_skew_run,build/fcc/place.odb,$(CLOCK_SKEW_DIR)_no_tree,)
	grep -q "FAIL: core_clk has no clock tree" $(CLOCK_SKEW_DIR)_no_tree/clock_skew_slow.log
	! $(call clock_skew_run,$(CLOCK_SKEW_DB),$(CLOCK_SKEW_DIR)_delayed_leaf,delay_leaf)
	grep -q "FAIL: axi_\* register .* from the ctrl_clk mean" $(CLOCK_SKEW_DIR)_delayed_leaf/clock_skew_slow.log
	grep -q "FAIL: ctrl_clk register clock arrivals spread" $(CLOCK_SKEW_DIR)_delayed_leaf/clock_skew_slow.log
	! $(call clock_skew_run,build/fcc/place.odb,$(CLOCK_SKEW_DIR)_no_route,,global_route)
	grep -q "FAIL: the check could not run: no global route" $(CLOCK_SKEW_DIR)_no_route/clock_skew_slow.log

# floorplan rows
# Rows across the whole core, as they stand before the macro stage cuts them,
# must fail under each of the ten macros.
FLOORPLAN_CHECK_DB ?= build/fcc/place.odb
FLOORPLAN_CHECK_START_DB ?= build/fcc/floorplan.odb
FLOORPLAN_CHECK_DIR ?= $(CHECK_DIR)/floorplan

.PHONY: check-floorplan-bad

check-floorplan-bad:
	mkdir -p $(FLOORPLAN_CHECK_DIR)
	! FCC_CHECK_DB=$(FLOORPLAN_CHECK_DB) FCC_CHECK_START_DB=$(FLOORPLAN_CHECK_START_DB) FCC_FLOORPLAN_FAULT=full_rows \
	    FCC_THREADS=$(CHECK_THREADS) timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_CHECK_DIR)/full_rows.log 2>&1
	grep "^FAIL: \|^check_floorplan" $(FLOORPLAN_CHECK_DIR)/full_rows.log
	test $$(grep -c "^FAIL: [0-9]* rows run under .* or its .* halo" $(FLOORPLAN_CHECK_DIR)/full_rows.log) -eq 10

# utilization
# One openroad session for each database. The start bound is applied to the
# database named floorplan.odb.
UTILIZATION_DBS ?= build/fcc/floorplan.odb build/fcc/final.odb
UTILIZATION_DIR ?= $(CHECK_DIR)/utilization

.PHONY: utilization utilization-bad

# $(1): database, $(2): bad input to make from the database, or empty
define utilization_run
FCC_CHECK_DB=$(1) FCC_UTILIZATION_FAULT=$(2) FCC_THREADS=$(CHECK_THREADS) \
	    timeout 600 openroad -no_init -exit scripts/utilization.tcl
endef

utilization:
	mkdir -p $(UTILIZATION_DIR)
	( status=0; for database in $(UTILIZATION_DBS); do \
	    log=$(UTILIZATION_DIR)/$$(basename $$database .odb).log; \
	    $(call utilization_run,$$database,) > $$log 2>&1 || status=1; \
	    grep "^utilization\|^UTILIZATION" $$log; \
	done; exit $$status )

# A die 1% too wide must fail the 2:1 outline.
utilization-bad:
	mkdir -p $(UTILIZATION_DIR)
	! $(call utilization_run,$(firstword $(UTILIZATION_DBS)),scale_die) > $(UTILIZATION_DIR)/scale_die.log 2>&1
	grep "^UTILIZATION" $(UTILIZATION_DIR)/scale_die.log
	grep -q "^UTILIZATION FAIL: die .* is not 2:1 within one site" $(UTILIZATION_DIR)/scale_die.log

# supply feed points
# signoff/fcc_supply.toml is generated from the grid's TopMetal1 straps and
# committed. The check makes it again and compares.
SUPPLY_SOURCES_DB ?= build/fcc/pdn.odb
SUPPLY_SOURCES_FILE := signoff/fcc_supply.toml
SUPPLY_SOURCES_DIR ?= $(CHECK_DIR)/supply_sources

.PHONY: supply-sources check-supply-sources check-supply-sources-bad

# $(1): file to write, $(2): bad input to make from the database, or empty
define supply_sources_run
FCC_CHECK_DB=$(SUPPLY_SOURCES_DB) FCC_SUPPLY_FILE=$(1) FCC_SUPPLY_FAULT=$(2) FCC_THREADS=$(CHECK_THREADS) \
	    timeout 300 openroad -no_init -exit scripts/supply_sources.tcl
endef

supply-sources:
	$(call supply_sources_run,$(SUPPLY_SOURCES_FILE),)

check-supply-sources:
	rm -rf $(SUPPLY_SOURCES_DIR)
	mkdir -p $(SUPPLY_SOURCES_DIR)
	$(call supply_sources_run,$(SUPPLY_SOURCES_DIR)/fcc_supply.toml,)
	diff $(SUPPLY_SOURCES_FILE) $(SUPPLY_SOURCES_DIR)/fcc_supply.toml

# A VDD strap moved by one site must change its own feed points and no others.
check-supply-sources-bad:
	rm -rf $(SUPPLY_SOURCES_DIR)_moved
	mkdir -p $(SUPPLY_SOURCES_DIR)_moved
	$(call supply_sources_run,$(SUPPLY_SOURCES_DIR)_moved/fcc_supply.toml,move_strap)
	! diff $(SUPPLY_SOURCES_FILE) $(SUPPLY_SOURCES_DIR)_moved/fcc_supply.toml > $(SUPPLY_SOURCES_DIR)_moved/diff.txt
	head -4 $(SUPPLY_SOURCES_DIR)_moved/diff.txt
	test $$(grep -c '^< *\["TopMetal1"' $(SUPPLY_SOURCES_DIR)_moved/diff.txt) -gt 0
	test $$(grep -c '^< *\["TopMetal1"' $(SUPPLY_SOURCES_DIR)_moved/diff.txt) -eq $$(grep -c '^> *\["TopMetal1"' $(SUPPLY_SOURCES_DIR)_moved/diff.txt)
	test $$(grep -c '^[<>]' $(SUPPLY_SOURCES_DIR)_moved/diff.txt) -eq $$(grep -c '^[<>] *\["TopMetal1"' $(SUPPLY_SOURCES_DIR)_moved/diff.txt)

# power by group at typical with default activity, tree cells and hold cells of
# a routed database
POWER_DB ?= build/fcc/final.odb
POWER_SPEF ?= build/fcc/final_typ.spef

.PHONY: clock-power

clock-power:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(CHECK_DIR) FCC_THREADS=$(CHECK_THREADS) timeout 900 \
	    openroad -no_init -exit scripts/clock_power.tcl 2>&1 | tee $(CHECK_DIR)/clock_power.log
	grep -q "^clock_power: .* hold cells" $(CHECK_DIR)/clock_power.log

# antennas on the GDS
# The kit's antenna deck, changed so that a driver or diode protects a gate only
# on the layers whose metal joins them, read on the stream with the metal and
# gates inside the SRAMs. The changed deck is written into the check's folder at
# run time, and each change must have applied.
ANTENNA_GDS_LAYOUT ?= build/fcc
ANTENNA_GDS_DIR ?= $(ANTENNA_GDS_LAYOUT)/checks/antenna_gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)

.PHONY: antenna-gds antenna-gds-bad

# $(1): folder, $(2): GDS, $(3): DEF
define antenna_gds_run
( set -o pipefail; rm -rf $(1) && mkdir -p $(1) && \
	    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	        -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1)/strict.drc && \
	    grep -q "put('has_diode', 0)" $(1)/strict.drc && \
	    grep -q '{ "d" => diode, var => eval' $(1)/strict.drc && \
	    grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(1)/strict.drc && \
	    grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(1)/strict.drc && \
	    timeout 7200 klayout -b -r $(1)/strict.drc -rd input=$(abspath $(2)) -rd topcell=fcc \
	        -rd report=$(abspath $(1))/antenna.lyrdb -rd threads=$(CHECK_THREADS) > $(1)/deck.log 2>&1 && \
	    python3 scripts/antenna_gds/check_antenna_gds.py $(1)/antenna.lyrdb $(3) $(ANTENNA_GDS_LEFS) | tee $(1)/check.log )
endef

antenna-gds:
	$(call antenna_gds_run,$(ANTENNA_GDS_DIR),$(ANTENNA_GDS_LAYOUT)/final.gds,$(ANTENNA_GDS_LAYOUT)/final.def)

# Of three inverters with 120 um2 of Metal2 on their inputs, the one without a
# diode and the one whose diode only Metal3 joins must fail, and the one whose
# diode joins on Metal1 must pass.
antenna-gds-bad:
	rm -rf $(CHECK_DIR)/antenna_gds_bad_layout
	mkdir -p $(CHECK_DIR)/antenna_gds_bad_layout
	klayout -b -r scripts/antenna_gds/bad_layout.py -rd stdcells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    -rd out=$(CHECK_DIR)/antenna_gds_bad_layout/bad.gds -rd def_out=$(CHECK_DIR)/antenna_gds_bad_layout/bad.def
	! $(call antenna_gds_run,$(CHECK_DIR)/antenna_gds_bad,$(CHECK_DIR)/antenna_gds_bad_layout/bad.gds,$(CHECK_DIR)/antenna_gds_bad_layout/bad.def)
	grep -q "^antenna_gds: bare_inverter (sg13g2_inv_1): .* Ant.b_Metal2, 499.0 against 200" $(CHECK_DIR)/antenna_gds_bad/check.log
	grep -q "^antenna_gds: late_inverter (sg13g2_inv_1): .* Ant.b_Metal2, 499.0 against 200" $(CHECK_DIR)/antenna_gds_bad/check.log
	! grep -q "joined" $(CHECK_DIR)/antenna_gds_bad/check.log
	grep -q "^ANTENNA_GDS FAIL: .* on 2 instances" $(CHECK_DIR)/antenna_gds_bad/check.log
