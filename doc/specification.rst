Specification
=============

The FCC engine corrects the dose and position of every shot of the mask
writer for fogging and resist charging. Both effects are convolutions of
pattern density with kernels a millimetre wide. The engine approximates them
together with four separable Gaussian basis kernels. Density is filtered with
each basis, the four filtered maps are combined into a correction field with
weights that vary slowly across the plate, and each shot reads the field at
its position by bilinear interpolation.

The engine is implemented in IHP SG13G2 with the kit's single-port SRAMs and
is delivered as one flat hard macro, ``fcc``. The ports, registers and
software rules are given in the interface chapter.

Grids
-----

Density nodes lie on a square grid of 128 columns and arrive row by row. The
field grid has the same 128 columns and half the rows, because the column
pass decimates by two, so field nodes are one density pitch apart in x and
two in y. Field rows are called coarse rows. A stripe is 128 columns by H
coarse rows (2 <= H <= 128), which is 2H density rows. Its weights are held
for tiles of 8 by 8 coarse nodes. Every filter sees zero density beyond every
edge of the stripe.

Arithmetic
----------

This section defines the result bit for bit. The reference model in
``model/fcc_model.py`` implements it, and the testbench's expected data comes
from that model. ``>>`` is an arithmetic shift right (floor division by a
power of two), and sat(v, lo, hi) limits v to [lo, hi].

Row pass
~~~~~~~~

For density row *i*, column *c* and basis *b*, with density *d*\ [*i*][*c*]
(16 bits, zero outside 0 <= *c* <= 127) and row coefficients *a*\ [*b*][*k*]
(12 bits unsigned, *k* = 0..*K*, *K* = (``ROW_TAPS`` - 1)/2, which is 3 at the chosen seven taps):

    *r*\ [*b*][*i*][*c*] = ( *a*\ [*b*][0] *d*\ [*i*][*c*]
    + sum over *k* = 1..*K* of *a*\ [*b*][*k*] (*d*\ [*i*][*c* - *k*] + *d*\ [*i*][*c* + *k*]) ) >> 12

The result always fits in 20 bits unsigned.

Column pass
~~~~~~~~~~~

With column coefficients *h*\ [*b*][*k*] (12 bits unsigned, *k* = 0..4), each
density row *i* contributes to coarse row *j* the term

    *t* = (*r*\ [*b*][*i*][*c*] *h*\ [*b*][\|*i* - 2*j*\|]) >> 8,  for \|*i* - 2*j*\| <= 4 and 0 <= *i* < 2H,

which fits in 24 bits. The partial sum *S*\ [*b*][*j*][*c*] is the sum of its
terms. In the base revision it is taken modulo 2^24 (the sum wraps). In the
ECO revision it is min(sum, 2^24 - 1): every add saturates at 2^24 - 1, and
because no term is negative this equals the limited total in any order of
the terms (see Revisions).

Field combination
~~~~~~~~~~~~~~~~~

For coarse node (*j*, *c*) in tile *T* = 16 (*j* >> 3) + (*c* >> 3), with
signed 10-bit weights *w*\ [*T*][q][*b*]:

    *A*\ [q] = sum over *b* of *S*\ [*b*][*j*][*c*] *w*\ [*T*][q][*b*]   (exact, signed)

    dose factor *F* = sat(32768 + (*A*\ [dose] >> 16), 0, 65535)

    offsets *X* = sat(*A*\ [x] >> 16, -32768, 32767), *Y* likewise from *A*\ [y]

The field word is {*Y*, *X*, *F*} (bits 47..32, 31..16, 15..0). A dose factor
of 32768 is unity.

Shot correction
~~~~~~~~~~~~~~~

For a shot (x, y, dose), with origin (*x*\ :sub:`0`, *y*\ :sub:`0`) and shifts
*sx* = 8 + ``X_SHIFT``, *sy* = 8 + ``Y_SHIFT``:

    *u* = (x - *x*\ :sub:`0`) mod 2^24,  *v* = (y - *y*\ :sub:`0`) mod 2^24

    cell column *c* = min(*u* >> *sx*, 127),  fraction *fx* = (*u* >> (*sx* - 8)) mod 256

    cell row *r* = min(*v* >> *sy*, H - 1),  fraction *fy* = (*v* >> (*sy* - 8)) mod 256

The corners are the field nodes (*r*, *c*), (*r*, *c*\ :sub:`1`),
(*r*\ :sub:`1`, *c*), (*r*\ :sub:`1`, *c*\ :sub:`1`) with *c*\ :sub:`1` =
min(*c* + 1, 127) and *r*\ :sub:`1` = min(*r* + 1, H - 1), so the last column
and the last row repeat their own nodes. For each of *F*, *X* and *Y*
separately, with corner values *p*\ 00, *p*\ 01, *p*\ 10, *p*\ 11:

    *q*\ 0 = *p*\ 00 + (((*p*\ 01 - *p*\ 00) *fx*) >> 8)

    *q*\ 1 = *p*\ 10 + (((*p*\ 11 - *p*\ 10) *fx*) >> 8)

    *p* = *q*\ 0 + (((*q*\ 1 - *q*\ 0) *fy*) >> 8)

Each result lies between its corners, so no limit is needed. The corrected
shot is

    dose' = min((dose *F*) >> 15, 65535),  x' = (x + *X*) mod 2^24,  y' = (y + *Y*) mod 2^24.

A shot that is not in order (interface chapter, Field ring) leaves unchanged.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``fcc_density_ingest``
     - Takes the density stream, checks framing and runs the symmetric row
       filter for the four bases with one multiplier per distinct
       coefficient, each shared by the bases in four consecutive cycles of
       every node interval.
   * - ``fcc_column_accumulator``
     - Keeps the running partial sums in one 512x32 bank per basis and emits
       each coarse node once its last term is added.
   * - ``fcc_field_combiner``
     - Reads the tile's weights from the two 256x64 banks, forms the field
       word with two multipliers, and writes it towards the field banks under
       the ring rule. Serves the weight window while no stripe is busy.
   * - ``fcc_shot_interpolator``
     - Holds the four 256x48 field banks, maps each shot to its cell, reads
       the four corners together, interpolates and corrects the shot, and
       buffers the output. Drives the row limit and the shot credits.
   * - ``fcc_register_file``
     - AXI4-Lite slave on ``ctrl_clk``, with the core-domain shadow
       registers, stripe state and status flags.
   * - ``fcc_deflection_pipe``
     - Two register stages on the stage-metrology bus.

Wrappers keep kit cells out of the units: ``fcc_sram_512x32``,
``fcc_sram_256x64``, ``fcc_sram_256x48`` (each ties the BIST inputs inactive,
the bit mask to all ones and ``A_DLY`` to 1), ``fcc_clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``) and ``fcc_reset_sync``.

Unit boundaries
~~~~~~~~~~~~~~~

Every boundary below is in the core domain. A transfer with valid and ready
happens at an edge where both are high, and the sender holds its valid and
data until then.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signals
     - Rule
   * - ``row_node_valid``, ``row_node_ready``, ``row_node_values[79:0]``,
       ``row_node_row[7:0]``, ``row_node_column[6:0]``
     - One row-filter output node *r*\ [*b*][*i*][*c*] for all four bases
       (basis *b* in bits 20\ *b* + 19..20\ *b*), density row *i*, column *c*.
       Every node of the stripe in row-major order, at most one every 8
       cycles.
   * - ``density_done``
     - One-cycle pulse after the transfer of node (2H-1, 127).
   * - ``coarse_valid``, ``coarse_ready``, ``coarse_row[6:0]``,
       ``coarse_column[6:0]``, ``coarse_sums[95:0]``
     - One completed coarse node with *S*\ [*b*] in bits 24\ *b* + 23..24\ *b*.
       Every node of rows 0 to H-1 exactly once, in row-major order.
   * - ``field_write_valid``, ``field_write_ready``, ``field_write_row[6:0]``,
       ``field_write_column[6:0]``, ``field_write_data[47:0]``
     - One field node for the field banks. The combiner offers a node only
       when its row obeys the ring rule. The interpolator takes it, lowers
       ``shot_in_ready`` for one cycle and writes the node in the bank cycle
       that no shot uses.
   * - ``field_done``
     - One-cycle pulse when node (H-1, 127) has been taken by the
       interpolator.
   * - ``row_floor[6:0]``
     - ``shot_in_row_floor`` registered at every edge.
   * - ``window_valid``, ``window_write``, ``window_bank``,
       ``window_tile[7:0]``, ``window_write_data[59:0]``, ``window_done``,
       ``window_read_data[59:0]``
     - A weight-bank access, held until ``window_done`` pulses for one cycle.
       ``window_read_data`` is valid in that cycle and held until the next
       access. Offered only while no stripe is busy.
   * - ``stripe_start``
     - One-cycle pulse when a start takes effect. The shadow registers
       ``stripe_height``, ``row_coefficients``, ``column_coefficients``,
       ``origin_x``, ``origin_y``, ``x_shift`` and ``y_shift`` hold the
       stripe's values from the edge that ends the pulse.
   * - ``stripe_busy``
     - ``STATUS.BUSY``.
   * - ``framing_error``, ``order_error``
     - One-cycle pulse per faulty beat or per shot that is not in order.
   * - ``shots_idle``
     - No shot is inside the interpolator or its output buffer.

Coefficient buses pack basis *b*, coefficient *k* at bits 12 (*b* *N* + *k*)
+ 11..12 (*b* *N* + *k*), with *N* = (``ROW_TAPS`` + 1)/2 for
``row_coefficients`` and *N* = 5 for ``column_coefficients``.

Column accumulator schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partial-sum address is {slot, column}, with slot = *j* mod 4 for the four
open coarse rows. Density row *i* touches the coarse rows *j* with
\|*i* - 2*j*\| <= 4 and 0 <= *j* < H. An odd row touches four. An even row
touches five: the oldest, *j* = *i*/2 - 2, receives its last term and is
emitted, and its slot is rewritten with the first term of *j* + 4. The first
term that a coarse row receives in a stripe is written, never added, so no
sum from an earlier stripe or from power-up is read. Each node therefore
costs at most four reads and four writes per bank in its eight cycles.

Within a node interval the read-modify-writes go in order of increasing
coarse row, read at cycles 0, 1, 4 and 5 and written two cycles after their
read (cycles 2, 3, 6 and 7). Read data is registered beside the bank, and the
next cycle adds the term and selects between the sum and the first term of a
new row at the bank's data pins. In the ECO revision the add is 25 bits wide,
and a partial sum that has reached the limit is kept as its wrapped sum with
a limit mark in bit 24 of the bank word (see ECO logic). The four addresses of one node differ in
slot, and consecutive nodes differ in column, so no read hits an address
whose write is pending. An assertion in the unit checks this in every
simulation.

After the last density row, coarse rows H-2 and H-1 are read and emitted
without further terms, one node every 8 cycles.

Field combiner schedule
~~~~~~~~~~~~~~~~~~~~~~~

A coarse node passes through twelve steps, one per core cycle, counted from
the edge that takes it. Two multipliers form two products per step, so each
of the three quantities takes two steps, and the two products of a step are
added into a registered pair sum before they are accumulated.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Work
   * - 0
     - Weight read from both banks at the node's tile
   * - 1
     - Weights captured beside the banks
   * - 2 to 7
     - Operand select, one weight and one partial sum per multiplier: dose in
       steps 2 and 3, x in 4 and 5, y in 6 and 7
   * - 3 to 8
     - Multiply, products registered
   * - 4 to 9
     - Pair sum of the two products registered
   * - 5 to 10
     - Accumulate. The pair sum of steps 5, 7 and 9 starts a new quantity.
   * - 7, 9
     - Limited dose, then limited x, into the stage registers
   * - 11
     - Limited y, with x and the dose, into the offer register

A node is taken only when steps 0 to 6 are empty, so nodes are at least 8
cycles apart and no two nodes use a register at the same time. The node is
offered 12 cycles after the edge that takes it at the earliest, and later
when the ring rule or an earlier offer holds it back.

When a node reaches step 11 while the offer register still holds a node that
the interpolator has not taken, every step holds until that node is taken.
The node behind is then in step 3 or earlier. Its operand and product
registers hold as well, so that its step-4 products are those of its step-2
operands however long the wait lasts. The pair, accumulator and stage
registers are not loaded in steps 0 to 3 or 11, so they hold without a
condition of their own.

Shot pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycle
   * - Input register (accepting edge)
     - 0
   * - Cell, fractions and bank addresses to the SRAM pins
     - 0 to 1
   * - Field bank read, data captured beside each bank
     - 1 to 2
   * - Transport of 192 bits to the interpolator
     - 3
   * - Interpolation along x, two stages
     - 4, 5
   * - Interpolation along y, two stages
     - 6, 7
   * - Dose scaling and offset addition, output register
     - 8, 9

The latency is 9 cycles from the accepting edge to ``shot_out_valid``,
against a limit of 10. The pipeline never stalls. An output buffer of eleven
entries absorbs back-pressure from ``shot_out_ready``, because
``shot_in_ready`` is a registered credit signal and a shot's credit takes a
new shot at the edge after the one that delivers it (Output buffer, below).

Field ring
----------

The shot source's rules are given in the interface chapter, under Field ring.
This section gives the reasons for them.

A source that waits to offer a shot in cell row *r* needs coarse row *r* + 1.
Its floor is then at least *r* - 6, so the ring rule allows row *r* + 1 to be
written, and the combiner never waits for a shot that is waiting for it. Row
*r* + 1 overwrites row *r* - 7, which lies below the floor, so no later shot
of the stripe needs it.

The floor also holds back the end of a stripe. If it stayed low after the
stripe's last shot, or in a stripe without shots, the combiner would stop at
coarse row floor + 8, the density path would stop behind it, and the stripe
would never finish. A floor of 127 lets every remaining row be written. The
next stripe's floor must be in place before the start, because a floor of 127
left from the previous stripe would let the combiner overwrite rows that the
first shots of the new stripe still need.

``shot_in_row_limit_valid`` is needed because a limit of 0 is legal and
states that rows 0 and 1 are written. Without it, the zero that a start
leaves on the limit would admit a row-0 shot before those rows exist, and the
shot would be corrected with the previous stripe's field.

The same hazard lies between two stripes. The source presents the next
stripe's first floor before the start, while the limit and the ring still
hold the stripe that ended, so a shot of the new stripe could be admitted
and corrected from the old rows. A floor of 127 says that the stripe's shots
have all been taken, which is why the source keeps the floor at most 126
until then. Once the block sees 127 it holds ``shot_in_row_limit_valid`` low
until the next start. The source rules forbid a lower floor within a stripe,
so a lowered floor marks the next stripe at the ports, and a shot taken at a
floor of 127 or at the edge that lowers the floor is not in order.

``STATUS.BUSY`` covers the end of a stripe. Coarse rows H-2 and H-1 are
emitted after the last density beat, 256 nodes at one every 8 cycles, which
takes 2,048 cycles or about 17.8 us. A start in that time would clear the row
counters while those nodes are still moving, so it is refused.

Weight-window accesses are refused while ``BUSY`` is high because the weights
are not shadowed. The 256 tiles of a 128-row stripe fill both weight banks,
so there is no room for a second set.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 8.70 ns
     - Datapath, SRAMs, shadow registers, deflection pipe
   * - ``ctrl_clk``
     - 17.40 ns
     - AXI4-Lite slave and control registers

``ctrl_clk`` is ``core_clk`` divided by two outside the block. It enters on
its own pin, with its rising edges aligned to those of ``core_clk``. The SDC
creates both clocks with a common rising edge at zero, so every crossing is
timed as a synchronous path, with one core period for setup and a hold check
against the common edge. There is no synchroniser between the domains.

A control-domain signal is stable for two core cycles, so two core edges
sample it. The core domain takes a control-domain event exactly once. A
core-domain signal that the control domain samples must hold for at least two
core cycles, because only every second core edge is a control edge.

Both clock trees are built to one insertion delay, so that aligned pins give
aligned registers. The project's own skew script bounds the skew between core
and control registers at the slow, typical and fast corners. The chip's clock
tree can still deliver the two pins with some skew, and the chip's timing
model of the block cannot check it, because the crossing paths lie inside the
block. An allowance of 0.10 ns for this pin-to-pin skew is therefore added to
the uncertainty between the two clocks, in both directions and at every
corner. The integration notes state the same 0.10 ns as a bound for chip
timing.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Uncertainty
     - Within one clock
     - Between ``core_clk`` and ``ctrl_clk``
   * - Setup
     - 0.26 ns
     - 0.36 ns (0.26 + 0.10)
   * - Hold
     - 0.05 ns
     - 0.15 ns (0.05 + 0.10)

Resets
------

Each reset port passes through a two-stage ``fcc_reset_sync`` on its own
clock, which synchronises assertion and release alike. Every register that
has a reset takes it synchronously, in its D logic, from the synchronised
reset of its own domain. Entering and leaving reset are therefore ordinary
timed paths in both domains, and no clear-to-output arc is left untimed.
Asynchronous clears are not used, because even after a synchronised assertion
they would change flops that feed the other domain or the SRAM pins at a time
that no setup or hold check covers.

Each reset must be low for at least four cycles of its own clock. Two cycles
take the assertion through the synchroniser. The domain's in-reset state must
then be seen by at least one edge of the other domain. The control domain
samples the core at every second core edge, so the core's in-reset state must
last two core cycles, which gives four ``core_clk`` cycles for
``core_rst_n``. The core samples the control domain at every core edge, so
four ``ctrl_clk`` cycles for ``ctrl_rst_n`` leave a margin. The clocks must
run during reset.

What each reset does alone, which outputs it holds low and from which edge
transfers are taken again are given in the interface chapter, under Resets.
The deflection pipe has no reset, because the bus belongs to another block and
must keep flowing while the engine is in reset. Datapath registers whose
contents are qualified by a reset valid bit have no reset of their own.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 14 22

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Port budget
   * - ``func``
     - 8.70 ns and 17.40 ns
     - 0
     - 0
     - per port, in the integration notes
   * - ``shift``
     - both 40.0 ns (25 MHz), aligned
     - 1
     - 1
     - 10 ns of 40

Scan is full scan on eight chains, ``scan_in[k]`` to ``scan_out[k]``. The
chains are balanced by flop count, and each lies within one clock domain, so
no shift path crosses between the clocks. The two deflection stages are on
the core-domain chains. Clock gates are ``fcc_clock_gate`` instances whose
test enable is ``scan_en``, so every gated register shifts. ``test_mode``
holds both synchronised resets released, so shift sees no reset.

Sizes and margins
-----------------

Latency
~~~~~~~

The shot pipeline (Shot pipeline, above) takes 9 cycles from the accepting
edge to ``shot_out_valid``. The limit is 10, so one cycle is spare.

Throughput
~~~~~~~~~~

Density arrives at one node every 8 core cycles. A coarse node completes only
during even density rows, one every 8 cycles, so the combiner writes a field
node every 16 cycles on average. Each write takes the field banks for one
cycle, in which no shot is accepted. The sustained rate is therefore 15/16 of
one shot per cycle, which is 937.5 shots per 1000 cycles or 107.8 Mshot/s at
115 MHz. The workload run measures it over whole coarse rows as ``FIGURE
shots_per_kcycle``, and the goal is at least 937.

Output buffer
~~~~~~~~~~~~~

A shot holds one output-buffer credit from the edge that accepts it until the
credit takes a new shot. Because ``shot_in_ready`` is registered, that is the
edge after the one that delivers the shot. Without back-pressure a shot taken
at edge *t* is delivered at *t* + 10 and the next shot on its credit is taken
at *t* + 11, so each credit is held for 11 cycles and one shot per cycle
needs 11 entries. With 9 entries the rate would fall to between 818 and 900
shots per 1000 cycles, below the 937 required.

Partial-sum schedule
~~~~~~~~~~~~~~~~~~~~

Every density node costs four read-modify-writes in each partial-sum bank
(Column accumulator schedule, above). The banks are single-port, so four
reads and four writes take 8 port cycles, exactly the 8-cycle node interval.
No port cycle is spare, and the read-add-write loop must close in one core
cycle.

SRAM timing
~~~~~~~~~~~

The kit's figures at the slow corner (1.08 V, 125 C) are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 13 13

   * - Macro
     - Clock to read data, typical slew and load
     - Clock to read data, worst table entry
     - Address hold
     - Data hold
   * - 512x32
     - 6.4 ns
     - 6.69 ns
     - 1.38 ns
     - 1.07 ns
   * - 256x64
     - 5.3 ns
     - 5.46 ns
     - 1.38 ns
     - 1.22 ns
   * - 256x48
     - 5.3 ns
     - 5.57 ns
     - 1.38 ns
     - 1.25 ns

A read path has 8.70 ns less 0.26 ns of uncertainty and about 0.44 ns (5% of
the period) for derating, which leaves about 8.0 ns. The worst read of a
512x32 bank leaves about 1.3 ns for the wire to the capturing register and its
setup, so read data goes straight into registers beside the pins, with no
logic in between. The 256x48 and 256x64 banks keep about 2.4 ns.

The hold requirements of the address and data pins exceed the clock-to-output
delay of any register that drives them, so hold buffers gather at the pin edge
of every macro.

Arithmetic widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Quantity
     - Bound
     - Width
   * - Row output *r*
     - At most (11 x 4095 x 65535) >> 12 = 720,709 at the largest allowed tap count, below 2^20
     - 20 bits unsigned
   * - Column term *t*
     - *r* below 2^20 and *h* below 2^12, shifted right by 8, is below 2^24
     - 24 bits unsigned
   * - Partial sum *S*
     - With a normalised column kernel (coefficients summing to 4096) and a
       row output of at most 65535, about 65535 x 4096 >> 8, close to 2^20
     - 24 bits, 4 bits of headroom
   * - Combiner pair sum
     - Two products of a 24-bit unsigned sum and a 10-bit signed weight, each
       of magnitude below 2^33, so the sum is below 2^34 in magnitude
     - 35 bits signed
   * - Combiner sum *A*
     - Four products of a 24-bit unsigned sum and a 10-bit signed weight, each
       of magnitude below 2^33, so the sum is below 2^35 in magnitude
     - 36 bits signed

The 4 bits of headroom hold for normalised kernels only. Larger coefficients
can overflow a partial sum, which wraps in the base revision and is held at
2^24 - 1 in the ECO revision (see Revisions).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 8 18 14

   * - Bank
     - Kit macro
     - Count
     - Size (um)
     - Area (mm2)
   * - Partial sums
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 416.64 x 191.34
     - 0.319
   * - Weights
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - 0.186
   * - Field
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4
     - 596.48 x 118.78
     - 0.283
   * - Total
     -
     - 10
     -
     - 0.789

With the planned 0.55 to 0.6 mm2 of standard cells, a starting utilization of
52% (cells and macros over the core area) needs 2.57 to 2.67 mm2, which at
the required aspect of two to one is 2.27 to 2.31 mm by 1.13 to 1.16 mm. The
north row of macros alone is 2.14 mm wide (784.48 + 40 + 596.48 + 120 +
596.48 um), so the core will lie near 2.3 to 2.4 mm by 1.15 to 1.2 mm. The
outline is fixed from the measured synthesized area. The measured figures are
kept in the runs records and the README.

IR drop share
~~~~~~~~~~~~~

The 3% static drop allowed on each rail is shared between the levels, because
the drops of the block's grid and the chip's grid and supply add. The block
takes 2%, the specification's limit for this block, and the chip keeps 1%.
The block's analysis feeds each net at the assumed crossings of the chip's
TopMetal2 straps with the block's TopMetal1 straps. The integration notes give
the chip's share and the assumed strap pitch.

RTL freeze
----------

The RTL is frozen at commit a901e35, the last commit that changed ``rtl/``.
Synthesis of that RTL (the flow's synthesis stage, slow corner, seven row
taps) gives 37,423 standard cells with 570,603 um2 of area, and 0.789
mm2 of SRAM. The outline follows from them at the planned 52% starting
utilisation and 2:1 aspect ratio, and is fixed from now on:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2343.60 x 1171.80 um
   * - Core
     - 2312.64 x 1156.68 um (306 rows), 15.36 um margin west and east,
       7.56 um south and north
   * - Starting utilisation
     - 51.85% (cells after one tie cell per constant pin and without
       synthesis buffers, 598,333 um2, and SRAMs over the core)

The planned size at freeze is therefore 37,423 standard cells, at
``ROW_TAPS`` = 7, the smallest tap count that the interface allows. It lies
above the early estimate of about 31,000 cells for two reasons. The kit has no
full-adder cell, so every adder and multiplier is built from XOR, AND-OR and
majority gates, and the shot interpolator alone holds nine multiply-adds. The
size check takes 62,000 cells as its planned size, twice the early estimate,
because synthesis settings alone move the count by about half.

After freeze, an RTL change needs a reason from a report, a review finding or
a failing test, written in its commit. The floorplan stage keeps the outline
and stops if a changed netlist moves the starting utilisation outside 51% to
53%.

Floorplan
---------

The floorplan follows the data flow. Density enters from the south into the
row filter, the partial sums are accumulated in the south-west, the combiner
weights each coarse node in a channel of its own in the north-west, and the
interpolator reads the field banks in a channel in the north-east, with shots
entering from the south and leaving to the north. Each unit's logic sits in one
region at the pin edges of its own banks, and no unit is split by a macro row.
Only planned buses cross a row of macros, through planned gaps.

Every signal pin of the kit's macros is on the lower long edge in the macro's
own orientation, so a macro whose pins face north is mirrored (MX). In every
bank group the outer row faces inwards and the inner row faces back, so that
all pins of a group face its unit's channel. Macros are at least 40 um apart
and keep a 10 um halo free of cells.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Region
     - Macros
     - Placement
     - Logic
   * - South-west
     - Four partial-sum banks, 2 by 2
     - Lower pair flush with the south edge, MX. Upper pair R0. A 200 um
       channel between the pairs.
     - The four accumulator loops in the channel, under a 50% density cap
       that keeps room for the planned change.
   * - North-west
     - Two weight banks
     - Upper bank R0 just below the deflection band, lower bank MX 40 um above
       the partial-sum block. A 161 um channel between them.
     - The field combiner.
   * - North-east
     - Four field banks, 2 by 2
     - Upper pair R0 just below the deflection band, lower pair MX. A 441 um
       channel between the pairs, and a 120 um gap between the two bank
       columns.
     - The shot interpolator.
   * - South-east
     - None
     - Below the lower field banks and east of the partial-sum block.
     - The density ingest next to the density pins, and the register file
       next to the AXI4-Lite pins.
   * - Corridor
     - None
     - Between the partial-sum and weight banks and the field banks, 126 to
       215 um wide.
     - The coarse nodes from the accumulator to the combiner, and the
       combiner's writes to the field banks.
   * - North band
     - None
     - Along the north edge, 131 um high, free of macros.
     - The deflection bus on Metal3, with its first register stage in the west
       third and its second in the east third.

The buses that cross a macro row are the shots (in from the south through the
gap between the lower field banks, out to the north through the gap between
the upper ones), the deflection bus (along the north band, crossed only by
the outgoing shots), the coarse nodes and field writes (through the corridor),
and AXI4-Lite from the south to the register file's stripe settings beside the
interpolator. Global placement packs the band and the mouths between
neighbouring banks with logic, so they are soft-blocked, and the deflection
registers are placed into the band after global placement.

The channel sizes follow from each unit's cell area at synthesis and the row
area of its region. A region's density stays near 50% at synthesis, which
leaves room for the tree, repair and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Region
     - Unit
     - Cells at synthesis (um2)
     - Rows (um2)
     - Density
   * - Accumulator channel
     - column accumulator
     - 76,072
     - 157,063
     - 48%
   * - Combiner channel
     - field combiner
     - 70,337
     - 135,577
     - 52%
   * - Interpolator channel
     - shot interpolator
     - 249,700
     - 550,705
     - 45%
   * - South-east region
     - density ingest and register file
     - 164,817
     - 481,017
     - 34%
   * - North band
     - deflection pipe
     - 12,708
     - 272,031
     - 5%

The corridor (94,843 um2 of rows) holds the bus buffers. The band's height is
set by the 129 deflection pins two Metal3 tracks apart (108 um) and the halo
of the banks below it. The combiner's channel is what is left between the
partial-sum block and the band. The interpolator's channel is the largest
that leaves the south-east region near its own density.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - ``defl_in_data``, ``defl_in_valid``, within the north band
   * - East
     - ``defl_out_data``, ``defl_out_valid``, bit *i* at the height of input
       bit *i*
   * - South
     - Density east of the partial-sum block, clocks, resets and test in the
       middle, shots in with the row sidebands below the gap between the field
       bank columns, AXI4-Lite to the east
   * - North
     - Shots out, above the gap between the field bank columns

Signals are routed on Metal1 to Metal5. The power grid uses Metal5 over the
macros and TopMetal1 over the whole core, and TopMetal2 belongs to the chip.
Because the macros block Metal1 to Metal4, signals cross them only on Metal5.
The deflection bus therefore has its own band, and the shot links use the gaps
between the field bank columns.

Power grid
----------

Standard-cell rails are on Metal1. Vertical TopMetal1 straps cover the core
and are the block's supply pins. Horizontal Metal5 straps run over the macros
and cross the macros' vertical Metal4 supply pins ``VDD!``, ``VDDARRAY!`` and
``VSS!``, with ``VDDARRAY!`` connected to VDD. Over the standard cells Metal5
is left to signals, and the rails reach TopMetal1 through via stacks.
TopMetal2 is not used by the block.

Revisions
---------

The block is delivered in two revisions. The base revision is the RTL frozen
at commit a901e35, in ``rtl/``. The ECO revision is a functional change made
after netlist freeze: partial sums saturate instead of wrapping, and a sticky
overflow flag takes the reserved bit 11 of ``STATUS``. Ports, clocks, resets,
register addresses and every other behaviour are the same. What software sees
of each revision is given in the interface chapter, under Revisions.

The frozen RTL stays as it is, so that the base layout can always be rebuilt.
The ECO's RTL change is the patch ``eco/saturation.patch``, which
``make eco-sources`` applies to a copy of ``rtl/`` in ``build/eco/src/``.
``design_eco.json`` names that copy and defines ``FCC_ECO`` for the
testbench, and ``signoff/fcc_eco.toml`` signs the ECO revision off with the
same limits as the base.

ECO logic
~~~~~~~~~

Each of the four accumulator loops adds the read word and the term in 25
bits. A partial sum that has reached 2^24 - 1 is held there, but the limit is
not written into the 24 sum bits inside the loop: each bank word carries a
limit mark in bit 24, which the base revision writes as zero and never reads.
The loop writes back the wrapped 24-bit sum with the mark set to the carry of
the add or the mark of the word read (a first term is written with the mark
clear), the read register gains the mark as its 25th bit, and the coarse-sum
register gains it as a flop of its own, loaded when the sum is emitted. The
coarse sum leaves the loop as its 24 bits ORed with its mark, so the field
combiner receives 2^24 - 1 for every partial sum at the limit, as if every
add had saturated. The low 24 bits of a marked word are never used.

This places the limit where the cycle has room for it. In the base, the
add's sum bits reach the coarse-sum register with 0.50 ns to spare at the
slow corner and pass 1.25 ns of hold delay cells on their way to the bank's
data pins. A first layout of the ECO that set all 24 sum bits from the carry
ahead of the select missed setup by 0.79 ns there (the carry drove 24 OR
gates through fan-out buffers). With the mark, the carry drives only the
mark's data pin and the coarse mark, and the OR of the 24 bits sits between
the coarse-sum register and the field combiner's input register, whose path
holds no logic in the base.

The overflow flag is set from registers only: in the cycle after an emission,
by the coarse mark that the emission loaded. A partial sum at the limit stays
there until it is emitted, and every partial sum of a stripe is emitted
within the stripe, so a stripe sets the flag exactly when one of its adds
exceeds 2^24 - 1, as in the reference model. An overflow in a written-back
add sets the flag when its partial sum is emitted, up to three density rows
later. Set directly from the carry of each written-back or emitted
add, the flag's next state took the carry across the accumulator: on the
second layout of the mark scheme its flop stood 800 um from the adder, next
to the register file that sends the clear, and missed setup by 0.82 ns.

The flag is kept in four flops of the column accumulator, one beside each
loop, on the ungated ``core_clk`` and reset by the core reset. The next state
of each is (emitted and coarse mark) or (flop and not clear), where emitted is
the accumulator's emit delayed by one cycle in a flop of its own, and
``overflow_flag`` is the OR of the four. This is the same function as one flop
set by the OR of the four loops, so a set still wins over a clear in the same
cycle. The clear
is a fourth bit of the command word that already carries the clears of the
other sticky flags from the control domain, and is taken by the core once per
command in the same way. The control domain reads the flag directly, as it
reads the other status flags, over the synchronous crossing described under
Clocks. The flag holds until it is cleared, well over the two core cycles
that the control domain needs to sample it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal (ECO revision)
     - Rule
   * - ``overflow_flag``
     - ``STATUS.OVERFLOW``, from the column accumulator to the register file.
   * - ``overflow_clear``
     - One-cycle pulse in the core domain when a write to ``STATUS`` with bit
       11 set takes effect.

The ECO therefore adds fourteen flops: in the core domain, the four flag
flops, the read and coarse limit marks of each loop and the delayed emit; in
the control domain, the clear bit of the command word. The requirements estimated one.
Write-one-to-clear needs the clear bit, because the clear must cross with the
command like the clears of the other flags.

ECO size
~~~~~~~~

Synthesis of each revision with the flow's synthesis stage gives these
standard-cell counts, each unit's without its clock gates and SRAM wrappers,
and the total without the SRAMs. The flow maps each unit afresh, so the
differences of whole units include remapping of unchanged logic, such as the
shot interpolator, whose RTL is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - Base
     - ECO
     - Difference
     - Flops added
   * - ``fcc_column_accumulator``
     - 5,502
     - 5,904
     - +402
     - 13
   * - ``fcc_register_file``
     - 3,662
     - 3,795
     - +133
     - 1
   * - ``fcc_shot_interpolator``
     - 16,288
     - 16,215
     - -73
     - 0
   * - Other units, wrappers and clock gates
     - 12,217
     - 12,217
     - 0
     - 0
   * - Total
     - 37,669
     - 38,131
     - +462
     - 14

The ECO column is the synthesis of the patch of commit f8b19e0, as the ECO
layout stage makes it. The whole-unit difference of the column accumulator
is mostly remapping. On the routed database the base adders stay in place,
and each loop gains only the carry of its add, the mark logic (the mark's
select, the coarse mark's enable, the flag's next state), its three flops
and the 24 OR gates at the coarse sum's output with their fan-out buffers.
On the fourth ECO layout this came to 284 cells added and 2 removed, with
16 fan-out buffers, 11 strong drivers and 5 hold cells among the added; the
counts of each routed ECO are in the runs records. The
limit is 300 cells added or moved.

Frozen for the ECO
~~~~~~~~~~~~~~~~~~

The ECO is made on the routed database of the base revision, with the clock
tree, the macro placement and the base placement frozen, and at most 300
cells added or moved. The fourteen new flops join existing clock leaves and scan
chains of their own domains. The base revision provides for this as follows:

- ``STATUS`` bit 11 is reserved in the base revision and reads zero.
- Placement density near each accumulator loop is kept low enough for about
  40 new cells per loop.
- Each loop has an ungated clock leaf and a scan chain segment within reach of
  its flag flop.
