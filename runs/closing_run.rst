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
