First placement
===============

The flow ran from synthesis through placement on commit 762f725 with eight
threads: floorplan, macros, pins, scan flop swap, power grid, global
placement, scan stitching, then repair of slew and capacitance and detailed
placement. It took about 5.5 minutes in all, 195 s of it in global
placement.

The die is 2336.04 x 1168.02 um (2:1). Starting utilisation, cells after
synthesis buffers are removed and ties added plus macros over the core, is
51.96%. ``scripts/check_floorplan.tcl`` passes on the placed database. It
was seen to fail on a copy with one partial-sum bank turned from MX to R0::

    FAIL: u_column_accumulator/bank\[0\].u_bank/u_macro is R0, planned MX

Worst slack by class, ideal clocks, placement parasitics, ``scan_en`` low
(``build/fcc/logs/place.log``)::

    place: reg to reg into u_column_accumulator slack   0.194 ns
    place: reg to reg into u_field_combiner   slack  -0.071 ns  u_field_combiner/step[3] -> product_odd[32]
    place: reg to reg into u_shot_interpolator slack   0.569 ns
    place: reg to reg into u_register_file    slack   1.959 ns
    place: SRAM read                          slack   1.268 ns  bank[3] A_DOUT[15] -> read_register[15]
    place: SRAM address and data              slack   0.796 ns  stage0_shot[24] -> field_bank[0] A_ADDR[7]
    place: input ports                        slack   0.508 ns  shot_out_ready -> queue_count[3]
    place: output ports                       slack   1.504 ns
    wns max -0.071
    tns max -0.114

The only failing path is the combiner's step-decoded operand select into its
24 x 10 multiplier. Global placement buffered the select with a chain of
``buf_1`` cells, which cost about 1.5 ns, and the placement stage runs no
timing repair. The miss is within the 5% bound (-0.44 ns), so the RTL was not
changed. Timing repair after the clock tree is expected to remove it.

Cells grew from 37,308 to 47,448. Of the growth, 6,685 are tie cells, one for
each flop's unused ``RESET_B`` pin (the kit has no scan flop without reset),
and 3,455 are buffers. The ties take about 49,000 um2 and are shared in a
later stage.

``signoff run --early`` on this database passed lock, sdc, constrained and
exceptions (21 of 21 sdc items, 22,468 timed endpoints).

Seen in the layout picture and not acted on yet: the deflection pipe's two
stages were placed together near the west end of the macro-free band, not in
its west and east thirds as planned, so the second stage drives the east pins
across the die.
