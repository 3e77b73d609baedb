Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 260 ps setup uncertainty. Hold is at the
fast corner. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 8 8 8 8 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `first synthesis <first_synthesis.rst>`_, 9 taps
     - 26eedcd
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 39,182 cells, 1.381 mm2 with macros
   * - `first synthesis <first_synthesis.rst>`_, 7 taps
     - 2b67378
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,308 cells, 0.564 mm2 of cells
   * - `first placement <first_placement.rst>`_
     - 762f725
     - placement
     - -0.071
     - -0.114
     - -
     - -
     - -
     - 47,448 cells, 0.708 mm2 of cells, 56% overall
   * - `function sign-off <function_signoff.rst>`_
     - d91533f
     - RTL
     - -
     - -
     - -
     - -
     - -
     - bench, coverage and mutants pass
   * - `clock tree <clock_tree_and_global_route.rst>`_
     - fc39109
     - clock tree
     - -0.439
     - -2.8
     - +0.036
     - -
     - -
     - 59% overall
   * - `global route <clock_tree_and_global_route.rst>`_
     - fc39109
     - global route
     - -1.392
     - -105.7
     - -0.069
     - 0
     - -
     - 
   * - `detailed route and repair <clock_tree_and_global_route.rst>`_
     - fc39109
     - GDS
     - -1.569
     - -12.6
     - +0.029
     - 0
     - 0 router
     - 44,996 cells, 0.768 mm2 of cells, 1.557 mm2 design
   * - `RTL changes for timing <rtl_timing_fixes.rst>`_
     - a901e35
     - placement
     - +0.269
     - 0
     - -
     - -
     - -
     - 37,423 cells at synthesis
   * - `first sign-off run <first_signoff.rst>`_
     - fc39109
     - GDS, sign-off
     - -2.123
     - -
     - -0.025
     - 0
     - LVS fails
     - 19 checks pass
   * - `combiner in its channel <combiner_placement.rst>`_
     - 6c582bf
     - global route
     - -
     - -
     - +0.037
     - 5,778
     - -
     - withdrawn
   * - `layout of the frozen RTL <frozen_rtl_layout.rst>`_
     - 092b1d4
     - GDS, views
     - -1.350
     - -12.3
     - +0.036
     - 0
     - 0 router, 0 antenna
     - 43,917 cells, 0.759 mm2 of cells, 57.85% of the core
   * - `sign-off of the frozen RTL's layout <frozen_rtl_layout.rst>`_
     - 092b1d4
     - GDS, sign-off
     - -1.350
     - -12.3
     - +0.036
     - 0
     - DRC and LVS pass
     - 24 checks pass; 52.16 mW
   * - `re-planned floorplan, band open <floorplan_replan.rst>`_
     - 08de4f4
     - placement
     - -0.03 (ideal clocks)
     - -
     - -
     - -
     - -
     - interpolator 22.6% outside its regions; stopped
   * - `re-planned floorplan <floorplan_replan.rst>`_, tree of 092b1d4
     - 08de4f4
     - global route
     - -0.248
     - -3.3
     - -0.082
     - 0
     - -
     - 43,527 cells
   * - `clock balance, first sizing <clock_balance.rst>`_
     - draft before e95dfc5
     - global route
     - -0.616
     - -27.6
     - -0.117
     - 0
     - -
     - register arrivals 2.14 to 3.32 ns
   * - `clock balance <clock_balance.rst>`_
     - e95dfc5
     - clock tree
     - +0.134
     - 0
     - +0.029
     - -
     - -
     - spread 0.225 ns (core), 0.319 ns (ctrl)
   * - `first closing run <closing_run.rst>`_, make signoff from a clean checkout
     - e95dfc5
     - GDS, views, sign-off
     - -0.215
     - -0.25
     - +0.033
     - 0
     - 0 router, DRC and LVS pass
     - 45,514 cells, 0.784 mm2 of cells, 58.78%; 26 checks pass; 55.11 mW
   * - `second closing run <closing_run.rst>`_
     - 2c874ae
     - route repair (eco_repair stopped on RSZ-0074)
     - -0.471 (before repair)
     - -1.7
     - -
     - 0
     - -
     - withdrawn stage
   * - `sign-off timing of the second run <closing_run.rst>`_
     - 2c874ae
     - antenna stage, sign-off timing only
     - -0.313
     - -0.31
     - +0.044
     - 0
     - -
     - electrical and clocks met; one setup endpoint (a nor3_2 into 0.205 pF)
   * - `third closing run <closing_run.rst>`_, make signoff from a clean checkout
     - 63ba54e
     - GDS, views, sign-off
     - +0.079
     - 0
     - +0.032
     - 0
     - 0 router, DRC and LVS pass
     - 45,012 cells, 0.777 mm2 of cells, 58.54%; 2 slew pins over at slow; 54.21 mW
   * - `route repair trial <closing_run.rst>`_, strong drivers for high slew
     - cf91c38
     - finish, sign-off timing only
     - -0.067
     - -0.07
     - +0.042
     - 0
     - -
     - electrical and clocks met; one setup endpoint (dens_tvalid)
   * - `route repair trial <closing_run.rst>`_, 0.2 ns setup margin
     - 62f0ac7
     - finish, sign-off timing, recorded figures
     - +0.322
     - 0
     - +0.044
     - 0
     - -
     - slack, electrical, clocks pass; figures written to runs/signoff.csv
   * - `third clock balance attempt <clock_skew_third.rst>`_ (patch, not in the flow)
     - 62f0ac7 + patch
     - global route
     - -0.256
     - -2.4
     - -0.109 (before hold repair)
     - -
     - -
     - spread 0.250 / 0.261 ns, crossing -0.175 to +0.150 ns at slow (global-route parasitics)
   * - `fourth closing run <closing_run.rst>`_, make signoff from a clean checkout
     - 3c4b1a4
     - GDS, views, sign-off
     - +0.322
     - 0
     - +0.044
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS; 45,038 cells, 0.778 mm2 of cells, 58.56%; 54.21 mW; own clock-skew fails
   * - `ECO layout on the first run's layout <eco_layout.rst>`_
     - 161cacf + patch
     - ECO routed, sign-off without verdict (ended in DRC)
     - -1.189
     - -41.1
     - +0.030 (flow)
     - -
     - 0 router
     - 274 cells changed (272 added, 2 removed); frozen passes
   * - `ECO layout on the fourth run's layout <eco_layout.rst>`_
     - 903d98e
     - ECO routed, sign-off timing and frozen
     - -0.790
     - -22.7
     - +0.031 (flow)
     - -
     - -
     - 276 cells changed (274 added, 2 removed); frozen, electrical, clocks pass
   * - `fifth closing run <closing_run.rst>`_, make signoff from a clean checkout (base)
     - a08bec6
     - GDS, views, sign-off, release
     - +0.322
     - 0
     - +0.044
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS, also with --release; figures equal the fourth run's; own clock-skew fails
   * - `ECO, first layout of the limit mark <eco_layout.rst>`_
     - 35a1255
     - ECO routed (script's own timing)
     - -0.711
     - -1.8
     - +0.030 (flow)
     - -
     - -
     - 327 cells added, over the limit
   * - `ECO, second layout <eco_layout.rst>`_
     - e9c10ac
     - ECO routed (script's own timing)
     - -0.821
     - -1.5
     - +0.031 (flow)
     - -
     - -
     - 270 cells changed; flag flop 800 um from its adder
   * - `ECO, third layout <eco_layout.rst>`_
     - f8b19e0
     - ECO routed, sign-off timing and frozen
     - +0.135 (flow)
     - 0
     - +0.025 (flow)
     - -
     - -
     - 284 cells changed; one slew miss (2.62 ns at command_toggle)
   * - `ECO, fourth layout <eco_layout.rst>`_
     - 1779df1
     - ECO routed, sign-off timing and frozen, recorded figures
     - +0.140
     - 0
     - +0.008
     - -
     - -
     - 286 cells changed; frozen, electrical, slack, clocks pass
   * - `ECO, final layout in the fifth closing run <eco_layout.rst>`_
     - 50de884 (layout), 3afe639 (sign-off)
     - ECO routed, sign-off, views, release
     - +0.134
     - 0
     - +0.044
     - -
     - DRC and LVS pass
     - 290 cells changed (288 added, 2 removed, 0 moved); SIGNOFF PASS fcc_eco, also with --release; own clock-skew fails
   * - `clock tree trials <clock_tree_rebuild.rst>`_, structure and balance attempts on the release-1.0 placement
     - 2446355
     - tree and global route
     - -
     - -
     - -
     - -
     - -
     - 1,236 tree cells; spread at global route 0.182 / 0.276 ns (trial), not within the bounds
   * - `closing run of release 1.1 <closing_run_1_1.rst>`_, first pass
     - 2446355
     - sign-off (stopped)
     - -
     - -
     - -0.012
     - 0
     - -
     - one SRAM data pin over slew, 6 clock pins at 160.7 ps; own clock-skew at global route 0.279 / 0.204 ns
   * - `closing run of release 1.1 <closing_run_1_1.rst>`_, second pass
     - 40bacf0
     - finish (stopped)
     - -
     - -
     - -0.036 (flow)
     - 0
     - -
     - one antenna net left; hold miss after leaf sizing
   * - `closing run of release 1.1 <closing_run_1_1.rst>`_, third pass (base)
     - 69732f4 (flow), 5213dc9 (record)
     - GDS, views, sign-off
     - +0.263
     - 0
     - +0.035
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc, 30 checks; 42.76 mW (clock 6.77); own clock-skew fails (0.459 / 0.483 ns, +0.215 / -0.347 ns)
   * - `ECO on the release-1.1 base <closing_run_1_1.rst>`_
     - 5213dc9
     - ECO routed, sign-off
     - -0.282
     - -0.282
     - +0.008
     - -
     - DRC and LVS pass
     - SIGNOFF FAIL fcc_eco, 30 passed, slack fails; 273 cells added (frozen), 283 added and 2 removed (eco-count)
   * - `ECO with the hold-cell swap <eco_delay_cells.rst>`_, on the release-1.1 base
     - 349b933
     - ECO routed, sign-off
     - +0.142
     - 0
     - +0.008
     - -
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc_eco, 31 checks; 273 added, 2 resized (frozen), 283 added, 2 removed, 2 moved (eco-count); 42.85 mW; own clock-skew fails (0.459 / 0.476 ns)
   * - `clean closing run of 349b933 <closing_run_1_1_clean.rst>`_ (base)
     - 349b933
     - GDS, views, sign-off
     - +0.201
     - 0
     - +0.034
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF FAIL fcc, 29 passed, clocks fails (port skew 0.572 ns > 0.522); tree differs from the first closing run's; own clock-skew fails (0.370 / 0.670 ns)
   * - `clean closing run of 349b933 <closing_run_1_1_clean.rst>`_ (ECO)
     - 349b933
     - ECO routed, sign-off
     - +0.099
     - 0
     - -0.010
     - -
     - DRC and LVS pass
     - SIGNOFF FAIL fcc_eco, 29 passed, slack (hold on the ECO's path into bank 2) and clocks fail; make signoff exits 2 after 4 h 17 min
   * - `tree of cfc9d21 through the flow <clock_tree_rebuild.rst>`_ (base, not a clean checkout)
     - cfc9d21
     - GDS, views, sign-off
     - +0.243
     - 0
     - +0.048
     - 0
     - DRC and LVS pass
     - SIGNOFF PASS fcc, 30 checks; 43.22 mW; control port registers within 0.221 ns; own clock-skew fails (0.457 / 0.395 ns, +0.301 / -0.364 ns); its ECO reads hold -0.027 ns (flow's own report)
   * - `tree stage of cfc9d21 run twice <eco_routed_hold.rst>`_, same placement, eight threads
     - cfc9d21
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - the two tree databases are equal (42,615 instances: masters, places, orientations, nets); the stage repeats itself
   * - `ECO with a routed hold step, trial 1 <eco_routed_hold.rst>`_, on the cfc9d21 base
     - 543f84a (before)
     - ECO routed
     - +0.082
     - 0
     - -0.027
     - -
     - -
     - stopped at the routed hold repair (EST-0104, estimate not made again); fixed in 543f84a
   * - `ECO with a routed hold step, trial 2 <eco_routed_hold.rst>`_, on the cfc9d21 base
     - 543f84a
     - ECO routed, sign-off
     - +0.082
     - 0
     - +0.048
     - -
     - 0 router, DRC and LVS pass
     - two delay cells added on the routed layout (hold -0.027 to +0.048 ns at fast); SIGNOFF PASS fcc_eco, 31 checks; 43.32 mW; stream made by hand after the script stopped at its path report (fixed in 68a0c84)
   * - `closing run of release 1.1 <closing_run_1_1_release.rst>`_, make signoff from a clean checkout (base)
     - 68a0c84
     - GDS, views, sign-off
     - +0.243
     - 0
     - +0.048
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc, 30 checks, also with --release; 43.22 mW (clock 7.35); tree equal to cfc9d21's; own clock-skew fails (0.457 / 0.395 ns, +0.301 / -0.364 ns), every other own check passes
   * - `closing run of release 1.1 <closing_run_1_1_release.rst>`_ (ECO)
     - 68a0c84
     - ECO routed, sign-off
     - +0.082
     - 0
     - +0.048
     - -
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc_eco, 31 checks, also with --release; 273 added, 2 resized (frozen), 290 changed (eco-count); 43.32 mW; own clock-skew fails (0.458 / 0.403 ns); make signoff exits 2 after 3 h 49 min, failing only on clock-skew
   * - `RTL repairs after the freeze of release 1.1 <rtl_repairs_1_2.rst>`_: four directed tests on the RTL of 4bb0ebf and of 4ec93a1
     - 4ec93a1
     - bench
     - -
     - -
     - -
     - -
     - -
     - each new test fails on the old RTL and passes on the repaired one; make test and make eco-test pass (coverage 100%, mutants 29 of 30, control 20 of 20); 37,677 cells at synthesis
   * - `first closing run of release 1.2 <closing_run_1_2.rst>`_, make signoff of a clean clone (base)
     - 4ec93a1
     - GDS, views, sign-off (stopped in DRC)
     - -0.919
     - -5.325
     - +0.039
     - 0
     - 0 router
     - sign-off fails slack (final repair's sg13g2_buf_1 fanout buffers on the core reset tree) and port skew (ctrl_clk 0.537 ns against 0.522 ns, origin_x gate branch); stopped
   * - `final repair with placement estimates <closing_run_1_2.rst>`_, final repair and finish again in the first run's folder
     - 374fbeb
     - GDS
     - -0.922
     - -5.535
     - +0.039
     - 0
     - 0 router
     - the same sg13g2_buf_1 cells; fix withdrawn
   * - `final repair with sg13g2_buf_8 for its new buffers <closing_run_1_2.rst>`_, final repair and finish again in the first run's folder
     - 3960d18
     - GDS, views, sign-off (base only)
     - +0.294
     - 0
     - +0.047
     - 0
     - 0 router, DRC and LVS pass
     - every sign-off check passes except record (runs/signoff.csv held release 1.1's power and wire length); port registers within 0.304 ns; the layout equals the closing run's (final.v and final.def byte-equal)
   * - `closing run of release 1.2 <closing_run_1_2.rst>`_, make signoff of a clean clone (base)
     - 3960d18
     - GDS, views, sign-off
     - +0.294
     - 0
     - +0.047
     - 0
     - 0 router, DRC and LVS pass
     - every sign-off check passes but record (runs/signoff.csv held release 1.1's figures); 44.06 mW; own clock-skew fails (0.401 / 0.445 ns, +0.397 / -0.314 ns); 1 h 49 min, exit 2
   * - `closing run of release 1.2 <closing_run_1_2.rst>`_ (ECO)
     - 3960d18
     - ECO routed, sign-off
     - +0.212
     - 0
     - +0.047
     - -
     - 0 router, DRC and LVS pass
     - fails record and frozen (exceptions named by release 1.1's synthesis names, renamed in 29ce524); 269 added (frozen goal), 281 changed (eco-count); 44.16 mW
   * - `final make signoff of release 1.2 <closing_run_1_2.rst>`_, in the closing run's folder
     - 6118909
     - sign-off, own checks (flow and ECO layout reused)
     - +0.294 / +0.212
     - 0
     - +0.047
     - 0
     - DRC and LVS pass
     - SIGNOFF PASS fcc (30 checks) and SIGNOFF PASS fcc_eco (31 checks); fails only the listed clock-skew steps; 31 min, exit 2
   * - `release 1.2's flow, antennas on the GDS <sram_antenna_diodes.rst>`_, from the run below's route repair database
     - 6eedce0
     - GDS, antenna-gds
     - -
     - -
     - -
     - 0
     - -
     - antenna-gds fails on 3 gates' nets (worst 230.4 against 200 on Metal4, an SRAM address input); check_antennas finds none
   * - `first run with diodes at the SRAMs <sram_antenna_diodes.rst>`_, from an empty folder, then make signoff
     - 5bb6b15, e7403b8
     - GDS, views, sign-off, ECO
     - +0.312 / +0.207
     - 0
     - +0.047
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc (30) and fcc_eco (31); antenna-gds fails on one SRAM data net (201.1 against 200, a Metal5 jog between pin and diode); 2,427 diodes at the SRAMs
   * - `closing run of release 1.3 <sram_antenna_diodes.rst>`_, make signoff in the first run's folder
     - e44d09f
     - GDS, views, sign-off, ECO
     - +0.312 / +0.205
     - 0
     - +0.047
     - 0
     - 0 router, DRC and LVS pass
     - SIGNOFF PASS fcc (30 checks) and SIGNOFF PASS fcc_eco (31 checks); antenna-gds passes on both after one stream round on the base; fails only the listed clock-skew steps; 44.09 / 44.19 mW; 1 h 32 min, exit 2
