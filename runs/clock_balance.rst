Clock trees balanced through their gated branches
=================================================

On the routed layout of the frozen RTL the core clock's register arrivals
spread 0.72 ns at slow, 92 to 97% of it between the branches of different
clock gates, with 11 to 19 buffer stages to a register. Crossing pairs were
skewed by up to -0.440 ns, and 0.20 ns of skew sat on the worst setup path.
An analysis of the clock tree stage's database (placement parasitics, slow)
showed the mean arrival of each gate's registers between 1.82 and 2.14 ns,
the ungated registers between 1.83 and 2.36 ns, and one gate 354 um from
the middle of its registers.

The tree stage (flow/cts.tcl) now moves each clock gate to the middle of its
registers before the tree is built, builds the tree with balanced levels,
and after the tree delays every gate branch and then every leaf that is early
against one common target, the latest gate branch's mean leaving out the
latest 2%. Each run below is the tree stage alone on the placed database of
the re-planned floorplan, judged with clock-skew at slow on placement
parasitics (arrivals midway between early and late) or with register
arrivals read in the same way as the stage reads them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tree
     - Register arrivals at slow
     - Note
   * - Tree of 092b1d4
     - mean insertion 2.048 ns (core), 2.008 ns (ctrl)
     - global route after repair -0.248 ns
   * - First balance, chains sized from their first buffer
     - 2.14 to 3.32 ns; 1% to 99% 2.23 to 2.62 ns
     - global route after repair -0.616 ns
   * - Chains sized from their second buffer, far groups from the top of
       their branch
     - core 2.216 to 2.538 ns (0.321), ctrl 2.328 to 2.688 ns (0.360);
       crossing -0.340 to +0.292 ns
     - global route after repair -0.346 / -4.1 ns
   * - Same, buffers legalised before each measurement
     - core 2.281 to 2.506 ns (0.225), ctrl 2.289 to 2.608 ns (0.319);
       crossing -0.240 to +0.183 ns
     - committed (e95dfc5)

The first balance sized a chain from the delay that its first buffer added.
That buffer also takes the load off the driver above it, so it added as
little as 0.03 ns, and the chains then overshot by up to 1 ns. One gate's
chain ended in a buf_1 that an SRAM's clock tap also hung on:

::

     3    0.125    0.792    0.608    1.742 ^ u_field_combiner/u_weights_gate/clkbuf_balance10515805/X (sg13g2_buf_1)

Chains are now sized from their second buffer, SRAM taps are taken ahead of a
gate's chain, and leaf chains use buf_4, whose last stage drives the
registers.

The latest registers were a group of the combiner's ``middle_row`` and
``middle_column`` registers, placed about 500 um from the rest of the weight
gate's branch. The builder hung them on a branch net whose far end gave their
leaf buffer an input slew of about 1 ns:

::

     4    0.265    0.049    0.123    2.320 ^ clkbuf_5_23__f_u_field_combiner/weights_clock/X (sg13g2_buf_16)
     1    0.005    0.057    0.668    2.988 ^ u_field_combiner/clkbuf_branch_leaf3415654/X (sg13g2_buf_16)

Such groups now hang from the top of their branch, below the gate, through
repeaters every 200 um, and are then delayed like any early leaf.

Detailed placement after the stage moved the balance buffers off their
planned places and widened the spread from 0.24 to 0.32 ns, so each round
of the balance is legalised before it is measured.

What was not reached: the control clock's spread (0.319 ns) is still above
the 0.25 ns bound, and the crossing skew above 0.10 ns, on placement
parasitics. The routed figures are in the record of the closing run.
