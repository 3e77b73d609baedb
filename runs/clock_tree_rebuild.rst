Clock trees rebuilt as one structure for both clocks
====================================================

Release 1.0 balanced the tree builder's trees by delay chains hung below them:
2,408 tree cells (1,632 of them ``buf_16``, 370 ``buf_1`` chain stages), 11 to
16 cells from port to register, and a routed spread of 0.711 ns in core_clk at
slow. These runs replace the tree stage (flow/cts.tcl, which now calls
flow/clock_tree.tcl) on the release-1.0 placement and judge each tree at
global route. The placement before the tree is unchanged: the place stage of
this flow gave a DEF equal to the fifth closing run's (compared without its
header).

Structure
---------

Every register of both clocks sits at the same depth below its port::

    port - trunk repeater - root - branch repeater - top buffer
         - clock gate (or a head buffer for ungated registers) - gate driver
         - middle buffer - leaf buffer - register

Leaves take at most seven sinks, so that each leaf keeps one place under the
kit's fanout limit of eight for a register that a later change adds; a
middle buffer drives at most eight leaves of one gated clock; a gate driver
beside each gate drives that gate's middle buffers, so that the size-1 gate
drives one short net. Sinks are grouped by recursive bisection along the
longer side of their box into groups of equal count, and a leaf whose sinks
span more than 250 um (width plus height) is halved. Ungated registers and
the ten SRAM clock pins form groups of at most 56 sinks behind head buffers.
Both clocks get one branch repeater and one trunk repeater on every path, so
their paths have the same cells in the same order. The tree's nets above the
leaves are routed on Metal4 and Metal5 from the tree stage to the end
(``clock_layers`` in flow/corners.tcl, ``set_routing_layers -clock``), and
estimated with those layers' values.

Counts on the release-1.0 placement (trial runs at four threads)::

    core_clk: 54 gates, 7 head buffers, 61 gate drivers, 128 middle buffers, 773 leaves, 8 top buffers, 1 branch repeaters each (longest branch 955 um), 1 trunk repeaters (trunk 652 um)
    ctrl_clk: 45 gates, 1 head buffers, 46 gate drivers, 47 middle buffers, 141 leaves, 6 top buffers, 1 branch repeaters each (longest branch 604 um), 1 trunk repeaters (trunk 706 um)

which is 1,236 tree cells (gates not counted): 914 leaves of 5.9 sinks on
average. The leaf span limit was chosen by its count: 60 um gave 2,153
leaves, 120 um 1,344, 250 um 912 and none 814.

Balance
-------

Each attempt below was the tree stage's tree part on the placed database,
judged with the stage's own readings (late arrival at slow, both clocks) and
at global route. Spreads are register clock arrival max less min at slow.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What it read
     - Verdict
   * - Structure alone, all leaves ``buf_4``, middles ``buf_8``, the rest
       ``buf_16``
     - placement: core 1.446 / 1.636 / 1.996 ns (0.550), ctrl 1.267 /
       1.393 / 1.651 ns (0.384); each stage kind added a standard deviation
       of 0.007 to 0.034 ns
     - the stages must be balanced
   * - Stage-by-stage sizing to each kind's median stage delay, one size a
       round
     - 0.642 / 0.698 ns after legalisation: a swapped cell's nets lost their
       parasitics until estimated again, so the readings were early
     - dropped
   * - Sizing from the leaves up to the median latency of each level, one
       step at a time with a held target
     - gate drivers could not slow small groups: the size-1 gate is faster
       with a smaller driver (24 registers: ``buf_16`` 0.664 ns, ``buf_4``
       0.611, ``buf_1`` 0.617, ``dlygate4sd1_1`` 0.725, ``dlygate4sd3_1``
       1.122 ns)
     - drivers also take delay cells; latency is not monotonic in size
   * - All cells of a level swapped at once, each reading its table
     - branch latencies 1.174 to 1.343 ns after the choice: siblings'
       input loads change the shared net's slew
     - dropped
   * - Each cell read in turn with each choice, its two nets estimated
       again (``est::estimate_parasitic_net``), register arcs disabled so
       that a reading updates the clock network only (10 ms)
     - placement: core 0.220 ns, ctrl 0.150 ns (fast 0.106 / 0.075); on a
       global route the per-net estimate falls back to placement values
       (a leaf read 1.8136 ns incremental, 1.8251 ns on a full estimate),
       and a fresh route read 0.501 / 0.449 ns
     - balance on placement only
   * - As above, then per-register offsets (global route less placement
       arrival, less its mean) and a trim of gate drivers, middles and
       leaves to the mean of all registers with the offsets
     - offsets: mean +0.135 ns, standard deviation 0.042 ns, -0.100 to
       +0.216 ns; after the trim and a second route 0.237 / 0.325 ns
     - kept
   * - Second round of offsets and trim
     - third route: core 1.795 / 1.876 / 1.977 ns (0.182), ctrl 1.728 /
       1.854 / 2.004 ns (0.276); fast 0.167 / 0.113 ns
     - in the flow (2446355)

The project's clock-skew check on the global-route parasitics of the
one-round tree (``FCC_SKEW_PARASITICS=global_route``, the target
``clock-skew-global-route``) read at slow: core_clk spread 0.226 ns, ctrl_clk
0.310 ns, crossing skew +0.196 ns (``window_address[1]`` to the SRAM
``u_field_combiner/u_bank0``) and -0.157 ns; at typical +0.197 / -0.097 ns,
at fast +0.185 / -0.069 ns. The insertion delay at slow is about 1.78 ns,
against 2.1 ns in release 1.0.

After the flow was fixed (2446355), one more structure was tried on the same
placement and judged at global route, and left out of the flow: the ten
SRAM clock pins in three groups of their own behind head buffers (the
accumulator, combiner and interpolator banks), so that no SRAM leaf shares a
middle buffer with registers. At placement it read 0.196 / 0.114 ns (against
0.201 / 0.138 ns); at its last global route, by the clock-skew check, core
0.315 ns and control 0.202 ns at slow, and the crossing to the combiner SRAM
``u_field_combiner/u_bank0`` stayed the worst pair (+0.203 ns at slow, +0.229
ns at typical, +0.225 ns at fast), as it is without the groups. The SRAM's
lateness does not come from its middle buffer.

What limits the balance
-----------------------

* Cell choice is coarse: a leaf of seven registers reads about 0.06 ns
  slower on ``buf_2`` than on ``buf_4`` and 0.03 ns faster on ``buf_8``. After
  the leaf trim, 383 of 914 leaves stayed more than 0.02 ns from the target.
  The earliest core registers (``stage5_shot``, leaf on ``buf_2``) cannot be
  slowed further without a leaf cell weaker than ``buf_2``, which the
  clock-pin slew does not allow.
* Some tree nets above the leaves route far longer at global route than
  their placement estimate, all restricted to Metal4 and Metal5: a top
  buffer's net read 0.228 ns placed and 0.429 ns routed, the control
  middle buffer over the ``origin_y`` registers 0.354 and 0.519 ns, the
  column accumulator's bank gates about 0.1 ns more. The offsets carry these
  over, but a cell already at ``buf_16`` cannot be made faster, and the
  ``origin_y`` registers stay the latest control registers (2.004 ns).
* Each global route after a legalised trim routes some tree nets
  differently, so the trim follows a moving route.
* The combiner's weight SRAMs ``u_bank0`` and ``u_bank1`` read 0.15 to 0.2
  ns after the control registers that write them, at every corner, in both
  structures; the cause was not found.

Order and slew bound (after the clean closing run of 349b933)
-------------------------------------------------------------

The clean rebuild of 349b933 (runs/closing_run_1_1_clean.rst) did not repeat
the tree of the first closing run: from the same placement (its DEF equal to
the first run's, compared without the header) the tree stage's first 50
lines of log agree, and the balance lines differ from the first latency
level on (``latency leaf ... 204 off`` against ``213 off``). The balance
visits the cells of a level in ``lsort`` order of their database handles,
whose text follows memory addresses, and each choice changes the readings
of the cells after it. In that run the gate driver of ``u_origin_y_gate``
came out as ``buf_2`` (``buf_4`` in the first run) on a net to two middle
buffers 400 um apart; routed, it drove 290 fF with 0.92 ns of slew at slow,
and the ``origin_y`` registers came 0.57 ns after the control clock's mean,
over the port budget of 0.522 ns.

The tree stage (this commit) now visits cells in the order of their names,
and offers each cell only the choices whose output slew at slow stays within
0.25 ns on the stage's own estimate (the one of least slew if none does).
One trial, eight threads, on the placement of /work/main's build (equal to
the closing runs'), judged at global route:

::

    clock tree: global_route, core_clk at slow: 4724 sinks, 1.675 / 1.858 / 2.016 ns, spread 0.341 ns
    clock tree: global_route, ctrl_clk at slow: 644 sinks, 1.704 / 1.837 / 1.964 ns, spread 0.261 ns
    cts: setup slow worst   0.125 ns, total negative     0.000 ns
    cts: hold  fast worst   0.044 ns, total negative     0.000 ns

The clock-skew check on its global-route parasitics
(``make clock-skew-global-route``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - core_clk spread
     - ctrl_clk spread
     - Crossing skew (bound 0.10 ns)
   * - slow
     - 0.278 ns (bound 0.25)
     - 0.250 ns
     - +0.246 / -0.159 ns
   * - typical
     - 0.199 ns
     - 0.177 ns
     - +0.227 / -0.071 ns
   * - fast
     - 0.154 ns
     - 0.149 ns
     - +0.204 / -0.081 ns

The port registers of the control clock (``axi_*``) lie within -0.128 to
+0.122 ns of its mean at slow (bound 0.522 ns); the worst crossing is still
``window_address[1]`` to the combiner SRAM ``u_field_combiner/u_bank0``. The
spreads are about those of the first closing run at global route (0.279 /
0.204 ns, +0.170 / -0.169 ns), outside the bounds. The stage took 34.5
minutes (22 before), most of it in the slew readings. Whether a second run
repeats this tree was not tried.

The same trial was taken through the rest of the flow in /work/main's build
(``make finish gds views``, eight threads; the stages after the tree are
those of 69732f4, unchanged). The flow's final report::

    final: setup slow worst   0.243 ns, total negative     0.000 ns
    final: hold  fast worst   0.019 ns, total negative     0.000 ns

The sign-off command on it (``signoff run signoff/fcc.toml -j 4 --out
build/signoff/trial-full``)::

    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=7.2009e+05 wire_length_um=3.0496e+06 power_mw=43.216 period_ns=8.7 setup_slack_ns=0.24291 hold_slack_ns=0.047806 ...

clocks (``port_skew`` within 0.522 ns) and the record check among the 30.
The build is not a clean checkout: its stages before the tree are those of
an earlier build in the same folder, with equal content keys. The project's clock-skew
check on its extracted parasitics::

    clock_skew slow: core_clk ... spread 0.457 ns; ctrl_clk ... spread 0.395 ns
    clock_skew slow: ctrl_clk->core_clk skew max +0.301 ns ... min -0.364 ns; core_clk->ctrl_clk max +0.161 ns ... min -0.237 ns
    clock_skew slow: axi_* on ctrl_clk: 612 registers from -0.174 to +0.221 ns of the mean, spread 0.221 ns, bound 0.522 ns
    clock_skew typ: ctrl_clk->core_clk skew max +0.250 ns ... min -0.178 ns; core_clk->ctrl_clk min -0.208 ns
    clock_skew fast: ctrl_clk->core_clk skew max +0.233 ns ... min -0.079 ns; core_clk->ctrl_clk min -0.191 ns

The control port registers are back inside their budget (0.221 ns against
the clean run's 0.502 ns). The spreads grew from global route to the routed
layout (core 0.278 to 0.457 ns), as in the earlier runs, and the check fails.

The ECO made on this layout by the ECO script of 349b933 (``make
eco-layout ECO_DIR=build/eco-trial/fcc``) swapped two hold cells as on the
other bases, and its own final report reads hold -0.027 ns at fast on the
same new path as in the clean closing run (``first_term`` to bank 2's
``A_DIN``)::

    eco: setup slow worst   0.082 ns, total negative     0.000 ns
    eco: hold  fast worst  -0.027 ns, total negative    -0.027 ns

Its sign-off (``signoff run signoff/fcc_eco.toml -D base=build/fcc -D
layout=build/eco-trial/fcc``) confirmed the miss before its DRC step ended,
so the ECO on this base does not sign off::

    FAIL  slack        28 of 30 items passed, 305 s
            fail hold/func/fast_1p32V_m40C: -0.027383 ns (at least 0), u_column_accumulator/first_term$_DFF_P_/Q to u_column_accumulator/bank[2].u_bank/u_macro/A_DIN[24]; 1 of 11365 endpoints miss, by 0.02738 ns in all
