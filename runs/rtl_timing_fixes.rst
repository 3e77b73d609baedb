RTL changes for timing after the first clock tree
=================================================

The first clock-tree and global-route runs (see `clock tree and global
route <clock_tree_and_global_route.rst>`_) showed three paths whose cause
lies in the RTL. Each was changed and the placement rerun from synthesis on
the changed RTL with four threads, with the flow of commit fe1a8bc (before
tie cells were shared).

Field combiner operand select
-----------------------------

The step register decoded the weight and partial-sum selects of both
multipliers, 68 select inputs in all, in the same cycle as the 24 x 10
multiply. Placement buffered those nets with ``buf_1`` chains (-0.071 ns),
setup repair after the tree strung 30 ``buf_1`` cells on one of them
(-0.581 ns), and with routed parasitics the path reached -2.09 ns at global
route::

    cts: setup slow worst  -0.581 ns  u_field_combiner/step[3] -> accumulator[35]
    global_route_first: setup slow worst  -2.094 ns

The selected operands are now registered (68 flops) and the multipliers start
from registers. The product, accumulation, limiting and offer steps move one
cycle later, so the schedule has eleven steps and the row and column of a
node are carried one stage further. A node still takes eight cycles.

Shot interpolator output buffer
-------------------------------

The clock-gate enables of the ten queue entries and of the output register
followed ``shot_out_ready`` through the buffer's full and empty logic. After
the tree the gates sit close to the clock root, so the gating check failed by
2.758 ns before repair::

    cts_tree: setup slow worst  -2.758 ns  (clock gating check, queue_entry[0].u_entry_gate)

Every result is now written into the entry at the write pointer whenever it
arrives, which needs no ``shot_out_ready`` (the entry there is always free
when a result arrives, because at most eleven shots are inside). The output
register loads through its D input instead of a clock gate.

Column accumulator term value
-----------------------------

The value operand of each term multiplier was selected by a register in the
same cycle as the 20 x 12 multiply. It was +0.194 ns at the first placement
and -0.062 ns in the placement after the combiner change, which only moved
cells. The value is now registered a cycle ahead, as the coefficient
already was (40 flops).

Result
------

Bench, coverage and mutants pass on the changed RTL with the same figures
(937 shots per 1000 cycles, latency 9). Placement from synthesis, slow
corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path class
     - Before (first placement)
     - After
   * - density ingest
     - +0.750
     - +0.382
   * - column accumulator
     - +0.194
     - +0.525
   * - field combiner
     - -0.071
     - +0.392
   * - shot interpolator
     - +0.569
     - +0.311
   * - SRAM read
     - +1.268
     - +1.267
   * - SRAM address and data
     - +0.796
     - +0.853
   * - input ports
     - +0.508
     - +0.269
   * - worst
     - -0.071
     - +0.269 (``shot_out_ready`` into the output register's D input)

Synthesis grew from 37,308 to 37,423 cells. The clock tree and routing have
not been rerun on the changed RTL.
