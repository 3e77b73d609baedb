Closing runs on the re-planned floorplan
========================================

First run: make signoff from a clean checkout
---------------------------------------------

``make signoff`` ran once, end to end, on a fresh clone of commit e95dfc5
with an empty build folder and eight flow threads. It built the flow from
synthesis to the hand-off views (about 80 minutes), ran the sign-off command
(57 minutes) and every own check. Its summary:

::

    step                   result
    flow                   PASS
    signoff                FAIL
    scan-shift             PASS
    clock-skew             FAIL
    xcheck                 PASS
    check-async-pins       PASS
    check-floorplan        PASS
    utilization            PASS
    check-supply-sources   PASS
    check-pin-order        PASS
    SIGNOFF FAIL fcc (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` failed because runs/signoff.csv still held the figures of the
frozen RTL's layout; the figures moved by more than 2%, as the layout did.
The open items:

::

    fail setup/func/slow_1p08V_125C: -0.2148 ns (at least 0), dens_tvalid to u_density_ingest/expected_row[7]$_SDFFE_PP0P_/D; 2 of 11333 endpoints miss, by 0.2465 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_shot_interpolator/field_bank[1].u_sram/u_macro/A_DIN[38] 1.706 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_field_combiner/_7893_/X 300.9 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/ctrl_clk: 0.73603 ns (at most 0.522), u_register_file/window_data_low[2]$_DFF_P_/CLK at 3.247, mean 2.511; 32 of 613 port registers over

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Frozen RTL's layout (092b1d4)
     - First closing run (e95dfc5)
   * - Setup, slow, func
     - -1.350 ns, 31 endpoints
     - -0.215 ns, 2 endpoints
   * - Hold, worst corner and mode
     - met
     - +0.033 ns (fast)
   * - Slew and capacitance misses
     - 72 and 1 at slow, 3 SRAM pins at typical
     - 1 SRAM data pin (every corner), 1 pin at 300.9 of 300 fF
   * - Clock-pin slew at typical
     - 198 ps on 15 pins (limit 150)
     - 134.9 ps, met
   * - Port registers' clock spread
     - met
     - 0.736 ns on 32 AXI registers (limit 0.522)
   * - DRC, LVS, antenna, IR
     - pass
     - pass; IR 0.12%
   * - Power on the workload
     - 52.16 mW
     - 55.11 mW (clock 19.17 mW)
   * - Cells placed, cell area, utilisation
     - 43,917, 758,860 um2, 57.85%
     - 45,514, 783,736 um2, 58.78%

clock-skew on the final database (extracted parasitics) read, at slow:

::

    clock_skew slow: core_clk insertion delay at 4714 registers: min 2.075 ns, mean 2.314 ns, max 2.865 ns, spread 0.790 ns
    clock_skew slow: ctrl_clk insertion delay at 644 registers: min 2.249 ns, mean 2.436 ns, max 3.083 ns, spread 0.834 ns
    clock_skew slow: ctrl_clk->core_clk skew min -0.696 ns, from u_register_file/window_data_low[2]$_DFF_P_ to u_field_combiner/u_bank0/u_macro

Diagnosis. The worst setup path is a density input through a hold delay cell
and a nand2_1 into 81 fF (0.755 ns of slew), and the route repair's setup
repair stopped before it. The SRAM data pin's net is a buf_1 into 0.2 pF
round a field bank, with two antenna diodes that the antenna stage added
after the route repair. The late control registers sit behind
``u_window_low_gate``, whose output drove 0.19 pF with a 1.19 ns slew once
routed: the tree stage had hung four far register groups on the gate's own
output. Fifteen gates showed the same, with output slews of 0.30 to 1.32 ns.

Fixes in 2c874ae: the far groups hang from the net of the first buffer below
their gate, and a new eco_repair stage after the antenna stage repairs setup
(0.10 ns margin), slew, capacitance and fanout on the routed database with
extracted parasitics.

A trial of that stage on this run's database, which also put a buf_16 after
each of the fifteen gates, read in the flow:

::

    final: setup slow worst   0.033 ns, total negative     0.000 ns
    final: hold  fast worst  -0.137 ns, total negative    -3.750 ns

The gate buffers moved those branches' arrivals by up to 0.9 ns after the
hold repair had been judged on the old ones, so that step was left out and
the cause is fixed in the tree stage instead.

Second run: far groups below the first buffer, and a routed repair stage
------------------------------------------------------------------------

The flow of 2c874ae ran from the clock tree on, on the first run's placement
(same netlist and placement scripts). The tree stage's balance ended with
register arrivals of 2.150 to 2.513 ns at slow (placement parasitics), and
global route read -0.228 / -2.7 ns after repair, route repair -0.471 ns
before its own repair. The new eco_repair stage then stopped twice in setup
repair:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_shot_interpolator/_26258_/Y' and net 'u_shot_interpolator/_05280_' at grid (1378800, 579600): found route to 2 pins, expected 3

once with buffering, and once more in the next repair step after the
fallback to sizing alone. The guides made again after the antenna stage did
not cure it, so the stage was taken out of the flow again, and no final
database or sign-off of this run exists. The tree stage's change (far
groups below the first buffer of their branch) stays in the flow, but its
routed clock figures were not reached. The procedures that route repair
shares (flow/routed.tcl) ran cleanly in this run.

What remains for the next run: a repair on the routed database that does
not depend on the antenna stage's guides (for example, the strong drivers
and hold repair ahead of the antenna stage), then make signoff from a clean
checkout.

Sign-off timing of the second run's routed database
----------------------------------------------------

The antenna stage's database of the second run (the last one saved) was
timed by the sign-off command alone (``signoff run signoff/fcc.toml --only
timing`` with the layout variable pointing at a copy of it as final.odb):

::

    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.31308 ns (at least 0), shot_out_ready to u_shot_interpolator/ready_register$_SDFF_PN0_/D; 1 of 11333 endpoints miss, by 0.3131 ns in all
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row fcc:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row fcc:clocks: remove the row

So the tree stage's change cured the port registers' clock arrival, and
the strong drivers of the route repair cured the SRAM data pin: electrical
and clocks fail only on their pending rows. Hold read +0.044 ns. The one
setup miss ends in a nor3_2 that drives 0.205 pF (2.0 ns of slew) from
(1325, 495) to its register at (1325, 329) round a macro. The route repair
had repaired that endpoint to +0.028 ns on its estimate of the net, and the
router took the same detour again. In the detail route database, 18 nets on
paths under 0.3 ns had more than 0.1 pF of routed wire and a driver of size
1 or 2.

Fix in 63ba54e: those nets get a buf_8 beside their driver before the route
repair's own repair, from the extracted wires; setup is repaired with a
0.1 ns margin, and once more after hold repair.

Third run: make signoff of 63ba54e from a clean checkout
--------------------------------------------------------

``make signoff`` ran on a fresh clone of 63ba54e with an empty build folder
and eight flow threads (flow 70 minutes, sign-off 47 minutes, own checks).
Its routed layout is identical to a trial of the same route repair on the
second run's detail-route database (the two final.def files have the same
checksum), as the stages are keyed by content and run at a fixed thread
count. The flow's last report read setup +0.190 ns at slow and hold +0.030
ns at fast. Summary:

::

    step                   result
    flow                   PASS
    signoff                FAIL
    scan-shift             PASS
    clock-skew             FAIL
    xcheck                 PASS
    check-async-pins       PASS
    check-floorplan        PASS
    utilization            PASS
    check-supply-sources   PASS
    check-pin-order        PASS
    SIGNOFF FAIL fcc (not signed off): 26 passed; failed: slack, clocks; open: electrical, record; not applicable: frozen, rebuilt, levels, faults

``slack`` and ``clocks`` failed only because their pending rows were no
longer needed: setup, hold, clock-pin slew and the port registers' clock
arrival are met. What remained:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_shot_interpolator/_26292_/B 2.584 ns (at most 2.507), u_shot_interpolator/_26288_/Y 2.58 ns (at most 2.507)
    fail setup_slack_ns: 0.079374, recorded as -1.3495 (within 0.174)
    fail power_mw: 54.209, recorded as 52.159 (within 1.04)

and the other record figures (cell area, wire length, two figures not yet
in runs/signoff.csv). Sign-off figures of this run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Third run (63ba54e)
   * - Setup, func: slow, typical, fast
     - +0.079, +1.887, +2.630 ns
   * - Hold, worst (fast, shift)
     - +0.032 ns
   * - Clock latency, clock skew (sign-off's figures)
     - 2.138 ns, 0.776 ns
   * - Port registers' clock arrival
     - within 0.298 ns of the mean
   * - Clock-pin slew at typical
     - 127.1 ps
   * - Power on the workload
     - 54.21 mW (clock 18.25 mW)
   * - Cells placed, cell area, utilisation
     - 45,012, 777,225 um2, 58.54%
   * - Wire length
     - 3,124,700 um

clock-skew at slow: core_clk registers 1.877 to 2.590 ns (spread 0.712 ns),
ctrl_clk 1.912 to 2.239 ns (spread 0.327 ns), crossing skew +0.370 and
-0.448 ns; at typical the spreads are 0.421 and 0.212 ns.

The two slew pins are a nand3b_1 driving 0.19 pF of wire from (1297, 491)
to a nor3_1 at (1373, 325), round a macro. The flow read 2.46 ns there
before its repair (limit 2.507), and repair_design left it. Fix in cf91c38:
weak drivers whose routed slew exceeds 1.8 ns (27 nets on this layout) get a
buf_8 as well.

Trial of cf91c38's route repair
-------------------------------

The route repair of cf91c38 ran on the same detail-route database, then the
antenna and finish stages. It gave 36 nets a strong driver before the
repair. Flow: setup +0.040 ns at slow, hold +0.030 ns at fast. Sign-off's
timing checks alone (``--only timing``):

::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row fcc:electrical: remove the row
    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.066668 ns (at least 0), dens_tvalid to u_density_ingest/expected_row[7]$_SDFFE_PP0P_/D; 1 of 11333 endpoints miss, by 0.06667 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row fcc:clocks: remove the row

Electrical is met. The setup miss is the density input through a 0.59 ns
hold delay cell and a nand2_1 into 76 fF, which the flow read at +0.040 ns.
On both layouts sign-off read setup 0.11 ns worse than the flow's last
report, so 62f0ac7 raises the route repair's setup margin from 0.1 to 0.2 ns.
The clean run of cf91c38 was stopped in its detail route once this was
known, since its layout would have been the trial's.

Trial of 62f0ac7's route repair, and the recorded figures
---------------------------------------------------------

The route repair of 62f0ac7 (setup margin 0.2 ns) ran on the same
detail-route database, then the antenna and finish stages and the stream.
The flow read setup +0.322 ns at slow and hold +0.031 ns at fast. The
sign-off command's timing checks alone passed:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.7 setup_slack_ns=0.32242 hold_slack_ns=0.044039 timed_endpoints=23166 exceptions=4 excepted_endpoints=0

Its figures were then written to runs/signoff.csv by ``signoff run
signoff/fcc.toml --record --only timing,power,placement,routing,size,bench``
on that layout (power 54.21 mW, cell area 777,704 um2, wire length
3,124,450 um), and the pending rows of slack, electrical, clocks and record
were withdrawn.

Fourth run: make signoff from a clean checkout, SIGNOFF PASS
------------------------------------------------------------

``make signoff`` ran on a fresh clone of 62f0ac7 with an empty build folder
and eight flow threads. While its flow ran, the clone was fast-forwarded to
3c4b1a4, which changes only runs/signoff.csv, signoff/pending and run
records; none of these is an input of a flow stage, and the sign-off step
started after the fast-forward, so the sign-off command read the recorded
figures and the pending list of 3c4b1a4. The flow's layout is identical to
the trial's above (same final.def checksum), so the recorded figures are
this layout's. Flow 70 minutes, sign-off 50 minutes, own checks 5 minutes.

::

    step                   result
    flow                   PASS
    signoff                PASS
    scan-shift             PASS
    clock-skew             FAIL
    xcheck                 PASS
    check-async-pins       PASS
    check-floorplan        PASS
    utilization            PASS
    check-supply-sources   PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` itself exits with an error, because the project's own
clock-skew check fails (listed in signoff/pending):

::

    clock_skew slow: core_clk insertion delay at 4714 registers: min 1.878 ns, mean 2.075 ns, max 2.589 ns, spread 0.711 ns
    clock_skew slow: ctrl_clk insertion delay at 644 registers: min 1.913 ns, mean 2.052 ns, max 2.247 ns, spread 0.334 ns
    clock_skew slow: FAIL: ctrl_clk->core_clk skew +0.353 ns from u_register_file/height_register[3]$_DFF_P_ to u_register_file/start_flag$_SDFF_PN0_ exceeds 0.10 ns
    clock_skew slow: FAIL: core_clk->ctrl_clk skew -0.431 ns from u_register_file/core_in_reset$_DFF_P_ to u_register_file/read_data[17]$_SDFF_PN0_ exceeds 0.10 ns

At typical the spreads are 0.420 and 0.213 ns, at fast 0.256 and 0.161 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off)
     - Fourth run (3c4b1a4)
   * - Setup, func: slow, typical, fast
     - +0.322, +1.886, +2.629 ns
   * - Hold, worst (fast)
     - +0.044 ns
   * - Slew, capacitance, fanout
     - no miss at any corner, SRAM pins included
   * - Clock-pin slew at typical
     - 128.5 ps
   * - Port registers' clock arrival
     - within 0.281 ns of the mean
   * - Clock latency, clock skew (sign-off's figures)
     - 2.139 ns, 0.775 ns
   * - DRC, LVS, antenna
     - pass (density not checked; SRAMs as the kit's black boxes)
   * - Static IR drop
     - 0.13% (1.53 mV)
   * - Power on the workload
     - 54.21 mW (clock 18.25 mW)
   * - Cells placed, cell area, utilisation
     - 45,038, 777,704 um2, 58.56% (44.89% of the free core)
   * - Wire length
     - 3,124,446 um
   * - Coverage, mutants
     - lines and branches 100%; 29 of 30 and 20 of 20 killed

Fifth run: make signoff of a08bec6 from a clean checkout
---------------------------------------------------------

``make signoff`` ran on a fresh clone of a08bec6 with an empty build folder
and eight flow threads, with signoff 1.6d. Commit a08bec6 adds the ECO revision's
sign-off to ``make signoff`` and changes no stage of the base. The flow took
70 minutes; its last report read setup +0.322 ns at slow and hold +0.031 ns
at fast, as the fourth run's did, and every sign-off figure below equals the
fourth run's. Summary of the base's steps:

::

    step                   result
    flow                   PASS
    signoff                PASS
    scan-shift             PASS
    clock-skew             FAIL
    xcheck                 PASS
    check-async-pins       PASS
    check-floorplan        PASS
    utilization            PASS
    check-supply-sources   PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``clock-skew`` failed with the fourth run's figures (spread 0.711 ns for
``core_clk`` and 0.334 ns for ``ctrl_clk`` at slow, crossing +0.353 and
-0.431 ns); scan-shift passed on 8 chains (930 shifts).

While the flow ran, the clone was fast-forwarded twice (to e9c10ac and then
be1bab1), which changed only the ECO's patch, the ECO script, the ECO's
sign-off configuration and documents; none of them is an input of a base
stage or of the base's sign-off. The run's last step, the ECO revision's
sign-off, ran on the third ECO layout's script and patch and was stopped
during its sign-off (runs/eco_layout.rst). The clone was then
fast-forwarded to 50de884 and ``make eco-signoff`` ran again on the same base
layout (below).

ECO revision of the fifth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff`` in the clone, at 50de884 for its layout (eight threads)
and at 3afe639 for its second sign-off, on the fifth run's base layout
(runs/eco_layout.rst). Summary of the second run:

::

    step                   result
    eco-layout             PASS
    signoff                PASS
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

``clock-skew`` failed on the ECO layout as on the base (core_clk spread
0.716 ns at slow, crossing +0.356 / -0.432 ns); scan-shift passed on the
lengthened chains (8 chains, 936 shifts); eco-count passed (290 cells
changed); the views and the pin order check passed.

Release
~~~~~~~

``signoff run signoff/fcc.toml --release`` on the base layout (started at
50de884) and ``signoff run signoff/fcc_eco.toml --release`` on the ECO
layout (at 3afe639), each in the clone, gave:

::

    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's release run read setup +0.134 ns at slow, hold +0.044 ns at fast,
276 cells added by its frozen table, 54.32 mW, IR 0.13%, and mutants 29 of
30 with every control mutant killed.
