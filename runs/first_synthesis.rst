First synthesis
===============

The first synthesis of the complete RTL (ORFS, hierarchical, slow-corner
libraries, area script, 8.70 ns) was run at ``ROW_TAPS`` = 9 and again at 7,
the smallest count that the plan allows. Cells by unit, from Yosys's
``stat`` at 9 taps and from ``build/fcc/reports/synth_cells.rpt`` at 7 taps:

.. list-table::
   :header-rows: 1

   * - Unit
     - 9 taps
     - 7 taps
     - Flops (7 taps)
     - Area at 7 taps (um2)
   * - density ingest
     - 8,657
     - 7,059
     - 460
     - 87,097
   * - column accumulator
     - 5,500
     - 5,531
     - 564
     - 74,739
   * - field combiner
     - 4,678
     - 4,693
     - 459
     - 64,729
   * - shot interpolator
     - 16,060
     - 16,033
     - 2,274
     - 246,669
   * - register file
     - 3,845
     - 3,710
     - 1,165
     - 77,720
   * - deflection pipe
     - 259
     - 261
     - 258
     - 12,708
   * - total
     - 39,182
     - 37,308
     - 5,184
     - 563,988

Seven taps remove one 17 x 12 multiplier with its pre-add and 96 flops, and
come nearest the 31,000 cells of the requirements, so ``ROW_TAPS`` is 7 from
commit 2b67378.

The design stays 6,300 cells (20%) above 31,000. Its standard-cell area of
0.564 mm2 is inside the plan's estimate of 0.55 to 0.6 mm2, so the count,
not the area, is what differs. The kit has no full-adder cell, so every
adder and multiplier is built from two-input XOR, NAND and NOR gates, and
the nine 17 x 9 interpolation multiply-adds and the 16 x 16 dose product take
about 8,500 of the interpolator's cells. Nothing was padded or cut to move the
count.

The locked planned size is 62,000 cells, twice the requirements' figure. It
is listed as a project item in signoff/pending.
