Floorplan re-planned from the data flow
=======================================

On the layout of the frozen RTL the shot interpolator and the field combiner
both straddled the lower north macro row. The north channel between the two
north rows was 165 um high and held only part of each unit, and the rest sat
in the band below. Field-bank read data, the interpolator's fraction fan-out
and the worst slews crossed that row. Placement read +0.155 ns and the first
global route -3.352 ns, so the loss was in the detours, not in the logic.

The new floorplan (doc/specification.rst, Floorplan) moves the deflection
band to the north edge and gives each bank group its own channel: the weight
banks stand just above the partial-sum block with a 161 um channel for the
combiner, and the field banks get a 441 um channel for the interpolator, with
the south-east region below them for the density ingest and the register
file. The macro stage prints:

::

    macros: band 130.70 um, combiner channel 160.94 um, interpolator channel 440.66 um, south-east region 347.76 um
    macros: corridor 214.88 um beside the weight banks, 125.76 um beside the partial-sum banks

The same runs carry the replicated x-fraction registers of the interpolator
(one copy per field quantity), which the RTL gained at the same time.

First run: the interpolator's output queue in the band
------------------------------------------------------

With the band left open, global placement put the interpolator's output
queue into it, above the upper field banks, next to the shot output pins.
check-floorplan's unit regions read:

::

    FAIL: u_column_accumulator      87137 um2 of cells,   7.2% outside accumulator and south_east and corridor (at most 5%), such as u_column_accumulator/_6102_ at (1020, 497)
    FAIL: u_register_file           97920 um2 of cells,  20.5% outside south_east and corridor (at most 15%), such as u_register_file/place15003 at (1267, 550)
    FAIL: u_shot_interpolator      286670 um2 of cells,  22.6% outside interpolator and corridor (at most 10%), such as u_shot_interpolator/place14844 at (1210, 1075)

Placement slack was -0.03 ns (ideal clocks) on a density-ingest multiplier.
The band is now soft-blocked like the mouths between neighbouring banks, and
the deflection registers are placed into it after global placement. That run
was stopped after placement, and its clock tree stage failed on a script
edit made while it ran.

Second run: soft-blocked band
-----------------------------

The band then holds only the deflection stages. The clock tree of this
comparison is the committed one of 092b1d4, so that the floorplan alone is
judged at global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen RTL's layout (092b1d4)
     - Re-planned floorplan
   * - Placement, worst slack (ideal clocks)
     - +0.155 ns
     - +0.31 ns
   * - First global route, worst / total
     - -3.352 / -192.4 ns
     - -1.409 / -55.4 ns
   * - After repair at global route
     - -1.157 / -49.7 ns
     - -0.248 / -3.3 ns
   * - Global route overflow
     - 0
     - 0
   * - Global route wirelength
     - 4,061,217 um
     - 3,882,816 um
   * - Cells after global route
     - 43,616
     - 43,527

The worst paths at global route are now spread over the units and lie within
0.25 ns of zero: the combiner's multiply (``operand_sum_odd`` to
``product_odd``, 34 logic levels), the interpolator's stage-5 multiply-add
and output queue, the accumulator's term registers and the density ingest's
multiplier. The interpolator's fraction fan-out is gone from the list. The
combiner's accumulate (``accumulator[35]``) reads +0.025 ns, 0.273 ns from
the worst.

check-floorplan's unit regions on the placed database:

::

    ok:   region accumulator  (15 209) to (899 391), 157063 um2 of rows
    ok:   region combiner     (15 764) to (1005 905), 135577 um2 of rows
    ok:   region interpolator (1005 484) to (2328 905), 550705 um2 of rows
    ok:   region south_east   (899 8) to (2328 345), 481017 um2 of rows
    ok:   region corridor     (899 8) to (1005 905), 94843 um2 of rows
    ok:   region corridor     (810 602) to (1005 905), 58692 um2 of rows
    ok:   region band         (15 1044) to (2328 1164), 272031 um2 of rows
    ok:   u_column_accumulator      87118 um2 of cells,   0.0% outside accumulator and south_east and corridor (at most 5%)
    ok:   u_density_ingest          91712 um2 of cells,   0.0% outside south_east and corridor (at most 5%)
    ok:   u_register_file           98255 um2 of cells,   8.8% outside south_east and corridor (at most 15%)
    ok:   u_field_combiner          77422 um2 of cells,  12.0% outside combiner and corridor and interpolator (at most 15%)
    ok:   u_shot_interpolator      287660 um2 of cells,   4.7% outside interpolator and corridor (at most 10%)
    ok:   u_deflection_pipe         18333 um2 of cells,   7.7% outside band (at most 10%)

The cells outside their regions are the registers, buffers and small logic
at the ends of planned buses. The combiner's node registers (``sums``,
``input_row``) sit beside the accumulator's outputs in the accumulator
channel, and its ring-rule logic (``middle_row``, ``late_row``,
``output_row``) beside the shot sideband pins in the south-east. Its writes
go to the field banks, whose pins face the interpolator's channel, so that
channel counts as one of its regions. The register file's stripe settings and
order counter sit in the interpolator's channel, reached by AXI4-Lite from the
south. The interpolator's output queue stands in the gap between the upper
field banks, and some deflection buffers below the band's mouth. The limits
per unit are set from these causes with a few points of margin. On the CI
run's placement at four threads (e95dfc5 with the pipelined accumulate) the
combiner read 11.3% and the register file 7.2%.

What was not checked: the figures above come from global-route parasitics;
detailed routing, extraction and sign-off of this floorplan are in the runs
that follow.
