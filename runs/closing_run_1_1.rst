Closing run of release 1.1 (rebuilt clock trees)
================================================

``make signoff`` was started on a fresh clone of 2446355 with an empty build
folder (``build`` a link to a new folder under /var/cache) and eight flow
threads. It was stopped twice in its sign-off step, the flow fixed, and the
clone fast-forwarded; each restart of ``make signoff`` in the same clone
redid only the stages whose inputs had changed.

First pass (2446355)
--------------------

Synthesis to placement took 16 minutes and gave the placement of release
1.0; the tree stage 22 minutes, detailed routing 22 minutes. Tree stage and
global route (flow's own reports, late arrival at slow, SRAM pins included)::

    cts: core_clk: 54 gates, 7 head buffers, 61 gate drivers, 128 middle buffers, 773 leaves, 8 top buffers, 1 branch repeaters each (longest branch 955 um), 1 trunk repeaters (trunk 652 um)
    cts: ctrl_clk: 45 gates, 1 head buffers, 46 gate drivers, 47 middle buffers, 141 leaves, 6 top buffers, 1 branch repeaters each (longest branch 604 um), 1 trunk repeaters (trunk 706 um)
    clock tree: global_route, core_clk at slow: 4724 sinks, 1.761 / 1.906 / 2.119 ns, spread 0.358 ns
    clock tree: global_route, ctrl_clk at slow: 644 sinks, 1.742 / 1.859 / 1.962 ns, spread 0.221 ns
    cts: setup slow worst   0.132 ns, total negative     0.000 ns
    cts: hold  fast worst   0.041 ns, total negative     0.000 ns

The project's clock-skew check on the global-route database with
global-route parasitics (``FCC_SKEW_PARASITICS=global_route``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - core_clk spread
     - ctrl_clk spread
     - Crossing skew (bound 0.10 ns)
   * - slow
     - 0.279 ns (bound 0.25)
     - 0.204 ns
     - +0.170 / -0.169 ns
   * - typical
     - 0.182 ns
     - 0.137 ns
     - +0.165 / -0.092 ns
   * - fast
     - 0.129 ns
     - 0.113 ns
     - +0.177 / -0.075 ns

The tree was not inside the bounds by the 0.05 ns margin at global route;
the run went on to detailed routing because the closing run builds the whole
flow in one command and no further attempt could be made in the time left.
Routed and extracted (the check's own extraction), the same check read:

::

    clock_skew slow: core_clk insertion delay at 4714 registers: min 1.612 ns, mean 1.861 ns, max 2.070 ns, spread 0.458 ns
    clock_skew slow: ctrl_clk insertion delay at 644 registers: min 1.704 ns, mean 1.879 ns, max 2.198 ns, spread 0.495 ns
    clock_skew slow: ctrl_clk->core_clk skew max +0.218 ns, from u_register_file/height_register[3]$_DFF_P_ to u_register_file/start_flag$_SDFF_PN0_
    clock_skew slow: ctrl_clk->core_clk skew min -0.359 ns, from u_register_file/origin_y_register[7]$_DFF_P_ to u_register_file/origin_y_shadow[7]$_DFF_P_
    clock_skew typ: ctrl_clk->core_clk skew max +0.202 ns ... min -0.182 ns
    clock_skew fast: ctrl_clk->core_clk skew max +0.210 ns ... core_clk->ctrl_clk min -0.158 ns

against release 1.0's routed 0.711 / 0.334 ns and +0.353 / -0.431 ns at slow.
The control clock's latest registers are the ``origin_y`` registers behind
one middle buffer whose net routes round (0.15 ns late at global route, 0.3
ns once routed).

The sign-off step of this pass failed three checks (it was stopped before
its DRC and LVS):

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_shot_interpolator/field_bank[1].u_sram/u_macro/A_DIN[34] 1.059 ns (at most 0.5952)
    fail hold/func/fast_1p32V_m40C: -0.011815 ns (at least 0), u_field_combiner/output_data[0]$_DFF_P_/Q to u_shot_interpolator/field_bank[0].u_sram/u_macro/A_DIN[0]; 3 of 11333 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.01007 ns (at least 0), same path
    fail slew/func/typ_1p20V_25C: 160.72 ps (at most 150), u_register_file/column_basis[3].column_tap[3].value[1]$_DFF_P_/CLK; 6 of 5358 pins over

The flow's own final report had both misses after the antenna stage (hold
fast -0.013 ns; the SRAM pin at 1.06 ns of slew), which the route repair
before it had not left. The six clock pins sit behind a ``buf_2`` leaf that
the tree stage chose for balance; they read 0.264 ns at slow, and 11 leaves
read over 0.20 ns.

Second pass (40bacf0)
---------------------

A final repair stage after the antenna stage (extraction, the route
repair's repairs, incremental routing), clock leaves over 0.20 ns of
clock-pin slew at slow made one size larger in both repair stages, and the
route repair and antenna stages held to Metal4 and Metal5 for clock nets. The
route repair sized 10 leaves and the final repair 2 more, after its hold
repair; the final report then read hold -0.036 ns at fast on a scan path
between two control registers (the larger leaf launches earlier), and
check_antennas left one net after the single diode round. The run was
stopped before its sign-off step.

Third pass (69732f4)
--------------------

The final repair stage as a script of its own: leaves sized first, then the
repairs, and diode rounds until no antenna is left (at most three).

The final repair sized 2 leaves, added 2 strong drivers and repaired hold
(55 hold buffers inserted by the resizer's count); one diode round left no
antenna. The flow's own final report still read hold -0.036 ns at fast on an
input port path (``defl_in_data[38]``), which the sign-off command, with its
own port budgets, did not: it read hold +0.035 ns at fast.

Before the sign-off step, the changed figures were recorded from this layout
(``signoff run signoff/fcc.toml --record --only
placement,exceptions,slack,power,routing,size,sdc``; committed as 5213dc9,
and the clone fast-forwarded to it while its sign-off step ran, before the
step's record check). The sign-off step then gave, with figures before
(release 1.0's fifth closing run) and after:

::

    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.0 (a08bec6)
     - Release 1.1 (69732f4)
   * - Setup, slow, func
     - +0.322 ns
     - +0.263 ns
   * - Hold, fast
     - +0.044 ns
     - +0.035 ns
   * - Power on the workload (clock group)
     - 54.21 mW (18.25 mW)
     - 42.76 mW (6.77 mW)
   * - Placed cells, cell area, utilisation
     - 45,038, 777,704 um2, 58.56%
     - 43,873, 722,683 um2, 56.50%
   * - Wire length
     - 3,124,450 um
     - 3,057,115 um
   * - Clock-pin slew at typical
     - 128.5 ps
     - 120.5 ps
   * - Port registers from the mean, slow (core / ctrl)
     - within 0.281 ns
     - 0.273 / 0.360 ns
   * - IR drop (VSS / VDD)
     - 0.13%
     - 0.09% / 0.09%
   * - Mutants (all / control)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The base summary (build/signoff/summary.txt) before the ECO step:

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

The clock-skew step read at slow, on the check's own extraction: core_clk
1.616 / 1.871 / 2.075 ns (spread 0.459 ns), ctrl_clk 1.711 / 1.883 / 2.194
ns (spread 0.483 ns), crossing +0.215 ns (``height_register[3]`` to
``start_flag``) and -0.347 ns (``origin_y_register[7]`` to its shadow); at
typical +0.199 / -0.174 ns, at fast +0.236 / -0.153 ns, with the combiner SRAM
``u_bank0`` the latest crossing capture at fast.

``signoff run signoff/fcc.toml --release`` in the clone (at 5213dc9) on the
same layout:

::

    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power split at typical with default activity (``make clock-power``):

::

    release 1.0   Clock group 21.889 mW (internal 14.397, switching 7.489)
                  tree cells 2408: internal 14.049 mW, switching 7.398 mW; gates 99: 0.348 + 0.092 mW
                  1140 hold cells, total delay 475.4 ns at typical
    release 1.1   Clock group 8.942 mW (internal 4.487, switching 4.454)
                  tree cells 1236: internal 4.144 mW, switching 4.427 mW; gates 99: 0.343 + 0.027 mW
                  1122 hold cells, total delay 477.4 ns at typical

ECO step
--------

The ECO step of this ``make signoff`` made the same ECO layout; its sign-off
step read ``FAIL slack 29 of 30 items passed`` as the separate run did, and
the step was still running its later checks when this record was last
written, so its summary is not given here. A separate ``make eco-signoff`` on the same base layout
(``ECO_BASE`` at the closing run's build, eight threads, flow of 5213dc9, the
same ECO script) was started as soon as the base layout existed, so that its
figures would come in earlier; the closing run's ECO step repeats it at the
same thread count. Its layout placed every new flop on a leaf of its own
gated clock (the leaves of release 1.1 take at most seven sinks):

::

    eco: 239 new cells, 14 of them registers, 0 inserted after base nets, 52 routed nets reused, 11 inverted, 2 cells removed
    eco: placed u_column_accumulator/bank\[1\].coarse_mark$_DFFE_PP_: leaf buffer clkbuf_tree_core_clk_leaf_890 129.3 um away, chain neighbours ... 10.9 um ...
    eco: placed u_column_accumulator/emitted$_DFF_P_: leaf buffer clkbuf_tree_core_clk_leaf_888 109.4 um away, chain neighbours ... 95.9 um and ... 104.0 um away
    eco: setup slow worst  -0.282 ns, total negative    -0.282 ns
    eco: hold  fast worst  -0.037 ns, total negative    -0.046 ns

The distance from each of the fourteen flops to its leaf buffer is 8.0 to
140.2 um; three coarse marks share one leaf (``leaf_890``) 122 to 140 um
away, because the ECO takes the leaf of the nearest register of the same
clock, and the flop stays by its logic. The figures above are the ECO
script's own two-corner timing; the sign-off figures follow.

The ECO's figures were then recorded from its layout (``signoff run
signoff/fcc_eco.toml --record --only
placement,exceptions,slack,power,routing,size,sdc,frozen,goals``), which
passed frozen (273 cells added, 14 clock-tree changes and 2 placement changes
as excepted) and failed slack:

::

    fail setup/func/slow_1p08V_125C: -0.28155 ns (at least 0), u_column_accumulator/use_inner$_DFF_P_/Q to u_column_accumulator/bank[0].coarse_mark$_DFFE_PP_/D; 1 of 11365 endpoints miss, by 0.2816 ns in all

The path runs from ``use_inner`` through the base's 24-bit coarse-sum adder
into the ECO's mark logic. Launch and capture hang on the same leaf
(``leaf_890``, 1.965 and 1.970 ns), so skew is not the cause. The base path
carries a hold delay cell at the adder's input (``hold18011``,
``dlygate4sd3_1``, 0.714 ns at slow) that the base's route repair added for
the new tree, and the ECO's cells after the adder take about 0.9 ns. In
release 1.0 the same ECO met setup by +0.134 ns. The ECO script sizes only
new cells and holds every base cell, so it cannot take the hold cell out; the
row stands in signoff/pending. The goals check failed in that partial run only
because the bench was left out of it (its bench figures were not measured);
eco_cells_added_or_moved read 273 against 300.

The full sign-off of that ECO layout (the separate ``make eco-signoff``)
then read:

::

    SIGNOFF FAIL fcc_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The project's ``eco-count`` on the same ECO layout:

::

    ECO_COUNT PASS: 285 cells changed (283 added, 2 removed, 0 moved) against /var/cache/fcc-rel2/fcc/final.odb, limit 300

Its list of added cells (build/eco/fcc/checks/eco_count.rpt) holds ten
``sg13g2_antennanp`` diodes from the ECO's antenna rounds; the sign-off
command's frozen table counts 273, which is 283 less those ten. The
release-1.0 ECO layout's list, read again from its build folder, holds
twelve diodes, which are the difference between its 288 and 276. Each count
is a count of cells added against the base layout, fill left out; the
project's also counts physical cells such as diodes, and both stay under the
limit of 300.
