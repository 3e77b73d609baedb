Closing run of release 1.1 (68a0c84)
====================================

``make signoff`` on a fresh clone of 68a0c84 (tree stage of cfc9d21, ECO
script with the routed hold step), with ``build`` a link to a new, empty
folder under /var/cache, and eight flow threads, started at 22:14 and not
stopped or fast-forwarded. A first clone of 543f84a was started at 21:36 and
stopped by hand at the tree stage, once trial 2 of runs/eco_routed_hold.rst
had shown that its ECO script would stop at the path report; it gave no
figures.

Flow
----

Stage times (seconds): synth 89, global_place 191, place 81, cts 2,187,
global_route 165, detail_route 1,417, route_repair 1,235, antenna 435,
final_repair 978, finish 109; the flow, GDS and views were done at about
00:12, and the base's sign-off and the ECO revision then ran side by side.

The tree stage gave the tree of the two earlier runs of cfc9d21's tree stage
(runs/eco_routed_hold.rst): the dump of its database (every instance's
master, place, orientation and nets) equals theirs, byte for byte, and the global route's log equals that of /work/main's
build of cfc9d21 apart from the run time. The flow's own final timing equals
that build's as well::

    final: setup slow worst   0.243 ns, total negative     0.000 ns
    final: hold  fast worst   0.019 ns, total negative     0.000 ns

The project's clock-skew check on the global-route parasitics
(``make clock-skew-global-route``, run beside the flow on its
global_route.odb) read the figures of the cfc9d21 trial: spread 0.278 ns
(core_clk) and 0.250 ns (ctrl_clk) at slow, crossing +0.246 / -0.159 ns at
slow; outside the bounds, so the rule of routing only within them by 0.05 ns
was not met, and the run went on as the one closing run of this release.

Base sign-off
-------------

The sign-off step of make signoff (``signoff run signoff/fcc.toml -j 4``)::

    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=37669 ... cell_area_um2=7.2009e+05 wire_length_um=3.0496e+06 power_mw=43.216 period_ns=8.7 setup_slack_ns=0.24291 hold_slack_ns=0.047806 ...

``signoff run signoff/fcc.toml --release -j 4`` on the same build, run
beside make signoff once its flow step was done, gave the same line and
figures. Setup +0.243 ns at slow (typical +1.974, fast +2.725), hold
+0.048 ns at fast, 43.22 mW on the workload (clock group 7.35 mW), 43,676
placed cells, 0.7201 mm2 of cells, 56.40%, IR 0.107% (VSS) and 0.076%
(VDD), clock-pin slew 121.7 ps at typical, 0 router and 0 DRC violations,
port registers within 0.228 ns (core_clk) and 0.242 ns (ctrl_clk) of the
mean at slow. These are the figures of /work/main's build of cfc9d21.

Own checks of the base: scan-shift, xcheck, check-async-pins,
check-floorplan, utilization, check-supply-sources and check-pin-order pass;
clock-skew fails, as listed::

    clock_skew slow: core_clk insertion delay at 4714 registers: min 1.592 ns, mean 1.817 ns, max 2.049 ns, spread 0.457 ns
    clock_skew slow: ctrl_clk insertion delay at 644 registers: min 1.672 ns, mean 1.846 ns, max 2.068 ns, spread 0.395 ns
    clock_skew slow: ctrl_clk->core_clk skew max +0.301 ns, from u_register_file/height_register[0]$_DFF_P_ to u_register_file/start_flag$_SDFF_PN0_
    clock_skew slow: ctrl_clk->core_clk skew min -0.364 ns, from u_register_file/column_basis[3].column_tap[1].value[10]$_DFF_P_ to u_register_file/column_shadow[202]$_DFF_P_
    clock_skew typ: core_clk ... mean 1.202 ns ... spread 0.310 ns; ctrl_clk ... mean 1.186 ns ... spread 0.248 ns; crossing +0.250 / -0.208 ns
    clock_skew fast: core_clk ... mean 0.840 ns ... spread 0.235 ns; ctrl_clk ... mean 0.797 ns ... spread 0.185 ns; crossing +0.233 / -0.191 ns

``make clock-power`` on the base (typical, default activity): clock group
8.83 mW; 1,236 tree cells 4.058 mW internal and 4.402 mW switching; 99 gates
0.343 and 0.028 mW; 937 hold cells, 395.1 ns of delay in total at typical.

ECO revision
------------

The ECO layout (2,258 s)::

    eco: 239 new cells, 14 of them registers, 0 inserted after base nets, 52 routed nets reused, 11 inverted, 2 cells removed
    eco: repair_design added 13 cells
    eco: hold repair added 6 cells, strong drivers 11
    eco: base delay cell u_column_accumulator/hold17887 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.181 -> 0.242 ns, hold 0.491 -> 0.328 ns
    eco: base delay cell u_column_accumulator/hold17977 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.564 -> -0.138 ns, hold 0.292 -> 0.128 ns
    eco_routed: hold  fast worst  -0.027 ns, total negative    -0.027 ns
    eco: routed hold repair added 2 cells
    eco: routed hold cell hold18559                                sg13g2_dlygate4sd3_1    916.80    302.40
    eco: routed hold cell u_column_accumulator/hold18560           sg13g2_dlygate4sd3_1    758.88    321.30
    eco: routed hold repair: 2 instances and 4 nets changed, 0 wires taken out
    eco: setup slow worst   0.082 ns, total negative     0.000 ns
    eco: hold  fast worst   0.018 ns, total negative     0.000 ns

This is the layout of trial 2 (runs/eco_routed_hold.rst). The four nets
that the routed hold repair changed had no wires left when the step looked
(the cause was not found); the router routed them, and sign-off's DRC and
LVS pass on the result. The fourteen new flops sit 8.0 to 140.2 um from
their leaf buffers and 10.9 to 115.5 um from their chain neighbours
(the three ``coarse_mark`` flops of banks 1 to 3 hang 122 to 140 um from
leaf 890, the nearest leaf of their clock with a free place).

Its sign-off step (``signoff run signoff/fcc_eco.toml -j 4 -D base=build/fcc
-D layout=build/eco/fcc``)::

    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... synth_cells=38131 ... cell_area_um2=7.2358e+05 wire_length_um=3.0712e+06 power_mw=43.318 period_ns=8.7 setup_slack_ns=0.081728 hold_slack_ns=0.048372 ... eco_cells_added_or_moved=273

``signoff run signoff/fcc_eco.toml --release -j 4`` on the same layouts,
run beside make signoff once the ECO layout was done, gave the same line
and figures. These equal trial 2 of runs/eco_routed_hold.rst. The frozen
table: 273 added, 2 removed, 2 resized, 0 moved, 638 nets routed again.

``eco-count``::

    eco_count: added      286 cells,   848 fill cells
    eco_count: removed      2 cells,   925 fill cells
    eco_count: moved        2 cells,   150 fill cells
    ECO_COUNT PASS: 290 cells changed (286 added, 2 removed, 2 moved) against build/fcc/final.odb, limit 300

The 13 added cells that the frozen table leaves out are the ECO's antenna
diodes (``sg13g2_antennanp``); the two moved cells are ``hold17887`` and
``hold17977``, whose master changed (``moved    logic    sg13g2_dlygate4sd1_1
u_column_accumulator/hold17887 (sg13g2_dlygate4sd3_1 505.92 317.52 R0
before)``), which the frozen table calls resized.

scan-shift passes (8 chains, 940 shifts), views and check-pin-order pass;
clock-skew fails, as listed: spread 0.458 ns (core_clk, 4,727 registers)
and 0.403 ns (ctrl_clk, 645) at slow, crossing +0.299 / -0.365 ns at slow,
+0.249 / -0.208 ns typical, +0.234 / -0.191 ns fast.

Summaries
---------

build/signoff/eco/summary.txt::

    step                   result
    eco-layout             PASS
    signoff                PASS
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

build/signoff/summary.txt::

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
    eco-revision           FAIL
    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: *** [Makefile:68: signoff] Error 1

``make signoff %e s``: 13,762 s (3 h 49 min), exit status 2. Both
revisions sign off; the command fails only on the project's clock-skew
check, on the base (``clock-skew``) and on the ECO revision (its
``clock-skew`` step, which is why ``eco-revision`` fails), the miss listed in
signoff/pending. This is the fallback exit that the release asks for.
