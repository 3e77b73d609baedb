Design review
=============

The plan was reviewed against the requirements before design work began, and
again after its first corrections. The routed layout of the frozen RTL was
reviewed later, and its findings follow the plan's. Every fault found is listed below with its
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs, and their results
are kept in the runs records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Because ``shot_in_ready`` is registered, a shot in cell row 21 can be
       taken while coarse row 22 is still being written. It then waits inside
       for up to two density rows (about 1,900 cycles against a limit of 10)
       or reads a ring slot that still holds row 13.
     - high
     - Registered sidebands ``shot_in_row_limit`` (out) and
       ``shot_in_row_floor`` (in). The source offers only shots within the
       limit, and no taken shot waits. A shot outside [floor, limit] leaves
       uncorrected, sets ``ORDER_ERROR`` and counts in ``ORDER_COUNT``.
     - ``+test=order``
     - bench passes (d91533f)
   * - 2
     - If a ring row may be overwritten only after the last taken shot has
       moved past it, a stripe whose first shot is in row 20 stops at row 8.
       The combiner waits for a shot that waits for row 21. A jump from row 30
       to row 40 stops a stripe in the same way.
     - high
     - Row *j* may be written once *j* <= floor + 7, and the source keeps the
       floor within six rows of its next shot.
     - ``+test=edges``, ``+test=order``
     - bench passes (d91533f)
   * - 3
     - Coarse row *j* completes only at density row 2\ *j* + 4, so rows H-2
       and H-1 are never emitted and their shots wait forever. At a stripe
       start, rows 0 and 1 add onto old sums, and rows -2 and -1 are emitted.
     - high
     - Stripe height register. The first term of each coarse row is written,
       not added. Only rows 0 to H-1 are emitted, rows H-2 and H-1 by a flush
       after the last density row. Density is zero beyond every edge.
     - ``+test=stripes``
     - bench passes (d91533f)
   * - 4
     - With asynchronous assertion, ``ctrl_rst_n`` falling 0.5 ns before the
       core edge that takes a weight write lets the core sample a half-cleared
       request. Static timing does not see this path.
     - high
     - Each reset is asserted and released through a synchroniser of its own
       domain. The core's reset state reaches the control domain through a
       core-domain flop.
     - ``+test=core_reset``, ``+test=ctrl_reset``, ``+test=both_resets``,
       sign-off timing
     - bench passes (d91533f); sign-off timing of the layout of 092b1d4
       meets hold at every corner in both modes, including the reset
       paths; setup is open (signoff/pending)
   * - 5
     - A shot in cell column 127 needs column 128. The 7-bit column plus one
       wraps to 0 and blends in a node 127 pitches away, without a flag.
     - medium
     - In the last column and the last row the missing corners repeat the
       last node.
     - ``+test=stripes``
     - bench passes (d91533f)
   * - 6
     - With a registered ready, each credit is held for the latency plus two
       cycles. A 9-entry output buffer allows only 818 to 900 shots per 1000
       cycles against 937.
     - medium
     - Output buffer of latency plus two, 11 entries. The specification
       derives the credit round trip.
     - ``+test=workload`` (``shots_per_kcycle``), ``+test=backpressure``
     - bench passes (d91533f)
   * - 7
     - Only the column pass decimates, so field nodes are one density pitch
       apart in x and two in y. With one pitch register, y = 20 density
       pitches maps to coarse row 20 instead of 10.
     - medium
     - Separate ``X_SHIFT`` and ``Y_SHIFT``.
     - ``+test=stripes``
     - bench passes (d91533f)
   * - 8
     - Twenty row multipliers in parallel (four bases, five coefficients)
       bring the plan to about 40,000 to 45,000 cells against 31,000, because
       the kit has no full-adder cell.
     - medium
     - One multiplier per distinct row coefficient, shared by the four bases
       in four cycles of every node interval. Size still follows the tap
       count, and throughput does not.
     - First synthesis, cell count by unit (runs records)
     - done: 37,308 cells at seven taps (2b67378), 20% over 31,000 at the
       planned area
   * - 9
     - Sign-off assumes aligned clock pins. If the core tree (about 4,500
       flops and ten SRAMs) and the control tree (about 800 flops) differ in
       insertion delay by D, the crossings are signed off with a skew D that
       the chip does not reproduce.
     - medium
     - Both trees built to one insertion delay. The project's own skew script
       bounds core-to-control register skew. The integration notes ask for
       aligned pins.
     - Clock tree run with the skew script at slow, typical and fast
     - fails: on the routed base of release 1.2 (closing run of 3960d18,
       runs/closing_run_1_2.rst) the means differ by 0.054 ns at slow
       (0.099 ns typical, 0.122 ns fast), and single crossing pairs reach
       +0.397 / -0.314 ns at slow against 0.10 ns (release 1.1: 0.029 ns,
       +0.301 / -0.364 ns); listed in signoff/pending
   * - 10
     - A block signed off at 3% static drop per rail, plus the chip's own
       drop, leaves the cells beyond 3%.
     - medium
     - The block takes 2% (the specification's limit) and the chip 1%. The
       integration notes state the chip's share and the assumed TopMetal2
       pitch.
     - Sign-off IR drop with sources at the assumed TopMetal2 crossings
     - passes on the layout of 092b1d4: 0.23% (VDD) and 0.16% (VSS) at
       705 feed points, against 2%
   * - 11
     - At a stripe start the row limit is 0, which is a legal row. A row-0
       shot is then accepted before rows 0 and 1 exist and is corrected with
       the previous stripe's field.
     - high
     - Registered output ``shot_in_row_limit_valid``, low until rows 0 and 1
       are written. A shot taken while it is low is an order error.
     - ``+test=order``
     - bench passes (d91533f)
   * - 12
     - When a stripe's last shot lies well before its last row, or a stripe
       has no shots, the floor stays low. The combiner stops at row floor + 8
       and density never finishes.
     - high
     - Source rule: floor 127 once the last shot is taken, or from the start
       of a stripe without shots, and the next stripe's floor presented
       before its start.
     - ``+test=edges``
     - bench passes (d91533f)
   * - 13
     - A new stripe can be started while rows H-2 and H-1 are still being
       emitted (2,048 cycles), which clears the row counters under nodes that
       are still moving.
     - high
     - ``STATUS.BUSY`` stays high until the last field node is written and no
       shot is inside. A start while busy is ignored and sets
       ``START_ERROR``.
     - ``+test=stripes``, ``+test=registers``
     - bench passes (d91533f)
   * - 14
     - Skew between the two clock pins is neither bounded nor signed off. A
       ``ctrl_clk`` arriving 150 ps late breaks a core-to-control hold check
       signed off at zero slack, and the chip's timing model of the block does
       not contain that path.
     - medium
     - A bound of 0.10 ns in the integration notes, added to the setup and
       hold uncertainty between the clocks in both directions.
     - SDC uncertainty between the clocks, sign-off timing
     - in the SDC since 762f725; sign-off timing of the layout of 092b1d4
       meets hold across both clocks at every corner
   * - 15
     - Weight writes change a stripe in progress, because the weights are not
       shadowed. The 256 tiles fill both weight banks.
     - medium
     - Window accesses complete with SLVERR and have no effect while
       ``BUSY`` is high.
     - ``+test=registers``
     - bench passes (d91533f)
   * - 16
     - An asynchronous clear, even after a synchronised assertion, changes
       flops that feed the other domain or SRAM pins at a time that no timing
       check covers, because clear-to-output arcs are not timed.
     - medium
     - Every register is reset synchronously through its D logic, so entering
       and leaving reset are ordinary timed paths. A project script checks
       that no flip-flop's asynchronous set or reset pin in the synthesized
       netlist is driven by anything but a constant.
     - ``make check-async-pins`` (``scripts/check_async_pins.py``) on the
       synthesized netlist
     - passes, 5,182 flip-flops (762f725)

The routed layout of the frozen RTL was reviewed in the same way. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 17
     - The shot interpolator and the field combiner straddle the lower north
       macro row. Field-bank read data, the fraction fan-out and the worst
       slews cross it, and 3.5 ns of setup are lost between placement
       (+0.155 ns) and the first global route (-3.352 ns).
     - high
     - Floorplan re-planned from the data flow: deflection band along the
       north edge, one channel per bank group, the south-east region for the
       density ingest and the register file, pins of every bank facing its
       unit.
     - ``make check-floorplan`` (unit regions), run record of the re-planned
       floorplan
     - fixed (08de4f4): first global route -1.409 ns, after repair -0.248 ns
   * - 18
     - The core clock tree spreads 0.72 ns over its gated branches, with 11 to
       19 buffer stages to a register, and crossing pairs are skewed by up to
       -0.440 ns at slow. 0.20 ns of skew sits on the worst setup path.
     - high
     - Clock gates moved to their registers, the tree built with balanced
       levels, far register groups fed from the top of their branch through
       repeaters, and every early gate and leaf delayed to one common target
       by a chain of small buffers.
     - ``make clock-skew`` (crossing bound and a 0.25 ns spread bound)
     - open after three attempts (e95dfc5, 2c874ae, and the patch in
       runs/clock_skew_third.rst, judged at global route only): clock-pin
       slew 128.5 ps and port registers within 0.281 ns of the mean, met at
       sign-off, but routed spread 0.711 ns (core) and 0.334 ns (ctrl) at
       slow and crossing +0.353 / -0.431 ns (fourth closing run, 3c4b1a4;
       the fifth, a08bec6, gave the same figures); listed in signoff/pending
   * - 19
     - The interpolator's ``stage4_fraction_x`` drives 0.176 pF through a
       five-buffer tree (1.7 ns) into the six multiply-adds of stage 5.
     - high
     - One copy of the fraction register per field quantity.
     - bench, coverage, mutants, sign-off equivalence
     - fixed (4ac6c19): the path is gone from the worst paths at global route
   * - 20
     - The combiner's three-operand 36-bit accumulate is the second class of
       setup misses.
     - medium
     - Registered pair sum, the accumulate one step later, operands held while
       a node waits for its offer.
     - global route report, bench, coverage, mutants
     - fixed (a450af3): at the first closing run the accumulate is off the
       list of failing paths
   * - 21
     - No run freezes the field combiner, so its freeze branch is the one
       uncovered branch.
     - medium
     - Directed phase of ``+test=edges`` with the field ring full and the floor
       held.
     - ``+test=edges``, coverage
     - fixed (bfa2020): 216 of 216 branches
   * - 22
     - The pending row on the locked cell count is not a miss: the lock's
       62,000 cells are the size check's planned size.
     - low
     - The size at freeze and its reason are stated in the specification, and
       the row is withdrawn.
     - specification, RTL freeze
     - fixed (08de4f4)
   * - 23
     - ``make signoff``, the definition of signed off, has never run end to
       end in one command.
     - medium
     - The closing run is one ``make signoff`` from a clean checkout with an
       empty build folder.
     - run record of the closing run
     - done five times; the fourth (clone of 62f0ac7 fast-forwarded to
       3c4b1a4 before its sign-off step) gave SIGNOFF PASS, 30 checks, with
       the own clock-skew check failing; the fifth (clone of a08bec6, which
       signs off the ECO revision too) gave the same for the base, and its
       ECO step ran again after fast-forwards of the ECO's script and records
       (runs/closing_run.rst); for release 1.1, one run of a clean checkout
       of 68a0c84, not stopped or fast-forwarded, built and signed off both
       revisions (runs/closing_run_1_1_release.rst)

These plan figures were recomputed in the review and hold:

- The partial-sum schedule, four read-modify-writes in eight port cycles
  with no read overtaking a pending write.
- The four corners of every cell in four different field banks.
- The shot latency of 9 cycles.
- The SRAM read paths at the slow corner. The worst read of 6.69 ns on a
  512x32 bank leaves about 1.3 ns after uncertainty and derating.
- The read-add-write loop of the partial sums, with about 4 ns of slack.
- The two deflection segments, the path from shot to bank address, the port
  budgets and the pin count of every edge.

One plan figure was low and has been corrected. The address hold of the SRAMs
at the slow corner reaches 1.38 ns, not 1.1 ns.

Review of the clock-tree rebuild
--------------------------------

The job that rebuilds the clock trees of both clocks on the release-1.0
placement (release 1.1) was reviewed for its targets and budgets, checked
against each other and against what the kit, the flow and the frozen parts
allow. Its findings follow, numbered on from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 24
     - The ECO hangs each new flop only on a leaf of the flop's own gated
       clock with at most seven sinks. A tree that fills its leaves to the
       fanout limit of eight leaves no place, and the ECO stops or takes a
       far leaf; in release 1.0 a flag flop hung 113 um away, with hold
       +0.008 ns.
     - medium
     - Every leaf of the tree takes at most seven sinks
       (``tree_leaf_size`` in flow/clock_tree.tcl), so every leaf of every
       gated clock keeps a place. The ECO reports each new flop's distance
       to its leaf buffer and its chain neighbours.
     - ECO layout of the release-1.1 closing run (eco report)
     - the ECO step of the closing run of 68a0c84 put all fourteen flops on
       leaves of their own clocks, 8.0 to 140.2 um from their leaf buffers
       (three on one leaf 122 to 140 um away) and 10.9 to 115.5 um from
       their chain neighbours; hold on the ECO's paths is mended on the
       routed layout (runs/eco_routed_hold.rst), and the revision signs off
       (runs/closing_run_1_1_release.rst)
   * - 25
     - A tree-cell budget that assumes about 700 full leaves leaves no room
       for gate buffers and repeaters across 2.3 mm.
     - medium
     - Budget of 1,500 tree cells (buffers, inverters and balance cells;
       gates not counted).
     - tree stage of the release-1.1 closing run
     - met: 1,236 tree cells (914 leaves, 5.9 sinks each), against 2,408 in
       release 1.0 (closing run of 68a0c84)
   * - 26
     - A clock-power target without a basis cannot be checked.
     - low
     - Basis: report_power at typical on the extracted final database with
       default activity (``make clock-power``), clock group split into the
       internal power of tree cells and gates and the switching of clock
       nets, before and after; total power per revision against release
       1.0's 54.21 and 54.32 mW on the workload.
     - ``make clock-power`` on both layouts; sign-off power
     - met: clock group 7.35 mW of 43.22 mW on the workload (release 1.0:
       18.25 of 54.21 mW); at typical with default activity 8.83 mW, tree
       cells 4.06 mW internal and 4.40 mW switching (release 1.0: 21.89 mW,
       14.05 and 7.40); closing run of 68a0c84
   * - 27
     - Routed arrivals differ from global route by a standard deviation of
       0.054 ns, so a tree that meets the spread at exactly 0.25 ns at global
       route misses once routed; and later stages still allowed clock nets on
       Metal2.
     - medium
     - Each tree judged at global route with global-route parasitics by the
       project's clock-skew check (``make clock-skew-global-route``); route
       in detail only within the bounds by 0.05 ns. The tree's nets above the
       leaves are held on Metal4 and Metal5 in every stage from the tree on.
     - clock-skew-global-route on the trials and the closing run
     - not met: at global route the tree of release 1.1 (closing run of
       68a0c84) read core 0.278 ns and control 0.250 ns spread, crossing
       +0.246 / -0.159 ns at slow, outside the bounds; it was routed all the
       same, since no tree of this release reached the bounds there. The detail-route stage still lets its own diode
       round take clock nets on Metal2 and Metal3 (its script was not changed,
       so as not to route again); route repair, antenna and final repair hold
       Metal4 and Metal5
   * - 28
     - ``make signoff`` fails on any own step that fails, so a release with a
       listed miss cannot also exit 0.
     - low
     - The closing run exits 0, or under the fallback fails only on the
       listed steps, as build/signoff/summary.txt shows.
     - closing run of release 1.1, 68a0c84 (runs/closing_run_1_1_release.rst)
     - met under the fallback: ``make signoff`` from a clean checkout of
       68a0c84 gave SIGNOFF PASS on both revisions and failed only on the
       listed clock-skew steps (``clock-skew`` of the base, and
       ``eco-revision`` through its own ``clock-skew`` step). The clean
       run of 349b933 before it had failed on port skew, since its tree
       stage chose cells in handle order (runs/closing_run_1_1_clean.rst);
       the tree stage visits cells by name since cfc9d21

Defects found after the freeze of release 1.1
---------------------------------------------

Directed tests at the ports found four defects in the frozen RTL, present in
both revisions, and one check missing from the ECO revision's sign-off. The
RTL was changed after freeze for them (runs/rtl_repairs_1_2.rst). The first
closing run of the repaired RTL then found two faults in the flow's final
repair stage (runs/closing_run_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 29
     - Between two stripes the source presents the next stripe's first floor
       before the start, and a shot offered then is taken in order against
       the previous stripe's limit and corrected from its overwritten rows.
     - high
     - A sampled floor of 127 closes the row limit until the next stripe
       start, and the source keeps the floor at 126 or below while shots
       remain. A shot taken at a floor of 127, or at the edge that lowers the
       floor, is not in order.
     - ``+test=stripe_gap`` (in the ``+test=framing,...`` run)
     - bench passes on both revisions (4ec93a1); the test fails on
       the RTL of 4bb0ebf (runs/rtl_repairs_1_2.rst)
   * - 30
     - A START written during a core reset, or in the first cycle after it,
       is answered OKAY and has no effect.
     - high
     - A START waits for the core's answer: SLVERR with no effect while
       ``STATUS.CORE_RESET`` reads 1 or when the reset swallowed it, OKAY
       once the stripe has started or ``START_ERROR`` is set.
     - ``+test=start_in_reset``
     - bench passes on both revisions (4ec93a1); the test fails on
       the RTL of 4bb0ebf (runs/rtl_repairs_1_2.rst)
   * - 31
     - A write that the master withdrew at a control reset, with the slave's
       ready high, still takes effect.
     - medium
     - Writes and reads act only at the AXI handshake.
     - ``+test=withdrawn_write``
     - bench passes on both revisions (4ec93a1); the test fails on
       the RTL of 4bb0ebf (runs/rtl_repairs_1_2.rst)
   * - 32
     - A ``WIN_WDATA_HI`` write cut by a core reset is answered OKAY while
       the bank keeps the old word.
     - medium
     - The combiner finishes and reports a bank access even in a core
       reset, and the response is OKAY exactly when the bank was written.
     - ``+test=window_in_reset``
     - bench passes on both revisions (4ec93a1); the test fails on
       the RTL of 4bb0ebf (runs/rtl_repairs_1_2.rst)
   * - 33
     - The four-state check and the asynchronous-pin check are not run on
       the ECO revision's RTL and netlist.
     - medium
     - ``make eco-signoff`` runs ``xcheck`` on the patched RTL and
       ``check-async-pins`` on the ECO netlist, each a step of its summary.
     - ``make signoff`` (ECO summary)
     - both steps pass on the ECO revision of the closing run of release
       1.2 (runs/closing_run_1_2.rst)
   * - 34
     - ``repair_design`` in the final repair stage splits nets that the
       antenna stage's diodes take over the fanout limit, with
       ``sg13g2_buf_1`` cells sized without their routed wire; on the core
       reset tree they drove 0.23 to 0.25 pF, and setup fell from +0.246 to
       -0.919 ns once routed.
     - high
     - Buffers that ``repair_design`` adds in that stage take
       ``sg13g2_buf_8``.
     - closing run of release 1.2
     - met: setup +0.294 ns at sign-off (runs/closing_run_1_2.rst)
   * - 35
     - The tree stage sizes its buffers on global-route estimates. A routed
       net below the origin_x gate's drive buffer read 0.63 ns of slew at
       slow, and its port registers arrived 0.537 ns after the ctrl_clk
       mean, over sign-off's 0.522 ns.
     - high
     - The final repair stage gives tree buffers above the leaves whose
       sinks read over 0.40 ns of slew at slow the next larger size.
     - closing run of release 1.2
     - met: port registers within 0.304 ns of the ctrl_clk mean at slow
       (sign-off, runs/closing_run_1_2.rst)
