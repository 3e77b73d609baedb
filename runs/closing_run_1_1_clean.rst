Clean closing run of release 1.1 (349b933)
==========================================

``make signoff`` on a fresh clone of 349b933 (the ECO script with the
hold-cell swap, flow of 69732f4 unchanged), with ``build`` a link to a new,
empty folder under /var/cache, and eight flow threads, started at 15:26 and
not stopped or fast-forwarded. This is the run that finding F2 of the
release-1.0 review asks for.

Flow
----

Stage times (seconds): synth 85, global_place 168, place 64, cts 1305,
global_route 185, detail_route 1145, route_repair 1146, antenna 409,
final_repair 983, finish 99; the flow, GDS and views were done at 17:01.

The placement is the first closing run's: its place.def equals that of
/var/cache/fcc-rel2 (the first closing run of release 1.1) with the header
left out, and its synthesis netlist differs only in the source paths of its
attributes. The tree stage did not repeat the first run's tree. Its log
agrees with the first run's up to the balance, whose first line differs::

    clock tree: latency leaf    914 cells, target 0.178 ns, 0.144 to 0.212 ns, 204 off by more than 0.02 ns; buf_8 420, buf_4 344, buf_2 92, buf_16 58   (this run)
    clock tree: latency leaf    914 cells, target 0.178 ns, 0.144 to 0.212 ns, 213 off by more than 0.02 ns; buf_8 415, buf_4 349, buf_2 92, buf_16 58   (first run)

and at global route::

    clock tree: global_route, core_clk at slow: 4724 sinks, 1.778 / 1.885 / 2.013 ns, spread 0.235 ns
    clock tree: global_route, ctrl_clk at slow: 644 sinks, 1.728 / 1.846 / 2.035 ns, spread 0.307 ns

(first run: 0.358 and 0.221 ns). The cause is the order in which the
balance visits cells: ``lsort`` of database handles, whose text follows
memory addresses (runs/clock_tree_rebuild.rst, last section). The base
layout of this run is therefore not the first closing run's layout.

Base sign-off
-------------

::

    SIGNOFF FAIL fcc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults
    FAIL  clocks       15 of 16 items passed, 758 s
            fail port_skew/func/slow_1p08V_125C/ctrl_clk: 0.57243 ns (at most 0.522), u_register_file/origin_y_register[4]$_DFF_P_/CLK at 2.505, mean 1.933; 14 of 613 port registers over

Every other check passed, the record check among them (figures within their
bounds of runs/signoff.csv): setup +0.201 ns at slow (typical +1.971, fast
+2.697), hold +0.034 ns, 42.74 mW on the workload (clock group 7.06 mW),
43,640 placed cells, 0.7216 mm2 of cells, 56.46%, IR 0.104%, clock-pin slew
119.9 ps, 0 router and 0 DRC violations.

The late registers hang below ``u_register_file/u_origin_y_gate``. Their
clock path at slow, on sign-off's parasitics (scratch timing session)::

    u_register_file/u_origin_y_gate/u_cell/GCLK (sg13g2_slgcp_1)     0.005 pF  0.054 ns  0.227  1.148
    clkbuf_tree_ctrl_clk_drive_1041/X (sg13g2_buf_2)                 0.290 pF  0.919 ns  0.744  1.892
    clkbuf_tree_ctrl_clk_middle_1039/X (sg13g2_buf_16)               0.247 pF  0.149 ns  0.468  2.361
    clkbuf_tree_ctrl_clk_leaf_1034/X (sg13g2_buf_8)                  0.004 pF  0.034 ns  0.270  2.630

The gate driver, a ``buf_2`` here (``buf_4`` in the first run), drives two
middle buffers 400 um apart. The tree stage now leaves out cells over 0.25
ns of slew (cfc9d21).

Own checks of the base (build/signoff/summary.txt)::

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

clock-skew at slow: spread 0.370 ns (core) and 0.670 ns (control); crossing
+0.339 / -0.433 ns; ``axi_*`` port registers -0.167 to +0.502 ns of the mean.
At typical +0.277 / -0.278 ns, at fast +0.234 / -0.191 ns.

ECO step
--------

The ECO step made the ECO on this run's base with the same script. Its log::

    eco: base delay cell u_column_accumulator/hold17915 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.158 -> 0.265 ns, hold 0.502 -> 0.339 ns
    eco: base delay cell u_column_accumulator/hold18035 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.544 -> -0.117 ns, hold 0.267 -> 0.120 ns
    eco: 2 base delay cells made smaller
    eco: setup slow worst   0.099 ns, total negative     0.000 ns
    eco: hold  fast worst  -0.010 ns, total negative    -0.010 ns

Its sign-off::

    SIGNOFF FAIL fcc_eco (not signed off): 29 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults
    FAIL  slack        28 of 30 items passed, 397 s
            fail hold/func/fast_1p32V_m40C: -0.009837 ns (at least 0), u_column_accumulator/first_term$_DFF_P_/Q to u_column_accumulator/bank[2].u_bank/u_macro/A_DIN[24]; 1 of 11365 endpoints miss, by 0.009837 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.009851 ns (at least 0), u_column_accumulator/first_term$_DFF_P_/Q to u_column_accumulator/bank[2].u_bank/u_macro/A_DIN[24]; 1 of 11363 endpoints miss, by 0.009851 ns in all
    FAIL  clocks       15 of 16 items passed, 848 s
            fail port_skew/func/slow_1p08V_125C/ctrl_clk: 0.57291 ns (at most 0.522), u_register_file/origin_y_register[4]$_DFF_P_/CLK at 2.508, mean 1.935; 14 of 614 port registers over

The clocks miss is the base's. The hold miss is on a path of the ECO's own:
the limit mark's data into bank 2 (``A_DIN[24]``) from ``first_term``
through two of the ECO's strong drivers. The ECO's hold repair works on the
placement estimate with a 0.1 ns margin and did not see it. Setup +0.099 ns,
42.84 mW, the frozen goal 271 cells; ``eco-count``::

    ECO_COUNT PASS: 288 cells changed (284 added, 2 removed, 2 moved) against build/fcc/final.odb, limit 300

ECO summary (build/signoff/eco/summary.txt)::

    step                   result
    eco-layout             PASS
    signoff                FAIL
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF FAIL fcc_eco (not signed off): 29 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults

The command ended with an error, as the failing steps above make it: this
clean run fails on more than the listed clock-skew steps.

ECO clock-skew at slow: spread 0.358 ns (core), 0.665 ns (control),
crossing +0.336 / -0.433 ns.

The whole command took 15,407 s (4 h 17 min) and ended with
``make: *** [Makefile:71: signoff] Error 1``. Its base summary::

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
    eco-revision           FAIL
    SIGNOFF FAIL fcc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults
