Layout of the frozen RTL
========================

``make finish gds views`` built the block from synthesis to the GDS and the
hand-off views on the frozen RTL (commit a901e35) with the flow of commit
092b1d4, eight threads, in 65 minutes (detailed routing 23, route repair
17). The die is the frozen outline, 2343.60 x 1171.80 um. Changes against the
first routed layout: the outline fixed at freeze, rows cut under the macros,
the deflection stages placed in the west and east thirds of the band, a
shorter clock tree with leaf buffers for far sinks, a second setup repair
after legalising, 20% slew and capacitance margins in the repair stages, and
hold left to the route repair stage.

Slack is at the slow corner (setup) and the fast corner (hold), from the
flow's own two-corner session, with placement, global-route or extracted
parasitics as the stage has them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold fast (ns)
     - Other figures
   * - placement (ideal clocks)
     - +0.155 / 0
     - -
     - 41,027 cells, 667,549 um2
   * - clock tree, after repair
     - +0.156 / 0
     - +0.046
     - mean insertion 1.951 ns (core_clk), 2.013 ns (ctrl_clk); 44 leaf
       buffers for far sinks, three clock nets split
   * - first global route
     - -3.352 / -192.4
     - -0.175
     - overflow 0
   * - global route, after repair
     - -1.157 / -49.7
     - -0.209
     - overflow 0, no antenna net
   * - detailed route
     - -1.451 / -13.9 (extracted)
     - -0.193
     - 0 router violations; 7 antenna nets repaired in the stage
   * - route repair and final
     - -1.350 / -12.3 (extracted)
     - +0.036 (slow +0.210)
     - 212 hold buffers, 0 router violations, 0 antenna nets; 43,917 cells,
       758,860 um2 without fill, 57.85% of the core with macros

The worst path left is in the shot interpolator,
``stage4_fraction_x[7]`` to ``field_quantity[1].stage5_lower[15]``: the
fraction register drives 0.176 pF into a five-buffer fan-out tree (1.7 ns)
ahead of the multiply-add, and its capture clock arrives 0.20 ns before its
launch clock. The field combiner's accumulate path
(``product_even`` to ``accumulator[35]``, a three-operand 36-bit add of
about 30 gates) follows; at global route it read -3.35 ns before repair,
with two of its nets going round the lower weight bank.

The project's own checks on the final database:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Result
     - Figure
   * - ``make utilization``
     - pass
     - start 51.85% (floorplan), final 57.85%; standard cells 42.95% of the
       free core
   * - ``make scan-shift`` on final.odb
     - pass
     - 8 chains, 922 shifts
   * - ``make clock-skew`` on final.odb
     - fail
     - crossing skew at slow -0.440 ns (control row taps to core row
       shadows), +0.282 ns and -0.348 ns, against 0.10 ns; typical -0.267
       ns, fast -0.209 ns. Means differ by 0.117 ns (slow), 0.053 (typical),
       0.030 (fast). Port register spreads 0.076 to 0.290 ns, within their
       bounds.
   * - ``make xcheck``
     - pass
     - no control output unknown in 200 cycles after reset
   * - ``make check-async-pins``
     - pass
     - 5,304 flip-flops
   * - ``make check-floorplan``
     - pass
     - 490 rows and row segments, none under a macro or its halo
   * - ``make check-supply-sources`` on final.odb
     - pass
     - 360 VDD and 345 VSS feed points, as committed

Sign-off of this layout
-----------------------

``signoff run signoff/fcc.toml -j 4`` judged ``build/fcc`` as built above
(54 minutes). Verdict SIGNOFF FAIL: 24 checks passed, three failed and three
are open.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, size, structure, placement, crossings, equiv, grid,
       parasitics, bench, corners, coverage, routing, exceptions,
       constrained, sdc, macros, rtl, gatesim, mutants, goals
     - pass
     - bench figures 937, 9, 8 and 2; routed wire 3.28 m (Metal2 0.60,
       Metal3 1.20, Metal4 0.40, Metal5 1.08 m); mutants: the listed
       survivor 22 only
   * - power
     - pass
     - 52.16 mW on the workload (clock 14.62, macros 13.48, leakage 0.013)
   * - ir
     - pass
     - 0.23% (VDD, 2.8 mV) and 0.16% (VSS) at the 705 feed points of the
       assumed TopMetal2 crossings, against 2%
   * - drc
     - pass
     - the kit's deck; SRAMs as the kit's black boxes; density not checked
   * - lvs, antenna
     - fail
     - nothing found; each failed only on its stale pending row, since
       removed
   * - record
     - error
     - runs/signoff.csv did not exist yet
   * - slack
     - open
     - setup -1.350 ns at slow in func, 31 endpoints, -12.28 ns in all; hold
       met at every corner in both modes (+0.036 ns)
   * - electrical
     - open
     - 72 pins over slew and one over capacitance (300.8 of 300 fF) at slow;
       three SRAM write-enable pins over slew at typical (0.64 of 0.476 ns)
   * - clocks
     - open
     - clock-pin slew 198 ps at typical on 15 field-combiner weight
       registers, against 150 ps

The slew misses are nets that cross a macro row. The worst, an
``o21ai_1`` in the interpolator at y = 892 um driving a register at
y = 741 um (4.27 ns), lies 150 um apart in a straight line but across a
field bank, so its wire goes round the bank; the combiner's worst
(``multiply_even[14]``, an ``xor2_1``, 3.60 ns) crosses the lower weight bank
the same way. The repair stages buffer by the straight-line estimate and do
not see them. An electrical repair stage on the routed database
(repair_design with extracted parasitics, then an incremental route) was
tried in a copy: it changed 14 instances, left the same worst slews and made
setup 0.04 ns worse, so it was not committed. Buffering each such driver at
its own location on the routed wire is the next step.
