Physical ECO of the saturation change
=====================================

The ECO revision (saturating partial sums and the sticky ``OVERFLOW`` flag)
was placed and routed on the routed database of the first closing run
(``make signoff`` of e95dfc5, whose RTL is unchanged since). The base was passed to the flow as ``ECO_BASE``
(its ``final.odb``, ``synth.v`` and ``final_*.spef``), and the ECO layout was
written to ``build/eco/sat``:

::

    make eco-layout ECO_DIR=build/eco/sat ECO_BASE=<closing run> FCC_THREADS=4
    make eco-count eco-count-bad ECO_DIR=build/eco/sat ECO_BASE=<closing run>
    signoff run signoff/fcc_eco.toml -D base=<closing run> -D layout=build/eco/sat -j 2
    make scan-shift SCAN_SHIFT_DB=build/eco/sat/final.odb
    make clock-skew CLOCK_SKEW_DB=build/eco/sat/final.odb

The ECO script takes 35 to 40 minutes on four threads, most of it in the
detailed router's first passes.

First run: the script as it stood
---------------------------------

The script and the patch as they were written against an older base gave,
on this base, 231 cells added, 3 removed and 0 moved (234 of 300, from
``scripts/eco_count.tcl`` run by hand), no router violations, and setup at the slow corner of -2.515 ns with
-104.7 ns in all (the script's own report on its extraction). Hold was met
(+0.028 ns at the fast corner). Three faults of the layout made the misses:

- The resizer repaired the fan-out of each loop's carry (about 25 loads) as a
  chain of four buffers behind each other, 0.7 ns in all.
- The flag flop took the carries of all four loops, whose banks' origins are
  457 um apart in x and 393 um in y. Bank 1's carry drove that long branch
  from a nor2_2 (0.45 ns) before its own 24 OR gates.
- Every carry reached the bank's data pins through two hold delay cells of
  the base (dlygate4sd3, 0.61 and 0.64 ns at the slow corner), because the OR
  gate that limits a sum bit is inserted on the sum net, ahead of those cells.

Its layout was not streamed: the run stopped in its reports after the
database, DEF, netlist and parasitics were written, because the script file
was edited while the run was still reading it (OpenROAD reads a script one
command at a time).

Changes
-------

The flag is now four flops, one beside each loop, ORed into
``overflow_flag`` (the specification's ECO logic section). This is the same
function at the register file, so the bench and the interface are unchanged,
and no carry crosses to another loop. ``make eco-test`` passed on the changed
patch (lock, design, bench and coverage; 722 saturated shots).

The script groups the new loads of each net by halving them along their wider
spread until a group has at most 8 pins, and gives each group a buf_4 at its
centre (16 buffers in this run), ahead of the resizer.

A second run with the four flags showed that simulation can pass a partial
carry of an adder as its whole carry: random patterns seldom propagate a
carry through many bits. 32 of 199 rebuilt endpoints and 7 of 93 inserted
gates then failed their proofs, the endpoints of bank 0 were copied whole,
and 29 base cells, hold cells among them, were removed. The script now takes
a counterexample from each refuted claim (at most 16 a round) as new patterns
and searches again, at most three more times. In the final run the proofs went from 167 and 86 to
198 and 93, and then to all 199 and 93:

::

    eco: 199 endpoints rebuilt from their base nets and 93 cells inserted after base nets in simulation, 167 and 86 proved
    eco: 16 counterexamples added 3072 patterns
    eco: 199 endpoints rebuilt from their base nets and 93 cells inserted after base nets in simulation, 198 and 93 proved
    eco: 1 counterexamples added 192 patterns
    eco: 199 endpoints rebuilt from their base nets and 93 cells inserted after base nets in simulation, 199 and 93 proved
    eco: 245 new cells, 5 of them registers, 93 inserted after base nets, 58 routed nets reused, 23 inverted, 2 cells removed

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (script's own extraction)
     - First run
     - Final run
   * - Cells added, removed, moved
     - 231, 3, 0
     - 272, 2, 0
   * - New flops
     - 2
     - 5
   * - Setup, slow
     - -2.515 ns, -104.7 ns in all
     - -1.189 ns, -41.0 ns in all
   * - Setup, fast
     - +2.700 ns
     - +2.699 ns
   * - Hold, fast and slow
     - +0.028 and +0.058 ns
     - +0.030 and +0.057 ns
   * - Router violations after repair
     - 0
     - 0

``eco-count`` passed (``ECO_COUNT PASS: 274 cells changed (272 added, 2
removed, 0 moved)``, limit 300), and ``eco-count-bad`` failed as it must, with
301 more cells moved (575 cells changed). ``scan-shift`` passed on all eight
chains (932 shifts). ``clock-skew`` failed with the same 3, 6 and 3 problems
at the fast, slow and typical corners as the base, whose clock tree the ECO
does not change.

The removed cells are ``u_register_file/_4886_`` (o21ai) and ``_4887_``
(a21oi), the base's next-state gates of ``command_toggle``. That flop's next
state is rebuilt, because a write of ``STATUS`` bit 11 now issues a command
too, and the two gates were left without loads. They and the five new flops
are listed under ``except`` in the ECO's ``[frozen]`` table with that reason.

Sign-off
--------

``signoff run signoff/fcc_eco.toml`` on the final run's layout (two cores)
passed lock, design, size, structure, equiv, crossings, frozen, routing,
coverage, antenna, power, placement, parasitics, corners, grid, constrained,
exceptions, sdc, bench, rtl, lvs, ir, macros, gatesim and mutants. ``frozen``
counted the five new flops and the two removed cells as listed. It failed:

::

    fail setup/func/slow_1p08V_125C: -1.1891 ns (at least 0), u_column_accumulator/use_inner$_DFF_P_/Q to u_column_accumulator/bank[2].u_bank/u_macro/A_DIN[3]; 50 of 11343 endpoints miss, by 41.07 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_shot_interpolator/field_bank[1].u_sram/u_macro/A_DIN[38] 1.706 ns (at most 0.5952), u_register_file/command_toggle$_SDFF_PN0_/D 2.603 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_field_combiner/_7893_/X 300.9 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/ctrl_clk: 0.73546 ns (at most 0.522), u_register_file/window_data_low[2]$_DFF_P_/CLK at 3.249, mean 2.513; 32 of 614 port registers over

The drc check never ended: its front-end, back-end and well decks had found
nothing, the flat run of the maximal deck on one thread was still going
after 90 minutes, and then the run's process was gone without a verdict
line (it was not restarted). goals, faults and record never reported, so
this run has no verdict.

The same slew and capacitance items fail in the shift mode, and the SRAM
data pin's slew fails at the typical and fast corners too. Of these, the
setup misses and the slew at ``command_toggle``'s D pin (the ECO's rebuilt
next state) come from the ECO. The SRAM data pin, the 300.9 fF pin and the
port registers' clock spread are the base's own misses, with the same
figures as in its sign-off.

Remaining setup misses
----------------------

The worst path runs from ``use_inner`` through bank 2's adder (its carry is
out at 10.14 ns, after a hold cell of 0.89 ns on the term), the carry gate,
a fan-out buffer and the OR of sum bit 3, and then through the base's two
hold cells on that bit's way to ``A_DIN[3]``:

::

     4    0.094    0.620    0.652   10.787 ^ u_column_accumulator/eco_cell_201/Y (sg13g2_nor2b_2)
     6    0.031    0.071    0.336   11.123 ^ u_column_accumulator/eco_cell_486/X (sg13g2_buf_8)
     2    0.008    0.065    0.146   11.270 ^ u_column_accumulator/eco_cell_237/X (sg13g2_or2_1)
     1    0.004    0.061    0.610   11.880 ^ u_column_accumulator/hold19792/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.077    0.084   11.964 v u_column_accumulator/_8627_/Y (sg13g2_nand2_1)
     1    0.002    0.128    0.070   12.034 ^ u_column_accumulator/_8628_/Y (sg13g2_o21ai_1)
     1    0.003    0.059    0.644   12.677 ^ u_column_accumulator/bank[2].u_bank/hold19793/X (sg13g2_dlygate4sd3_1)
                                    -1.189   slack (VIOLATED)

In the base, bank 2's top sum bit meets its coarse-sum register with 0.50 ns
to spare and its data pin with 0.89 ns, and 1.25 ns of hold cells lie on
every sum bit's way to the pins. The OR that limits a bit serves the coarse-sum register and
the data pin with one cell only where it sits on the sum net, ahead of the
hold cells. Two cells a bit (one at the register, one at the pin, behind the
hold cells) take the change above its limit of 300 cells, as a trial with the
coarse sum limited after its register showed (306 new cells before buffers).
The misses therefore stand, and sign-off is not reached on this base.

Run on the fourth closing run's base
------------------------------------

The same script and patch then ran on the layout of the route-repair trial of
62f0ac7, whose final.def is identical to that of the fourth closing run
(``make signoff`` of 3c4b1a4), as the base:

::

    make eco-layout ECO_BASE=<fourth closing run's layout> ECO_DIR=build/eco/fcc5 FCC_THREADS=4
    make eco-count ECO_BASE=<fourth closing run's layout> ECO_DIR=build/eco/fcc5
    signoff run signoff/fcc_eco.toml --only timing,frozen -D base=<...> -D layout=build/eco/fcc5 -j 2

The script proved all 199 rebuilt endpoints and 93 inserted cells (one
counterexample added 192 patterns), and the count passed:

::

    eco: 245 new cells, 5 of them registers, 93 inserted after base nets, 58 routed nets reused, 23 inverted, 2 cells removed
    ECO_COUNT PASS: 276 cells changed (274 added, 2 removed, 0 moved) against the base's final.odb, limit 300

Sign-off's frozen, electrical and clocks checks passed on this base (the
base's own slew, capacitance and port-register misses are gone, and the
ECO's ``command_toggle`` slew with them). Setup still misses:

::

    PASS  frozen       9 of 9 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.7904 ns (at least 0), u_column_accumulator/use_inner$_DFF_P_/Q to u_column_accumulator/bank[2].coarse_sum[12]$_DFF_P_/D; 48 of 11343 endpoints miss, by 22.66 ns in all
    PASS  clocks       16 of 16 items passed

The worst paths now end at bank 2's coarse-sum register rather than at the
data pins. The carry gate drives 107 fF to four fan-out buffers:

::

     4  107.1710    0.7049    0.7193   10.2264 ^ u_column_accumulator/eco_cell_201/Y (sg13g2_nor2b_2)
     6   33.2261    0.1024    0.4482   10.6747 ^ u_column_accumulator/eco_cell_498/X (sg13g2_buf_4)
     2   16.4374    0.1172    0.2043   10.8790 ^ u_column_accumulator/eco_cell_211/X (sg13g2_or2_1)

A strong driver for each loop's carry, placed at the centre of its fan-out
buffers, might take up to about 0.4 ns of that (an estimate from the gate's
0.72 ns into 107 fF; not tried), which alone would not close the 0.79 ns. The rest of
the ECO sign-off (DRC, LVS, IR, gate-level simulation, mutants on the patched
RTL) was not run on this base, and the ECO's hand-off views were not written.

Fifth base: the limit mark
--------------------------

The base of these layouts is the routed layout of ``make signoff`` from a
clean checkout of a08bec6 (flow 70 minutes on eight threads; the flow's last
report read setup +0.322 ns at slow and hold +0.031 ns at fast, as in the
fourth closing run). Each ECO layout below ran on it on eight threads, as

::

    make eco-layout ECO_BASE=<fifth base> ECO_DIR=build/eco/tN FCC_THREADS=8

The patch was changed so that the carry of each loop's add no longer sets
the 24 sum bits inside the loop: a partial sum at the limit is written back
wrapped, with a limit mark in bit 24 of its bank word, and the mark is
applied where the coarse sum leaves the loop (the specification's ECO logic
section). ``make eco-test`` passed on each version of the patch (bench 16 of
16, coverage, 722 saturated shots).

First layout (35a1255): the flag was set from each written-back or emitted
add whose exact sum exceeded the limit, which for a marked word needs a test
of the term for zero. 291 new cells, 13 of them flops and 13 tie cells for
their reset pins, 18 fan-out buffers, 12 cells from repair_design and 6 hold
cells: 327 cells added, over the limit of 300. The script's own timing on
its extraction read setup -0.711 ns at slow at bank 0's flag flop. (This run
is not otherwise usable: the script file was edited while it ran, and the
run stopped with an error in its last reports.)

Second layout (e9c10ac): the flag was set by every written-back or emitted
sum at the limit (no test of the term), and each new flop took the tie cell
of the register that it follows in its scan chain instead of one of its own.
245 new cells (13 ties then removed), 18 fan-out buffers, 12 from
repair_design, 6 hold cells: 268 added and 2 removed. Setup -0.821 ns at
slow (-1.497 ns in all), again at bank 0's flag flop. The path shows why:

::

     2    0.019    0.333    0.362    8.629 ^ u_column_accumulator/_8447_/Y (sg13g2_o21ai_1)
     1    0.047    0.660    0.705    9.334 v u_column_accumulator/eco_cell_34/Y (sg13g2_nand3_1)
     3    0.066    1.032    1.137   10.471 ^ u_column_accumulator/eco_cell_3/Y (sg13g2_o21ai_1)
     1    0.048    0.435    0.618   11.090 v u_column_accumulator/eco_cell_408/Y (sg13g2_nand2_2)
     1    0.009    0.147    0.230   11.319 ^ u_column_accumulator/eco_cell_397/Y (sg13g2_a21oi_2)
                   0.147    0.001   11.320 ^ u_column_accumulator/bank[0].overflow_register$_SDFF_PN0_/D

The adder's last base gate stands at x = 275 um, the carry gates at 321 and
540 um, the flag's next-state gates at 798 and 1105 um, and the flag flop at
1077 um: the flag's next state also takes the clear from the register file
and the shared write-back condition, and the first positions (the mean of
each cell's pins) pulled the chain towards them. Weak gates of drive 1 then
drove 47 to 66 fF each.

Two changes followed (f8b19e0). The flag is now set from registers only, by
the coarse mark of each emitted sum in the cycle after its emission; since a
partial sum at the limit stays there until it is emitted, a stripe still
sets the flag exactly when one of its adds exceeds the limit, and the carry
drives only the mark's data pin and the coarse mark. And the script gives
each new cell of drive 1 or 2 on a path with less than 0.3 ns of slack and
more than 15 fF of estimated wire a buf_8 beside it, after moving it to the
centre of the cells that drive its inputs.

Third layout (f8b19e0): 239 new cells (14 flops, their ties shared), 16
fan-out buffers, 15 cells from repair_design, 7 strong drivers, 5 hold
cells; ``eco-count`` passed with 284 cells changed (282 added, 2 removed, 0
moved). Setup met: +0.135 ns at slow in the script's report, the worst path
ending at bank 0's coarse mark. Sign-off's timing and frozen groups on it
(``signoff run signoff/fcc_eco.toml --only timing,frozen``): frozen, slack,
clocks and corners passed, electrical failed on one net:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_register_file/command_toggle$_SDFF_PN0_/D 2.623 ns (at most 2.507), u_register_file/eco_cell_319/Y 2.622 ns (at most 2.507)

The nor3_1 that rebuilds ``command_toggle``'s next state was placed at the
mean of its nets' pins, 225 um from the flop, pulled by the other loads of
one of its input nets; the placement's estimate gave it 0.94 ns of slew. The
ECO step of ``make signoff`` in the fifth closing run ran the same script and
patch; its layout differs from this one in the order in which the fan-out
buffers were created, and so in their names and in the routing (see below).
Its ECO sign-off failed on the same slew item; lock, design, size,
structure, crossings, placement, equiv, antenna, bench, frozen, coverage,
parasitics, corners, grid, power, exceptions, constrained, clocks, sdc,
macros, routing, lvs, gatesim and rtl passed on it. That run was stopped
before its mutants, drc, ir, goals and record checks ended, since the layout
was already replaced.

Fourth layout (1779df1): a new weak cell also gets a strong driver when its
output slew on the placement's estimate exceeds 0.8 ns (four more: the
nor3_1 above, a nor2_1 and two buf_1 from repair_design). ``eco-count``:
286 cells changed (284 added, 2 removed, 0 moved). Sign-off's timing and
frozen groups:

::

    PASS  frozen       9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row fcc_eco:slack: remove the row
    PASS  corners      12 of 12 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: setup_slack_ns=0.13981 hold_slack_ns=0.007745

Setup +0.140 ns at slow, hold +0.008 ns at fast. The hold path is the scan
path from bank 3's flag flop, hung on a leaf of the density ingest 113 um
from its chain neighbour, to the next flop of the chain: a wire alone,
between leaves 0.23 ns apart. The ECO's own hold repair, with 0.05 ns of
margin on the placement's estimate, had left it. The main figures of this
layout were recorded for the ECO configuration
(``signoff run signoff/fcc_eco.toml --record --only
timing,power,placement,routing,size,bench``), and the pending row
``fcc_eco:slack`` was withdrawn.

Two changes followed (50de884): hold repair of the new nets with 0.1 ns of
margin, and every list of database objects that the script walks in name
order. The ECO step of the fifth closing run had created the same fan-out
buffers as the third layout in another order, because the script sorted net
handles, whose text follows memory addresses; in name order a run repeats.

Final layout: make eco-signoff in the fifth closing run
-------------------------------------------------------

After the fast-forward to 50de884, ``make eco-signoff`` ran in the fifth
closing run's clone on its base layout (eight threads). Its ECO layout:

::

    eco: 103 endpoints rebuilt from their base nets and 0 cells inserted after base nets in simulation, 103 and 0 proved
    eco: 16 fan-out buffers
    eco: repair_design added 15 cells
    eco: 11 strong drivers
    eco: hold repair added 9 cells, strong drivers 11
    eco: setup slow worst   0.134 ns, total negative     0.000 ns
    eco: hold  fast worst   0.031 ns, total negative     0.000 ns
    ECO_COUNT PASS: 290 cells changed (288 added, 2 removed, 0 moved) against build/fcc/final.odb, limit 300

Sign-off's ``frozen`` check counts 276 cells added (its goal
``eco_cells_added_or_moved``, at most 300), 2 removed, none moved or resized,
with the 14 new flops and the 2 removed gates as listed in the configuration.
Its first sign-off passed 30 checks and failed ``record`` only, because the
goal's figure had not been recorded (``--record`` with ``--only`` leaves
goals out unless ``goals`` is named):

::

    SIGNOFF FAIL fcc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ECO configuration's figures were then recorded from this layout itself
(3afe639), and ``make eco-signoff`` ran again; its layout stage was up to
date, so the sign-off, the count and the own checks ran on the same layout.
