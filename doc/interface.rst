Interface
=========

The FCC engine is one hard macro, ``fcc``, with two clocks, two resets, four
data links, an AXI4-Lite register port and the scan ports. This chapter gives
everything that can be seen at the ports and in the registers. The arithmetic
that produces the corrected shots is given in the specification, under
Arithmetic.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every output is
driven from a register, or from a register gated by the synchronised reset of
its own domain, so no output depends combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 8.70 ns.
   * - ``ctrl_clk``
     - in
     -
     - Control clock, 17.40 ns, divided from ``core_clk`` outside the block,
       rising edges aligned with ``core_clk`` at the pins.
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - Core-domain reset, active low, sampled by ``core_clk``.
   * - ``ctrl_rst_n``
     - in
     - ``ctrl_clk``
     - Control-domain reset, active low, sampled by ``ctrl_clk``.
   * - ``dens_tdata[31:0]``
     - in
     - ``core_clk``
     - Density beat: density in bits 15..0 (unsigned), column index in
       bits 22..16, bits 31..23 zero.
   * - ``dens_tvalid``, ``dens_tready``
     - in, out
     - ``core_clk``
     - AXI4-Stream handshake. A beat is taken at an edge with both high.
   * - ``dens_tlast``
     - in
     - ``core_clk``
     - High on column 127 of every density row.
   * - ``dens_tuser``
     - in
     - ``core_clk``
     - High on the first beat of a stripe (row 0, column 0).
   * - ``shot_in_data[63:0]``
     - in
     - ``core_clk``
     - Shot: x in bits 23..0, y in bits 47..24, dose in bits 63..48, all
       unsigned.
   * - ``shot_in_valid``, ``shot_in_ready``
     - in, out
     - ``core_clk``
     - Shot handshake. ``shot_in_ready`` is a registered credit signal.
   * - ``shot_in_row_limit[6:0]``
     - out
     - ``core_clk``
     - Highest cell row whose field rows are all written.
   * - ``shot_in_row_limit_valid``
     - out
     - ``core_clk``
     - ``shot_in_row_limit`` is meaningful. Low from a stripe start until
       coarse rows 0 and 1 are written, and from one cycle after a floor of
       127 is sampled until the next stripe start (see Field ring).
   * - ``shot_in_row_floor[6:0]``
     - in
     - ``core_clk``
     - Lowest cell row that any later shot of the stripe can have.
   * - ``shot_out_data[63:0]``
     - out
     - ``core_clk``
     - Corrected shot, in the format of ``shot_in_data``.
   * - ``shot_out_valid``, ``shot_out_ready``
     - out, in
     - ``core_clk``
     - Corrected-shot handshake.
   * - ``defl_in_data[127:0]``, ``defl_in_valid``
     - in
     - ``core_clk``
     - Stage-metrology deflection bus, west edge.
   * - ``defl_out_data[127:0]``, ``defl_out_valid``
     - out
     - ``core_clk``
     - The same bus two ``core_clk`` cycles later, east edge.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - ``ctrl_clk``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data.
       ``axi_wstrb`` is ignored (see Register access).
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     -
     - Holds both synchronised resets released. Low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Eight scan chains, each within one clock domain.

Links
-----

Both stream links follow the usual valid and ready rules: a word, once
offered, stays unchanged until it is taken, and a taken word is the one
present at the edge where valid and ready are both high. Only a reset of the
core domain withdraws an offered ``shot_out_data`` word (see Resets).

Density link
~~~~~~~~~~~~

Density is accepted only between a stripe start and the last beat of the
stripe, density row 2H-1, where H is the stripe height in coarse rows. Beats
arrive row by row, columns 0 to 127. After an acceptance at edge *e*,
``dens_tready`` stays low until edge *e* + 7 at least, so the next beat can be
taken at *e* + 8 at the earliest. After every beat but the stripe's last,
and unless the field ring is full, ``dens_tready`` is high again at edge
*e* + 8. A full ring holds it low for longer (see Field ring).

The block numbers beats itself and uses each beat as the node that it
expects. A beat sets the sticky ``FRAMING_ERROR`` flag when any of these
holds:

- bits 31..23 are not zero;
- bits 22..16 differ from the expected column;
- ``dens_tlast`` differs from (expected column = 127);
- ``dens_tuser`` differs from (expected node is row 0, column 0).

Shot links
~~~~~~~~~~

A shot taken at edge *t* leaves on ``shot_out_data`` with ``shot_out_valid``
high after edge *t* + 9 when no earlier shot is still waiting at the output,
and otherwise after the edge at which the shot ahead of it is delivered.
Shots leave in the order in which they were taken. At most eleven shots are
inside the block, taken but not yet delivered, and ``shot_in_ready`` is
low whenever a taken shot could exceed that. No shot is ever dropped or
duplicated while the core domain is out of reset.

``shot_in_ready`` is also low for one cycle for each field node that the
combiner writes, because that cycle's field-bank access belongs to the write.
With density at full rate this costs one cycle in sixteen on average. While
the core domain is out of reset, ``shot_in_ready`` is low for no other reason.

Field ring
~~~~~~~~~~

The field banks hold a ring of eight coarse rows. Coarse row *j* overwrites
row *j* - 8, and is written only while *j* <= ``floor`` + 7, where ``floor``
is ``shot_in_row_floor`` as sampled at each edge. A coarse node that may not
be written yet stops the density path until ``floor`` rises.

A shot in cell row *r* uses coarse rows *r* and *r* + 1, or row *r* alone in
the last row of the stripe. ``shot_in_row_limit`` is the highest *r* for which
every coarse row from 0 up to min(*r* + 1, H - 1) has been written. Each
rise of ``shot_in_row_limit``, and the rise of its valid, happens at the edge
at which the last node of the coarse row that it reports is written into the
banks. When the block samples a floor of 127 at edge *k*,
``shot_in_row_limit_valid`` is low from just after edge *k* + 1 until the
next stripe start, whatever floor is presented meanwhile. This does not clear
``shot_in_row_limit``, which still rises as the stripe's remaining rows are
written. Within a stripe the limit is monotonic, and so is its valid until it
drops in this way. At a stripe start both drop to zero, by the edge at which
the response of the ``CONTROL.START`` write is taken. In a stripe whose floor
is 127 at its start, the valid therefore stays low throughout.

The shot source must keep these rules, which together guarantee that the ring
never deadlocks and that no shot reads a row that is missing or overwritten:

#. Offer a shot only if ``shot_in_row_limit_valid`` is high and the shot's
   cell row is at most ``shot_in_row_limit``.
#. Never lower ``shot_in_row_floor`` within a stripe, and keep it at most six
   rows below the cell row of the next shot to be offered.
#. Keep ``shot_in_row_floor`` at most 126 while shots of the stripe remain to
   be offered. Once the last shot of a stripe has been taken, and for a
   stripe without shots from its start, drive it to 127. A floor of 127
   therefore says that the stripe's shots have all been taken.
#. Present the new stripe's first floor before software starts the stripe.

A shot in cell row *r* taken at edge *t* is **in order** when all of these
hold, with ``floor`` sampled at edge *t*, and the limit and its valid as
driven in the cycle before *t*:

- ``shot_in_row_limit_valid`` is high;
- ``floor`` <= *r* <= ``shot_in_row_limit``;
- ``floor`` is not 127;
- ``floor`` is at least the floor sampled at edge *t* - 1.

A shot that is not in order passes with unity dose factor and zero offsets,
so that ``shot_out_data`` equals ``shot_in_data``, with the same latency. It
sets the sticky ``ORDER_ERROR`` flag and increments ``ORDER_COUNT``.

Deflection pipe
~~~~~~~~~~~~~~~

``defl_out_valid`` after edge *t* + 1 equals ``defl_in_valid`` at edge *t*,
and when it is high ``defl_out_data`` equals the ``defl_in_data`` taken at
edge *t*. When ``defl_out_valid`` is low the data is undefined. Deflection bit
*i* leaves at the same height on the east edge as it enters on the west edge.
Neither reset affects the pipe.

Stripes
-------

Software starts a stripe by writing ``CONTROL.START`` while ``STATUS.BUSY`` is
low, after setting the stripe height, origin, pitches and coefficients, and
after loading the weights. The start copies every one of those registers into
core-domain shadow registers, clears the row counters, ``ORDER_COUNT``,
``shot_in_row_limit`` and ``shot_in_row_limit_valid``, and sets ``BUSY``. A
later write to a control register changes no stripe that has started. The
start write is answered after the core domain has acted on it, so ``BUSY``
reads 1 once an OKAY response to a start that started a stripe is seen.

``BUSY`` stays high until the stripe's last field node, row H-1 column 127,
is written and no shot is inside the block, and falls within two
``core_clk`` cycles once both hold. A start written while ``BUSY`` is high
is ignored and sets the sticky ``START_ERROR`` flag. The stripe must be
idle on both links when it is started, which ``BUSY`` low guarantees for the
field side only: software must also know that the shot source has finished.

The last two coarse rows, H-2 and H-1, are completed after the last density
beat, at the density rate, with zero density below the stripe. The stripe
height must be between 2 and 128. A start with ``STRIPE_HEIGHT`` outside that
range is ignored and sets ``START_ERROR``.

Resets
------

Each reset port passes through a two-stage synchroniser on its own clock for
assertion and release, and every register of the domain is reset
synchronously. The clocks must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Ends the stripe (``BUSY`` low), empties the density path and the shot
       pipeline (shots inside are lost, an offered ``shot_out_data`` word is
       withdrawn), clears the shadow registers, ``ORDER_COUNT`` and the
       ``ORDER_ERROR``, ``FRAMING_ERROR``, ``START_ERROR`` and (ECO revision)
       ``OVERFLOW`` flags, and drops ``shot_in_row_limit_valid``. Control
       registers and the weight and field bank contents are kept.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - Returns every control register to its reset value and abandons an AXI
       transaction in progress. A stripe in progress continues with its
       shadow registers, and the status flags, ``OVERFLOW`` included, are
       kept.

If ``core_rst_n`` is low at edges *n* to *n* + *L* - 1 (*L* >= 4) and high at
edge *n* + *L*, then ``dens_tready``, ``shot_in_ready``, ``shot_out_valid``
and ``shot_in_row_limit_valid`` are low from just after edge *n* + 1 until at
least just after edge *n* + *L* + 2, so no transfer is taken at edges *n* + 2
to *n* + *L* + 2. The same holds for ``ctrl_rst_n`` with ``ctrl_clk`` edges
and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid``. ``STATUS.CORE_RESET`` reads 1 while the core domain is in
reset.

While ``STATUS.CORE_RESET`` reads 1, window accesses (``WIN_WDATA_HI`` writes
and ``WIN_RDATA_LO`` reads) and ``CONTROL.START`` writes are refused. They
complete with SLVERR and have no effect. One taken while it reads 0 and cut
short by a core reset is answered by what it did:

- A ``WIN_WDATA_HI`` write answers OKAY exactly when its word was written
  into the bank, and otherwise SLVERR with the bank word unchanged. The
  ``WIN_WDATA_HI`` register holds the written value in both cases.
- A ``WIN_RDATA_LO`` read answers OKAY with the word exactly when the bank
  was read, and otherwise SLVERR with zero data.
- A start whose command reaches the core domain while it is in reset answers
  SLVERR and has no effect.

A start answered OKAY has taken effect (the stripe has started or
``START_ERROR`` is set). Both resets together act as each does alone.

Register access
---------------

The slave handles one transaction at a time. Once ``axi_awvalid`` and
``axi_wvalid`` are both high, ``axi_awready`` and ``axi_wready`` rise
together for one cycle. A write is taken at an edge where ``axi_awvalid``,
``axi_awready``, ``axi_wvalid`` and ``axi_wready`` are all high, and a read
at an edge where ``axi_arvalid`` and ``axi_arready`` are both high. Writes
and reads act only at that edge, so a transfer that the master withdraws in
its own reset while the ready is high has no effect and gets no response.
When a write and a read are offered in the same cycle, the write is taken
first, so a read of the register just written returns the new value.
``axi_wstrb`` is ignored: every write writes all 32 bits, and software must
write whole words.

A response is valid from just after the edge that takes its request, with
two exceptions. The response to a ``CONTROL.START`` write that is neither
refused nor cut short by a core reset is valid from just after the next
``ctrl_clk`` edge, and a window access that is not refused answers within
three ``ctrl_clk`` cycles of the edge that takes it. A start or window access
cut short by a core reset also answers within three ``ctrl_clk`` cycles.
``axi_rdata`` and ``axi_rresp`` hold the last read response until the next
read is taken, and are zero from a control reset until the first read after
it.

An address that is not in the table below, or that is not a multiple of four,
gives SLVERR: a read returns zero and a write has no effect. Reserved bits
read zero and ignore writes. A write to ``ORDER_COUNT``, ``WIN_RDATA_LO`` or
``WIN_RDATA_HI`` completes with OKAY and has no effect. Every register resets
to zero.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CONTROL``
     - W
     - Bit 0 ``START``: writing 1 starts a stripe. Reads zero.
   * - 0x004
     - ``STATUS``
     - R, W1C
     - Bit 0 ``BUSY`` (R). Bit 1 ``CORE_RESET`` (R). Bit 8 ``ORDER_ERROR``,
       bit 9 ``FRAMING_ERROR``, bit 10 ``START_ERROR`` (sticky, write 1 to
       clear). Bit 11: reserved in the base revision, ``OVERFLOW`` (sticky,
       write 1 to clear) in the ECO revision (see Revisions).
   * - 0x008
     - ``ORDER_COUNT``
     - R
     - Bits 15..0: shots not in order since the last start or core reset,
       saturating at 65535.
   * - 0x00C
     - ``STRIPE_HEIGHT``
     - RW
     - Bits 7..0: H, coarse rows in the stripe, 2 to 128.
   * - 0x010
     - ``ORIGIN_X``
     - RW
     - Bits 23..0: x of field node (0, 0).
   * - 0x014
     - ``ORIGIN_Y``
     - RW
     - Bits 23..0: y of field node (0, 0).
   * - 0x018
     - ``PITCH``
     - RW
     - Bits 3..0 ``X_SHIFT``, bits 11..8 ``Y_SHIFT``. The field pitch is
       2^(8 + ``X_SHIFT``) in x and 2^(8 + ``Y_SHIFT``) in y.
   * - 0x020
     - ``WIN_ADDR``
     - RW
     - Bits 7..0 tile, bit 8 weight bank.
   * - 0x024
     - ``WIN_WDATA_LO``
     - RW
     - Bits 31..0 of the word to be written.
   * - 0x028
     - ``WIN_WDATA_HI``
     - RW
     - Bits 27..0: bits 59..32 of the word. A write also writes the word
       {``WIN_WDATA_HI``, ``WIN_WDATA_LO``} into the bank and tile of
       ``WIN_ADDR``, and the response follows the bank write. While
       ``BUSY`` or ``STATUS.CORE_RESET`` reads 1, the write is refused with
       SLVERR and has no effect, on the register either.
   * - 0x02C
     - ``WIN_RDATA_LO``
     - R
     - A read fetches the word at ``WIN_ADDR`` from its bank, returns bits
       31..0 and keeps bits 59..32 for ``WIN_RDATA_HI``. While ``BUSY`` or
       ``STATUS.CORE_RESET`` reads 1, the read is refused, returns zero with
       SLVERR and fetches nothing.
   * - 0x030
     - ``WIN_RDATA_HI``
     - R
     - Bits 27..0: bits 59..32 of the last word fetched.
   * - 0x100 + 0x20 *b* + 4 *k*
     - ``ROW_COEF[b][k]``
     - RW
     - Bits 11..0: row-filter coefficient *k* of basis *b* (*b* = 0..3,
       *k* = 0..(``ROW_TAPS`` - 1)/2), unsigned, 12 fractional bits.
   * - 0x200 + 0x20 *b* + 4 *k*
     - ``COL_COEF[b][k]``
     - RW
     - Bits 11..0: column-filter coefficient *k* of basis *b* (*b* = 0..3,
       *k* = 0..4), unsigned.

``ROW_TAPS`` is 7 in this implementation, so ``ROW_COEF[b][k]`` exists for
*k* = 0..3, and the addresses of *k* = 4 and 5 give SLVERR.

A write to ``STATUS`` clears each sticky flag whose bit is 1, and a flag that
is set by an event in the same cycle as its clear stays set. A read that
begins after the response of a write sees that write's effect.

Weight words
~~~~~~~~~~~~

Each tile of 8 by 8 coarse nodes has twelve 10-bit signed weights, *w*\ (q, b)
for quantity q (dose, x, y) and basis b, in one word of each weight bank.
Tile index is 16 (*j* div 8) + (*c* div 8) for coarse row *j* and column *c*.
Bits 63..60 of each bank word are written as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Bank 0
     - Bank 1
   * - 9..0
     - *w*\ (dose, 0)
     - *w*\ (x, 2)
   * - 19..10
     - *w*\ (dose, 1)
     - *w*\ (x, 3)
   * - 29..20
     - *w*\ (dose, 2)
     - *w*\ (y, 0)
   * - 39..30
     - *w*\ (dose, 3)
     - *w*\ (y, 1)
   * - 49..40
     - *w*\ (x, 0)
     - *w*\ (y, 2)
   * - 59..50
     - *w*\ (x, 1)
     - *w*\ (y, 3)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shot read and field write
     - The write takes the banks in a cycle in which no shot is taken, so
       neither waits for the other and no shot reads a half-written node.
   * - Weight window and combiner
     - Window accesses are refused with SLVERR while ``BUSY`` is high, and the
       combiner reads weights only then, so they never meet.
   * - AXI read and write together
     - The write is taken first.
   * - Flag set and flag clear in one cycle
     - The flag stays set.
   * - Partial sum above 2^24 - 1
     - Base revision: wraps. ECO revision: held at 2^24 - 1,
       ``OVERFLOW`` set.
   * - Start while ``BUSY``
     - Ignored, ``START_ERROR`` set.
   * - Shot not in order: outside [``floor``, limit], while the limit is
       not valid, at a floor of 127 or at the edge that lowers the floor
     - Passed unchanged, ``ORDER_ERROR`` set, ``ORDER_COUNT`` incremented.
   * - Density beat with a framing fault
     - Used as the expected node, ``FRAMING_ERROR`` set.
   * - Core reset during a window access
     - OKAY exactly when the bank word was written or read. Otherwise
       SLVERR, and the bank word is unchanged.
   * - Start and core reset
     - SLVERR and no effect while ``STATUS.CORE_RESET`` reads 1, or when the
       command reaches the core domain in reset. Otherwise OKAY once the
       stripe has started or ``START_ERROR`` is set.
   * - Control reset during a stripe
     - The stripe continues with its shadow registers.

Revisions
---------

The block is delivered in two revisions with the same ports, pins, clocks,
resets and register addresses. The base revision is the RTL frozen at commit
a901e35. The ECO revision differs from it only in the partial sums and in bit
11 of ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Behaviour
     - Base revision
     - ECO revision
   * - Partial sum *S* above 2^24 - 1
     - Wraps modulo 2^24
     - Held at 2^24 - 1 (0xFFFFFF)
   * - ``STATUS`` bit 11
     - Reserved: reads zero, writes have no effect
     - ``OVERFLOW``: sticky, write 1 to clear

The arithmetic of both revisions is given in the specification, under Column
pass. Stripes whose partial sums all stay below 2^24 give the same
corrected shots in both revisions.

Overflow flag
~~~~~~~~~~~~~

``OVERFLOW`` is set when any partial sum of a stripe, in any basis, coarse
row or column, would exceed 2^24 - 1. Such a sum is held at the limit, and
the flag is set at the ``core_clk`` edge after the one that emits it as a
coarse node: for an add at the emission, one cycle after that add, and for
an add in a written-back sum, when that sum is emitted, up to three density
rows later (the last two coarse rows are emitted after the last density
row). Every partial sum of a stripe is emitted before ``BUSY`` falls
at the end of the stripe, so the flag of a stripe is set by then. While
``BUSY`` is high, a read of ``STATUS`` can find the flag of that stripe set
or not yet set.

The flag is cleared only by a write to ``STATUS`` with bit 11 set, or by a
core reset. A stripe start leaves it unchanged. The clear acts at the next
``core_clk`` edge after the ``ctrl_clk`` edge that takes the write, and a
flag set at that same edge stays set, so no overflow is lost. Bits 8 to 11
clear independently: a write of 0x800 leaves ``ORDER_ERROR``,
``FRAMING_ERROR`` and ``START_ERROR`` unchanged, and a write of 0x700 leaves
``OVERFLOW`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset
     - ``OVERFLOW``
   * - ``core_rst_n`` alone
     - Cleared. While the core domain is in reset, ``STATUS`` reads 0x2.
   * - ``ctrl_rst_n`` alone
     - Kept, including a flag set during the control reset.
   * - Both together
     - Cleared.
