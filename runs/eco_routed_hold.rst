ECO hold on the routed layout, and the tree stage run twice
==========================================================

Two questions were open after the tree of cfc9d21 signed off (runs/clock_tree_rebuild.rst,
last section): the ECO made on that tree missed hold by 0.027 ns at the fast
corner, and whether the tree stage now repeats itself had not been tried.
This record gives the runs that answered both, and the change to
flow/eco.tcl (543f84a, 68a0c84).

The tree stage run twice
------------------------

The tree stage (``make cts``, flow/cts.tcl with flow/clock_tree.tcl of
cfc9d21, eight threads) was run again in a new build folder on the same
place.odb as the build of cfc9d21 (its stage key, 59c3e42, is the same). Its
database and the first one's were dumped instance by instance (name, master,
location, orientation and the net on every pin) by a scratch OpenROAD
script, and the two dumps are equal, byte for byte: 42,615 instances. The
stage logs are equal line by line as well (the thread-count lines left out);
the run took 2,259 s. The stage
repeats itself on a fixed thread count. The clean closing run below builds
it a third time from an empty folder.

Cause of the ECO's hold miss
----------------------------

The ECO on the base of cfc9d21 (ECO script of 349b933), its own path report
at the fast corner on the extracted parasitics (``eco_paths.rpt``),
shortened::

    clock network delay (propagated)                                              0.683
    u_column_accumulator/first_term$_DFF_P_/Q (sg13g2_sdfrbpq_1)       0.164    0.847
    fanout18541/X (sg13g2_buf_1)                                       0.062    0.909
    eco_strong_driver1018551/X (sg13g2_buf_8)                          0.059    0.967
    u_column_accumulator/_8530_/Y (sg13g2_inv_1)                       0.083    1.051
    u_column_accumulator/eco_cell_49/X (sg13g2_and2_1)                 0.081    1.132
    eco_strong_driver418545/X (sg13g2_buf_8)                           0.050    1.182
    u_column_accumulator/bank[2].u_bank/wire18531/X (sg13g2_buf_4)     0.060    1.241
    u_column_accumulator/bank[2].u_bank/u_macro/A_DIN[24]                       1.243
    bank 2's A_CLK: clock network delay 0.902, uncertainty 0.050,
    pessimism -0.020, library hold time 0.338                                   1.271
    slack (VIOLATED)                                                           -0.027

Sign-off read the same miss. The ECO's hold repair works on the placement
estimate with a margin of 0.1 ns. A scratch OpenROAD session on that ECO
layout read the same pin on both:

- placement estimate: hold +0.140 ns, setup +0.694 ns;
- extracted parasitics of the flow (``final_*.spef``): hold -0.027 ns, setup
  +1.268 ns.

The estimate is 0.167 ns off on this path, more than the margin. In the same
session, with every net held except the ECO's own nets, ``repair_timing
-hold -hold_margin 0.03`` on the extracted parasitics found three endpoints,
inserted one buffer and read +0.082 ns at the pin; the two other endpoints
(0.018 ns, base paths on held nets) it could not mend.

Change (543f84a, 68a0c84)
-------------------------

flow/eco.tcl gains a step after its routing and diode rounds: the routed
layout is saved and extracted (flow/extract.tcl), its parasitics are read,
and hold is repaired once more on them with the margin of the base's final
repair stage (0.05 ns), on the nets that the edits touched; every other net is
held, every placed cell locked. The cells that it adds are legalised, the
nets that they change lose their wires, and the router and the diode rounds
run again before fill, the final save and the final extraction. The
session's placement estimate is made again just before the extracted
parasitics are read (see the first trial). make signoff now runs the ECO
revision beside the base's sign-off and own checks once the flow has built
the base (Makefile), with the summary in a fixed order and a step that left no
result counted as a FAIL.

Trials on the base of cfc9d21
-----------------------------

Both trials made the ECO layout with eight threads in /work/main's build
(``ECO_BASE=build/fcc``, the build of cfc9d21 that signed off).

1. Script of the first version of the step (before 543f84a was committed):
   it stopped at ``repair_timing``::

       eco_routed: hold  fast worst  -0.027 ns, total negative    -0.027 ns
       [ERROR EST-0104] inconsistent parasitics state

   The session's last estimate was made before routing and the diode
   rounds, whose edits it had marked invalid. 543f84a makes the estimate
   again before reading the parasitics.

2. Script of 543f84a::

       eco_routed: setup slow worst   0.082 ns, total negative     0.000 ns
       eco_routed: hold  fast worst  -0.027 ns, total negative    -0.027 ns
       [INFO RSZ-0046] Found 9 endpoints with hold violations.
       [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       [INFO RSZ-0032] Inserted 2 hold buffers.
       eco: routed hold cell hold18559                                sg13g2_dlygate4sd3_1    916.80    302.40
       eco: routed hold cell u_column_accumulator/hold18560           sg13g2_dlygate4sd3_1    758.88    321.30
       eco: routed hold repair: 2 instances changed, 0 nets to route again
       [INFO DRT-0199]   Number of violations = 6.     (first iteration: 3 shorts on Metal3)
       [INFO DRT-0199]   Number of violations = 0.     (second iteration)
       eco: setup slow worst   0.082 ns, total negative     0.000 ns
       eco: hold  fast worst   0.018 ns, total negative     0.000 ns

   ``hold18559`` sits between ``first_term`` and ``fanout18541``, at the
   start of the failing path; ``hold18560`` on the scan path from
   ``bank[1].coarse_sum[11]`` to ``bank[3].inner_term[11]``, whose net the
   ECO touched (it gained a load in the field combiner). The remaining worst
   hold at fast, +0.018 ns on the flow's extraction, is a base path
   (``u_deflection_pipe/first_data[75]``) on held nets.
   The script then stopped at its path report: the step had reused the name
   of the list of changed endpoints (fixed in 68a0c84). Everything the
   sign-off reads had been written by then, so the stream was made by hand
   with the recipe's own two commands and the layout was given to sign-off
   (below). The count of nets to route again was 0 although the repair
   changed two nets that had wires; the router routed them again all the
   same (the shorts of its first iteration, gone in the second). Why the
   wires were already gone when the step looked was not found; 68a0c84 logs
   the changed nets beside the wires taken out.

Sign-off of trial 2
-------------------

``signoff run signoff/fcc_eco.toml -j 4 -D base=build/fcc -D
layout=build/eco-hold/fcc``, on the stream made by hand as above::

    PASS  frozen       9 of 9 items passed, 361 s
            note: clock_tree: frozen.except allows 14 changes
            note: placement: frozen.except allows 2 changes
    PASS  slack        30 of 30 items passed, 744 s
    PASS  lvs          12 of 12 items passed, 2146 s
    PASS  drc          3 of 3 items passed, 3641 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=43.318 period_ns=8.7 setup_slack_ns=0.081728 hold_slack_ns=0.048372 ... eco_cells_added_or_moved=273
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

Hold at fast went from -0.027 ns (ECO of 349b933's script on the same base)
to +0.048 ns, the base's own worst; setup is +0.082 ns at slow. Since the
layout of trial 2 is what the script of 68a0c84 writes (the fix touches only
names and a log line after the layout is saved), 68a0c84 was taken to the
closing run of release 1.1 (runs/closing_run_1_1_release.rst) without a
third trial; that run's ECO step gave this layout again.
