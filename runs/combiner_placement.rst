Field combiner placement
========================

The first routed layout missed setup by 1.6 ns, mostly on field-combiner
paths whose cells lay on both sides of the lower weight bank. These runs tried
to keep the combiner in the north channel between the two weight banks, where
both banks' pins face it. All ran on the RTL of commit a901e35 with the outline
fixed at freeze (2343.60 x 1171.80 um), eight threads. Slack is at the slow
corner; at placement the clocks are ideal and only repair_design has run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Attempt
     - Commit
     - Result
   * - Placer as it is (reference)
     - 80fbfc9
     - Placed +0.155 ns. 3,284 of the combiner's cells in the band under the
       lower weight bank, 1,228 in the channel. After the clock tree and the
       first global route -3.639 ns (``product_even[0]`` to
       ``accumulator[35]``: an ``xor2_1`` into 0.141 pF on a net that goes
       round the bank), -1.066 ns after 160 repair iterations.
   * - Density cap of 10% over the band under the lower weight bank
     - not committed
     - The combiner went round the bank's east end towards the accumulator
       instead. Placed -0.459 ns (combiner multiplier), -0.358 ns
       (interpolator, pushed out of the channel).
   * - Placement region for the combiner (inclusive and exclusive)
     - not committed
     - The placer diverged (GPL-0304 with small regions, GPL-0307 with the
       combiner's alone). Its log gives the region a negative utilisation.
   * - Second placement of the combiner alone, every other cell held and
       the core outside the channel blocked
     - not committed
     - GPL-0305 (diverged). Held cells and blockages overlap, so the placer
       counts more fixed area than the core has.
   * - Combiner squeezed upright into the channel, then an incremental
       placement
     - c13ec39
     - The incremental placement skipped a placed block (GPL-0156), so the
       squeezed cells were only legalised: placed -0.435 ns, and legalising
       the clock-tree stage's repairs moved cells up to 121 um and took setup
       from +0.10 to -3.15 ns.
   * - Combiner laid out row by row at 55% in the channel's west end, held,
       the rest placed again; north channel widened from 166 to 197 um
     - 6c582bf
     - Placed -0.466 ns, largest legalisation move 86 um. Clock tree
       (2359ca3): setup +0.104 ns, hold +0.037 ns. Global routing then failed
       with 5,778 overflow (GRT-0116), wire length 4.98 m against 3.9 m
       before: nets between the accumulator, the register file and the
       combiner cross two macro rows, and the router ran them over the
       banks, where no track runs across.

The channel layout is therefore withdrawn. The flow places the combiner as
the placer puts it again, with the original split between band and channel,
and the deflection stages in their thirds (commit 80fbfc9 of
``flow/global_place.tcl``).
