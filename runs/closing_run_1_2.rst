Closing runs of release 1.2
===========================

Release 1.2 lays out the RTL repaired after freeze (runs/rtl_repairs_1_2.rst)
with a new run of the whole flow, and signs both revisions off with
``make signoff``. Every run below used eight flow threads and a clone of its
commit with ``build`` linked to an empty folder under /var/cache, unless
stated otherwise.

First run (4ec93a1)
-------------------

A clone of bac0a97 was started at 09:34 and stopped at the tree stage, since
its design.json listed sixteen bench runs and sign-off's design check allows
twelve (4ec93a1 runs the four new tests in one simulation). The clone of
4ec93a1 was started at 09:48. The flow reached the GDS and views at about
10:47 (synth 1 min, tree stage 17 min, detailed routing 11 min), and the
sign-off run failed on two checks before it was stopped during DRC::

    FAIL  slack        29 of 30 items passed
        fail setup/func/slow_1p08V_125C: -0.9186 ns (at least 0), u_core_reset_sync/second_stage$_DFF_P_/Q
        to u_register_file/x_shift_shadow[1]$_DFF_P_/D; 15 of 11353 endpoints miss, by 5.325 ns in all
    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/ctrl_clk: 0.5366 ns (at most 0.522),
        u_register_file/origin_x_register[11]$_DFF_P_/CLK at 2.475, mean 1.938; 13 of 614 port registers over

Every other check that had finished passed (lock, design, size, structure,
equiv, crossings, parasitics, coverage, electrical, corners, antenna,
placement, grid, bench, routing, exceptions, constrained, sdc).

Setup. The final repair stage read +0.246 ns before its repairs and the
final database -0.919 ns. Its ``repair_design`` split three nets of the core
reset tree that the antenna stage's diodes had taken over the fanout limit
of eight, with ``sg13g2_buf_1`` cells chosen without the routed wire. Routed,
they drove 0.23 to 0.25 pF at 1.0 to 1.4 ns each::

     5    0.226    1.421    1.054    4.396 ^ fanout17379/X (sg13g2_buf_1)
     8    0.063    0.405    0.673    5.069 ^ fanout17378/X (sg13g2_buf_1)
     9    0.248    1.565    1.420    7.924 ^ fanout17377/X (sg13g2_buf_1)

A first fix (374fbeb) gave the new nets placement estimates before
``repair_design``. Run again from the final repair stage in the same folder,
it chose the same cells and gave -0.922 ns. The fix kept (3960d18) gives
every buffer that ``repair_design`` adds in that stage ``sg13g2_buf_8``.

Port skew. The origin_x gate's 24 registers, port registers of the AXI
write data, were clocked through a ``sg13g2_buf_2`` drive buffer whose routed
net read 0.63 ns of slew at slow, against 0.42 ns at most for every other
tree cell. 9fc69bf makes the final repair stage give tree buffers above the
leaves whose sinks read more than 0.40 ns at slow the next larger size. On
the saved database with its extracted parasitics, that swapped five buffers
and moved the latest port register from +0.537 to +0.307 ns of the ctrl_clk
mean (own clock-skew check, which reads sign-off's figure exactly there).

Trial of the final repair stage (3960d18)
-----------------------------------------

The first run's folder, fast-forwarded to 3960d18, redid only the final
repair and finish stages (their scripts are the only inputs that changed)::

    final_repair: tree cell clkbuf_tree_ctrl_clk_drive_1061 sg13g2_buf_2 -> sg13g2_buf_4, 0.626 ns at its sinks
    final_repair: 5 buffers of repair_design take sg13g2_buf_8
    final: setup slow worst   0.294 ns, total negative     0.000 ns
    final: hold  fast worst   0.039 ns, total negative     0.000 ns

The own clock-skew check on it put the AXI port registers from -0.207 to
+0.304 ns of the ctrl_clk mean. ``signoff run`` on it (base only, no ECO)
is summarised below with the closing run.

Closing run (3960d18)
---------------------

``make signoff`` of a clean clone of 3960d18, started at 11:14 and not
stopped or fast-forwarded: 6,513 s, exit status 2. Stage times (seconds):
synth 59, global_place 218, place 34, cts 1,240, global_route 167,
detail_route 656, route_repair 602, antenna 173, final_repair 459, finish 54;
the ECO layout 912. The tree stage's report lines equal the first run's, and
the final netlist and DEF are byte-equal to the trial's::

    final_repair: 5 buffers of repair_design take sg13g2_buf_8
    final: setup slow worst   0.294 ns, total negative     0.000 ns
    final: hold  fast worst   0.039 ns, total negative     0.000 ns
    eco_routed: setup slow worst   0.212 ns, total negative     0.000 ns
    eco: routed hold repair added 1 cells

Summaries::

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
    SIGNOFF FAIL fcc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

    eco-layout             PASS
    xcheck                 PASS
    check-async-pins       PASS
    signoff                FAIL
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF FAIL fcc_eco (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

The record check compares the main figures with runs/signoff.csv, which
still held release 1.1's (power 44.06 mW against 42.757, wire 3.23 m against
3.06 m). The frozen check of the ECO failed on its exception list::

    fail placement: 2 changes: u_register_file._4928_ (removed), u_register_file._4929_ (removed)
    fail listed: 2 frozen.except names that match no change: u_register_file._4886_, u_register_file._4887_

The two gates are the base's next-state gates of ``command_toggle``, which
the ECO rebuilds, as before; the repaired RTL's synthesis names them
``_4928_`` (xnor2) and ``_4929_`` (nor2). 29ce524 names them in the ECO's
configuration.

``signoff run --record`` wrote the figures: for the base on the trial's
layout in the trial's folder (db2b05d, ``SIGNOFF PASS fcc: 29 passed``), and
for the ECO revision on the closing run's layouts at 29ce524
(``SIGNOFF PASS fcc_eco: 30 passed``, committed as 6118909).

Own checks on the base: scan shift through 8 chains in 931 shifts, and the
clock-skew check::

    clock_skew slow: core_clk insertion delay at 4724 registers: min 1.740 ns, mean 1.900 ns, max 2.141 ns, spread 0.401 ns
    clock_skew slow: ctrl_clk insertion delay at 644 registers: min 1.661 ns, mean 1.846 ns, max 2.106 ns, spread 0.445 ns
    clock_skew slow: ctrl_clk->core_clk skew max +0.397 ns, from u_register_file/height_register[6]$_DFF_P_ to u_register_file/order_count[9]$_SDFFE_PP0P_
    clock_skew slow: core_clk->ctrl_clk skew min -0.314 ns, from u_register_file/order_count[9]$_SDFFE_PP0P_ to u_register_file/read_data[9]$_SDFF_PN0_
    clock_skew slow: axi_* on ctrl_clk: 613 registers from -0.185 to +0.260 ns of the mean, spread 0.260 ns, bound 0.522 ns

At typical the crossing skew reads +0.367 / -0.318 ns and at fast
+0.340 / -0.310 ns. On the ECO revision: 0.411 / 0.447 ns, +0.402 / -0.329 ns
at slow; scan shift 942 shifts; eco-count 279 added, 2 removed, 0 moved.
``make clock-skew-global-route`` on the run's global route read 0.207 ns
(core_clk) and 0.264 ns (ctrl_clk), crossing +0.189 / -0.123 ns at slow,
outside the bounds by 0.05 ns, as in release 1.1.

``make clock-power`` at typical with default activity: clock group 8.03 mW,
1,252 tree cells 3.61 mW internal and 4.06 mW switching, 99 gates 0.32 and
0.03 mW; 1,280 hold cells, 542.3 ns in total (release 1.1: 937 cells,
395.1 ns). The route repair stage found 938 hold endpoints before its repair
on this layout.

Final make signoff (6118909)
----------------------------

The clone of the closing run, fast-forwarded to 6118909 (runs/signoff.csv
with both revisions' figures and the ECO's renamed exceptions), ran
``make signoff`` again in the same folder: 1,889 s, exit status 2. The flow
stages and the ECO layout were reused, since none of their inputs had
changed (``make[1]: Nothing to be done for 'finish'``); GDS, views, both
sign-off runs and every own check ran again::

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

    eco-layout             PASS
    xcheck                 PASS
    check-async-pins       PASS
    signoff                PASS
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both revisions sign off. The command fails only on the project's clock-skew
check, on the base and in the ECO revision's summary, the miss listed in
signoff/pending.

Not checked
-----------

Mutants. The base keeps its listed survivor (``rows_left[8]`` stuck at 0,
runs/function_signoff.rst) and catches 20 of 20 control mutants. The ECO
revision's draw left a control survivor as well, caught 19 of 20 (the bar
is 70%)::

    99,control,survived,,"...eco/src/rtl/fcc_register_file.v:204: '|axi_wdata[11:8]' stuck at 1 in
    'write_taken & write_status & (|axi_wdata[11:8])', in the logic of u_register_file.clear_command"

With the mutant, a ``STATUS`` write whose bits 11..8 are zero also issues a
command, but that command carries no start, no clear and no window access,
and the slave issues the next command only after the response of this one,
by which time the core has taken it. By that reasoning the mutant changes
nothing at the ports, so no test can catch it; the tool did not prove it
equivalent, and it stays a listed survivor. The design and the draw were not
changed for it.


``signoff run --release`` passed on the base layout of the trial
(``SIGNOFF PASS fcc: 30 passed``, in the trial's folder at 6118909) and on
the closing run's ECO layout (``SIGNOFF PASS fcc_eco: 31 passed``, in its
folder at 6118909). This release was not
made by a single ``make signoff`` from a clean checkout of 6118909: the
clean run was of 3960d18, and 6118909 changes runs/signoff.csv and the ECO's
configuration only, which no flow stage reads. The flow's own finish report
still lists ``fanout17377`` at fanout 9 against the Liberty limit of 8: the
ninth pin is an antenna diode of the final repair stage's diode round, which
sign-off's electrical check does not count. The route repair stage's own
``repair_design`` also adds ``sg13g2_buf_1`` fanout buffers
(``fanout16413`` drives 0.20 pF at 0.99 ns on the reset tree); that stage was
left as it is, since its paths meet timing.
