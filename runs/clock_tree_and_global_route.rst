Clock tree, routing and the first GDS
=====================================

These runs took the placed block of the first placement (RTL as at commit
762f725, tie cells shared) through the clock tree, global and detailed
routing, repair on extracted parasitics, fill and GDS, with eight threads.
Slack is at the slow corner with routed or extracted parasitics (the kit's
extraction rules, capacitance x1.12 at slow and x0.88 at fast).

Tie cells
---------

Every constant pin had its own tie cell (6,718, mostly the ``RESET_B`` of
flops without reset, since the kit has no scan flop without one).
``repair_tie_fanout -max_fanout 8`` still made one tie per pin, so the
placement stage now groups the pins of one constant within 40 um squares
into groups of at most eight and keeps one tie per group. Ties fell to 1,354
and cells from 47,448 to 42,084; slack did not move.

Clock tree
----------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
hung afterwards from the net above the registers that capture their read
data, through a ``buf_4`` chain sized to those registers' mean arrival.
``ctrl_clk`` gets a ``buf_8`` chain at its root so that its mean insertion
delay meets ``core_clk``'s::

    cts: mean insertion delay at slow, core_clk 2.344 ns, ctrl_clk 1.597 ns   (before the root chain)
    cts: mean insertion delay at slow, core_clk 2.344 ns, ctrl_clk 2.278 ns   (8 root buffers)

The first tree failed the clock-gating check of the interpolator's queue
entries by 2.758 ns (enable from ``shot_out_ready``), and setup repair strung
30 ``buf_1`` cells on a field-combiner path (-0.581 ns). Rebuffer chains are
now removed and repaired again without buffering, which gave -0.439 ns after
the tree, hold +0.036 ns at fast. Both RTL causes were then changed (see
`RTL changes for timing <rtl_timing_fixes.rst>`_); the tree has not been
rebuilt on the changed RTL.

The project's skew report on this tree fails its 0.10 ns bound between the
two domains (placement parasitics)::

    slow: core_clk 1.940 / 2.162 / 2.535 ns, ctrl_clk 2.161 / 2.232 / 2.313 ns (min / mean / max)
          worst crossing skew -0.237 ns (into weight bank u_bank1), +0.216 ns (core_in_reset to read_data[6])
    typ:  -0.137 / +0.169 ns     fast: -0.108 / +0.131 ns

The means agree within 0.07 ns, but the spread inside ``core_clk`` (0.6 ns,
gated branches and SRAM pins) puts single pairs beyond the bound.

Global route
------------

Global routing had no overflow at the first attempt (Metal2 43%, Metal3 52%,
Metal4 12%, Metal5 27% used), so no blockage or density change was needed.
Setup fell from -0.44 ns after the tree to -2.09 ns with routed parasitics:
routed wire length was 3.92 m against 2.70 m of placed HPWL, and repair at
the tree had worked from the smaller estimate. Repair inside the incremental
router looped for about 500 iterations and stopped with GRT-0229 (an
underflow), so repair now runs between two full global routes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold fast (ns)
     - Overflow
   * - after the tree
     - -0.439 / -2.8
     - +0.036
     - -
   * - first global route
     - -2.094 / -174.8
     - -0.168
     - 0
   * - after repair, second global route
     - -1.392 / -105.7
     - -0.069
     - 0

Detailed route, repair and GDS
------------------------------

Detailed routing ended with no violations after 12 minutes (3.11 m of wire:
Metal2 0.58 m, Metal3 1.12 m, Metal4 0.38 m, Metal5 1.03 m, nothing above
Metal5). A repair stage on extracted parasitics then resized and buffered
207 instances and routed 471 nets again:

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed route
     - After route repair
   * - setup slow WNS / TNS (ns)
     - -2.123 / -31.8
     - -1.562 / -12.5
   * - hold fast / slow WNS (ns)
     - -0.025 / -0.017
     - +0.029 / +0.088
   * - router violations
     - 0
     - 0
   * - antenna nets
     - 1
     - 2

The worst path left is in the field combiner: a ``nand3_1`` (the kit's
largest NAND3) drives 0.294 pF to a load 230 um away, because the combiner's
cells spilled across the lower weight bank into the band, and over a bank
only Metal5, which runs horizontally, is free for signals. The net goes round
the 784 um bank. Keeping the combiner in its north channel at global
placement is the next step; it was not done in this session.
