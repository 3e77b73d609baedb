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
(12 bits unsigned, *k* = 0..*K*, *K* = (``ROW_TAPS`` - 1)/2 = 4):

    *r*\ [*b*][*i*][*c*] = ( *a*\ [*b*][0] *d*\ [*i*][*c*]
    + sum over *k* = 1..*K* of *a*\ [*b*][*k*] (*d*\ [*i*][*c* - *k*] + *d*\ [*i*][*c* + *k*]) ) >> 12

The result always fits in 20 bits unsigned.

Column pass
~~~~~~~~~~~

With column coefficients *h*\ [*b*][*k*] (12 bits unsigned, *k* = 0..4), each
density row *i* contributes to coarse row *j* the term

    *t* = (*r*\ [*b*][*i*][*c*] *h*\ [*b*][\|*i* - 2*j*\|]) >> 8,  for \|*i* - 2*j*\| <= 4 and 0 <= *i* < 2H,

which fits in 24 bits. The partial sum *S*\ [*b*][*j*][*c*] is the sum of its
terms modulo 2^24 (the sum wraps).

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
new row at the bank's data pins. The four addresses of one node differ in
slot, and consecutive nodes differ in column, so no read hits an address
whose write is pending. An assertion in the unit checks this in every
simulation.

After the last density row, coarse rows H-2 and H-1 are read and emitted
without further terms, one node every 8 cycles.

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
``shot_in_ready`` is a registered credit signal and a credit returns two
edges after its shot leaves.
