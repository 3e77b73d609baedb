ECO on the release-1.1 base: base hold cells on the mark paths made smaller
==========================================================================

The ECO revision, made again by its script on the base layout of release 1.1
(runs/closing_run_1_1.rst), signed off with one failing item: setup at slow
on ``u_column_accumulator/bank[0].coarse_mark``. This record gives the cause,
the change to flow/eco.tcl (349b933) and the run that judged it.

Cause
-----

The sign-off path (``timing/func/slow_1p08V_125C/setup.rpt`` of the ECO's
sign-off on 5213dc9), shortened::

    u_column_accumulator/use_inner$_DFF_P_/Q (sg13g2_sdfrbpq_2)        0.5581    2.5289
    u_column_accumulator/place15771/X (sg13g2_buf_2)                   0.2740    3.4471
    u_column_accumulator/_8327_/X (sg13g2_mux2_2)                      0.3258    3.7729
    u_column_accumulator/hold18011/X (sg13g2_dlygate4sd3_1)            0.7135    4.4864
    u_column_accumulator/rebuffer17820/X (sg13g2_buf_16)               0.1784    4.6648
    ... 24-bit coarse-sum adder of bank 0 ...                                    9.3789
    u_column_accumulator/eco_cell_7/Y (sg13g2_inv_2)                   0.0740    9.4529
    ... six ECO cells, three of them strong drivers (buf_8) ...
    u_column_accumulator/bank[0].coarse_mark$_DFFE_PP_/D                         10.3453
    data required time                                                           10.0637
    slack (VIOLATED)                                                            -0.2815

``hold18011`` is a hold delay cell that the base's route repair put at the
adder's lowest input bit for the rebuilt tree. In the base its path ends at
the coarse-sum register and the bank's data pins with time to spare; the ECO's
limit mark follows the same adder with about 0.9 ns of new logic, and the
ECO script sizes new cells only.

A scratch timing session on that ECO layout (sign-off's own slow, typical and
fast parasitics and Liberty, the effective SDC of sign-off's func mode)
swapped the cell's master and read the worst setup and hold path through it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Master of hold18011
     - Setup at slow
     - Hold at fast
     - Hold at typical
   * - sg13g2_dlygate4sd3_1 (as routed)
     - -0.28 ns
     - +0.24 ns
     - +0.36 ns
   * - sg13g2_dlygate4sd2_1
     - +0.04 ns
     - +0.11 ns
     - +0.18 ns
   * - sg13g2_dlygate4sd1_1
     - +0.14 ns
     - +0.08 ns
     - +0.13 ns
   * - sg13g2_buf_1
     - +0.28 ns
     - +0.04 ns
     - +0.07 ns

The hold path through the cell ends at the bank's data pin ``A_DIN[1]``
(``bank[0].outer_term[1]`` through ``_8327_``); the setup figure with the
original cell equals sign-off's. The same cell of bank 2 (``hold17888``)
read +0.18 ns of setup and +0.41 ns of hold at fast. The session read the
cell Liberty that sign-off reads (the flow platform's copy); a first session
with the kit's own copy of the cell Liberty read setup 0.3 ns worse than
sign-off and was not used.

Change (349b933)
----------------

flow/eco.tcl gains a step after its hold repair: each base delay cell
(``dlygate4sd2_1`` or ``dlygate4sd3_1``) whose worst setup path ends at a new
flop's data pin with less than 0.1 ns of slack at slow (placement estimate of
the ECO session) is swapped for the smallest cell of the family that keeps at
least 0.05 ns of hold through it at the fast corner. The smaller cells are
0.48 um narrower and keep their place; the nets on both pins are routed
again. Sign-off's frozen check counts such a cell as resized, not as added or
moved.

Run
---

``make eco-layout`` with ``ECO_BASE`` at the base layout of the closing run
of release 1.1 (/var/cache/fcc-rel2/fcc, flow of 69732f4), eight threads,
24 minutes. The ECO's log::

    eco: hold repair added 6 cells, strong drivers 12
    eco: base delay cell u_column_accumulator/hold17888 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.181 -> 0.250 ns, hold 0.496 -> 0.330 ns
    eco: base delay cell u_column_accumulator/hold18011 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1: setup slack -0.529 -> -0.103 ns, hold 0.282 -> 0.135 ns
    eco: 2 base delay cells made smaller
    eco: 219 nets unrouted, 480 touched
    eco: 1 antenna repair rounds
    eco: setup slow worst   0.142 ns, total negative     0.000 ns
    eco: hold  fast worst  -0.037 ns, total negative    -0.046 ns

(The slacks in the two swap lines are the ECO session's placement estimate;
the hold miss of -0.037 ns at fast is the flow's own reading of an input
port path that sign-off reads as met, as in the base and in the ECO before
this change.)

The sign-off command on that layout, slack and frozen only, with its figures
recorded (``signoff run signoff/fcc_eco.toml -D base=... -D layout=...
--only slack,frozen --record``)::

    PASS  frozen       9 of 9 items passed, 88 s
    FAIL  slack        30 of 31 items passed, 156 s
            fail pending/*: nothing fails under the pending row fcc_eco:slack: remove the row
    figures: period_ns=8.7 setup_slack_ns=0.14178 hold_slack_ns=0.007903

Setup went from -0.282 to +0.142 ns; hold stayed at +0.008 ns (a scan path
elsewhere). The pending row was removed in the same commit.

The same scratch session on the new ECO layout, with the parasitics of its
full sign-off run (below), read through the two resized cells:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cell (now sg13g2_dlygate4sd1_1)
     - Setup at slow (coarse mark)
     - Hold at fast (A_DIN[1])
     - Hold at typical
   * - hold18011 (bank 0)
     - +0.14 ns
     - +0.08 ns
     - +0.13 ns
   * - hold17888 (bank 2)
     - +0.60 ns
     - +0.25 ns
     - +0.40 ns

Full sign-off of that ECO layout (``make eco-signoff`` with ``ECO_BASE`` at
the same base layout, own checks at four threads; build/signoff/eco/summary.txt)::

    step                   result
    eco-layout             PASS
    signoff                PASS
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off figures: setup +0.141775 ns at slow (typical +1.951, fast
+2.685), hold +0.007903 ns at fast, 42.854 mW on the workload (clock group
6.786 mW), IR 0.092%, 0 DRC violations, clock-pin slew 120.563 ps, and
the frozen table 273 added, 2 removed, 2 resized, 0 moved, 646 nets
rerouted; every recorded figure within its bound of runs/signoff.csv.
``eco-count``::

    ECO_COUNT PASS: 287 cells changed (283 added, 2 removed, 2 moved) against /var/cache/fcc-rel2/fcc/final.odb, limit 300

The 10 cells between the two added counts are the ECO's antenna diodes,
which the frozen table leaves out. The two resized hold cells are
"resized" in the frozen table and "moved" in ``eco-count``, which counts a
changed master as a move. clock-skew fails as on the ECO before this change (spread 0.459
ns core, 0.476 ns control at slow; crossing +0.217 / -0.339 ns), which
signoff/pending lists.

``signoff run signoff/fcc_eco.toml --release`` on the same layout (own
``--out``)::

    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults
