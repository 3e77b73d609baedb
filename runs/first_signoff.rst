First sign-off run
==================

``signoff run signoff/fcc.toml -D layout=build/snap_route`` judged a copy of
the first routed database, taken after detailed routing and before the
route-repair and antenna stages (flow of commit fc39109, RTL of commit
762f725), with four threads. The RTL in the work tree changed to commit
a901e35 while the run went on. Its ``rtl`` check nevertheless passed, so it
compared the sources as they were when the run started; its ``mutants``
check may have read either version. Results, in the order the tool printed them:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, size, crossings, placement, equiv, parasitics,
       corners, bench, grid, exceptions, constrained, coverage, sdc, power,
       gatesim, routing, macros, ir
     - pass
     - IR drop 0.15% (VDD) and 0.11% (VSS), fed over every TopMetal1 pin
       shape, not at the chip's TopMetal2 crossings
   * - structure
     - fail
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` constant, ``axi_wstrb`` unread.
       Both follow from the specification and are now listed under
       ``[[allow]]`` with their reasons (commit b82d4be).
   * - antenna
     - fail
     - one net, ``coarse_sums[73]`` on Metal2, ratio 200.44 of 200. The
       later antenna stage of the flow leaves none.
   * - electrical
     - fail
     - 87 pins over their slew limit at slow (worst 4.64 ns of 2.51 at
       ``u_shot_interpolator/stage3_corner00[37]``), 21 over capacitance
       (the deflection pipe's second-stage flops drive up to 379 fF of 300
       towards the east pins)
   * - slack
     - fail
     - setup -2.123 ns at slow, func (``u_field_combiner/weights[105]`` to
       ``product_even[33]``, 70 endpoints); hold -0.025 ns at fast on one
       partial-sum bank data pin
   * - clocks
     - fail
     - clock-pin slew 505 ps at typical on ten field-combiner flops (limit
       150 ps)
   * - lvs
     - fail
     - 105,694, 62,672 and 95,188 faults at the edges of the three macro
       kinds: "a wire touches its inner Metal1", one per standard-cell row
   * - rtl, mutants
     - pass
     - rtl: 14 of 17,877 compare points rest on 20,000 random cycles (the
       multiplier outputs); mutants: the listed survivor only
   * - drc
     - not finished
     - the kit's extra rules were still running when the session ended

The LVS faults have one cause. The floorplan stage makes rows across the
whole core and does not cut them at the macros, so the Metal1 rails of 396
row segments run over the ten SRAMs and touch their own Metal1. The macro stage
now cuts the rows under each macro and its halo (commit f0dab4d). The layout has
not been routed and judged again since. The project's floorplan check did not
look for this and should.
