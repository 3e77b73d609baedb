RTL repairs after the freeze of release 1.1
===========================================

Directed tests at the ports of ``fcc`` found four defects in the register file
and the shot interpolator, present in both revisions. Each was repaired in
bac0a97, and four directed bench tests were added (066c25a, with the
existing checks brought to the repaired behaviour in f1444c0 and 6f6373a).
The tests run in one simulation with ``+test=framing`` (4ec93a1), since the
sign-off's design check allows at most twelve bench runs. The ECO patch
needed one context line changed and applies with no fuzz.

The failing runs below are ``signoff run --only bench`` on a scratch tree
with the bench of 4ec93a1 and the RTL and ECO patch of 4bb0ebf (before the
repair), one run for each new test. The passing runs are ``make test`` and
``make eco-test`` of 4ec93a1.

Shot offered between stripes
----------------------------

The row limit and its valid were cleared only by a stripe start and a core
reset. After a stripe's last shot the source presents the next stripe's
first floor before software starts it, and a shot offered then was taken in
order against the previous stripe's limit and corrected from its rows. The
interpolator now closes the limit when it samples a floor of 127, which the
source drives once a stripe's shots have all been taken, and keeps it closed
until the next stripe start. The source keeps the floor at 126 or below while
shots remain. A shot taken at a floor of 127, or at the edge that lowers the
floor, is not in order. Before the repair (``+test=stripe_gap``)::

    next stripe's first floor presented with no start: limit 1 valid 1 between stripes after the floor fell to 0
    shot in row 0 meant to be out of order was in order (floor 0, before 0, limit 1)
    a shot taken at the edge that lowers the floor is not in order: shot a25e656321169456 taken at cycle 13863
        (not in order): output a0176560c4169312, expected a25e656321169456
    BENCH FAIL: 10 errors in test stripe_gap

After it: ``stripe gap: 297 shots, 4 not in order``.

START around a core reset
-------------------------

A START taken from one edge after the core reset began until the first edge
after it ended was answered OKAY and lost, because the core domain followed
the command toggle in reset without acting on it. A START now waits for the
core's answer, as a window access does. It is refused with SLVERR while
``STATUS.CORE_RESET`` reads 1, and answered SLVERR with no effect when the
core reset swallowed its command; the wait for an answer ends once the core
reset has lasted three edges. Before the repair (``+test=start_in_reset``)::

    start taken 1 edges into a core reset of 12 cycles: response 0, expected SLVERR
    ...
    start taken 8 edges into a core reset of 12 cycles: response 0, expected SLVERR
    BENCH FAIL: 10 errors in test start_in_reset

After it::

    start across a core reset of 12 cycles: CORE_RESET read 1 3 to 14 edges after it began;
        5 started and ended by it, 14 refused, 3 started after it
    start across a core reset of 4 cycles: CORE_RESET read 1 3 to 6 edges after it began;
        5 started and ended by it, 6 refused, 3 started after it

A START that is not refused is now answered one ``ctrl_clk`` cycle after it
is taken, when ``BUSY`` already reads 1.

Transfers withdrawn at a control reset
--------------------------------------

The register file acted on its own ready alone. A write offered when the
control reset began, and withdrawn by the master before any handshake, still
started a stripe, cleared a flag or wrote a weight word. Writes and reads now
act only at the handshake. Before the repair (``+test=withdrawn_write``)::

    START withdrawn at a control reset: STATUS 00000001 and 7 density beats taken after a withdrawn start
    STATUS clear of START_ERROR withdrawn at a control reset: register 004 reads 00000000, expected 00000400
    WIN_WDATA_HI write withdrawn at a control reset: weight word reads 89e6bff762faf0f after a withdrawn write,
        expected the old 761940089d050f0
    BENCH FAIL: 3 errors

Window write cut by a core reset
--------------------------------

A ``WIN_WDATA_HI`` write taken one or two edges after a core reset began was
answered OKAY, while the core dropped the request in reset and the bank kept
its old word. The combiner now finishes and reports a bank access even in a
core reset, the register file's answer toggle is cleared by the control reset
only, and the response is OKAY exactly when that answer arrived, SLVERR
otherwise. Before the repair (``+test=window_in_reset``)::

    window write taken 1 edges after the core reset began: OKAY, word 5a37c280edca4f1, expected the new a8c03e7f92d5401
    window write taken 2 edges after the core reset began: OKAY, word 761d4f081dc51ff, expected the new 89e6b9f7023aa04
    BENCH FAIL: 2 errors

After it: ``window write across a core reset of 4 cycles: edges -10 to 8, 13
written with OKAY, 6 refused with SLVERR``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - RTL of 4bb0ebf, bench of 4ec93a1
     - 4ec93a1
   * - Four new tests, base
     - each fails
     - pass
   * - Bench, coverage, mutants (``make test``)
     - bench fails (the existing runs too, on the repaired rules)
     - 12 of 12 runs; lines and branches 100%; mutants 29 of 30, control
       20 of 20
   * - ECO revision bench and coverage (``make eco-test``)
     - not run
     - 12 of 12 runs, coverage passes
   * - Four-state check, base and ECO RTL (``make xcheck``)
     - not run
     - passes on both

The synthesised base has 37,677 cells, eight more than before. The layout
and sign-off of both revisions are in the closing run of release 1.2.

Not checked here: gate-level simulation, equivalence and timing, which come
with the closing run. The scratch runs on the old RTL used a copy of
design.json with the four tests as separate runs; that copy was not
committed.
