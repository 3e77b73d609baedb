Integration notes
=================

The FCC engine is delivered as one flat hard macro, ``fcc``, placed ahead of
the dose modulator. Its ports, registers and software rules are given in the
interface chapter, and its design in the specification. This chapter gives
what the chip must provide and what it receives.

Views
-----

``make views`` writes the hand-off views of the base revision to
``build/fcc/views/``, after ``make gds`` has written ``build/fcc/final.gds``.
The views written so far come from a layout that misses setup, so they are
not for use at the chip level yet.

The block is flat: it holds no hardened partition of its own, so timing
across levels inside it does not arise, and the block is signed off flat
with its own parasitics. At the chip, the block is timed through its timing
models, which leave out the paths between its registers. Each model is
written in an OpenROAD session with only its own corner loaded, from the
functional constraints without the inputs' driving cell.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``final.gds`` (in ``build/fcc/``)
     - Layout
   * - ``fcc.lef``
     - Abstract with pins, obstructions and the TopMetal1 supply pins
   * - ``fcc_slow.lib``
     - Timing model, slow corner, 1.08 V, 125 C
   * - ``fcc_typ.lib``
     - Timing model, typical corner, 1.20 V, 25 C
   * - ``fcc_fast.lib``
     - Timing model, fast corner, 1.32 V (standard cells at -40 C, SRAMs at
       -55 C as characterised in the kit)
   * - ``fcc.v``
     - Gate-level netlist
   * - ``fcc_slow.spef``, ``fcc_typ.spef``, ``fcc_fast.spef``
     - Extracted parasitics per corner
   * - ``fcc_func.sdc``
     - Constraints of the functional mode
   * - ``fcc_shift.sdc``
     - Constraints of the scan shift mode
   * - ``fcc_pins.csv``
     - Pin order, with the edge and position of every pin

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to those of ``core_clk`` at the pins. The skew between the two clock
pins must be at most 0.10 ns, in either direction, at every corner. The
crossings between the two domains are inside the block and are timed there
with this allowance, so the chip's timing model of the block cannot check the
bound and chip timing must keep it.

Both clocks must run during reset. In the scan shift mode both clocks are
40.0 ns and aligned, with ``scan_en`` and ``test_mode`` high. In functional
use both are low.

Resets
------

Each reset is synchronised inside the block on its own clock, for assertion
and release, and every register is reset synchronously. ``core_rst_n`` must be
low for at least four ``core_clk`` cycles (34.8 ns) and ``ctrl_rst_n`` for at
least four ``ctrl_clk`` cycles (69.6 ns). Each can be asserted alone, and its
effect is given in the interface chapter, under Resets. Neither reset affects
the deflection bus.

Shot source
-----------

The shot source must keep the rules given in the interface chapter, under
Field ring. They govern ``shot_in_row_limit``,
``shot_in_row_limit_valid`` and ``shot_in_row_floor``, and they keep the
field ring free of deadlock. A source that breaks them gets uncorrected shots
and the ``ORDER_ERROR`` flag.

Deflection bus
--------------

The stage-metrology block's 128-bit deflection bus and its valid cross the
block from west to east. Bit *i* leaves on the east edge at the same height
as it enters on the west edge. The bus passes exactly two register stages on
``core_clk`` inside the block. These stages have no reset and are on the
block's core-domain scan chains, which the chip connects to its own scan.

Port budgets
------------

Each budget is the part of the period that lies outside the block, for inputs
and outputs alike. Every input is assumed to be driven by ``sg13g2_buf_4``,
and every output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Edge
     - Budget outside the block
   * - ``dens_*``
     - south
     - 3.5 ns of 8.70 ns
   * - ``shot_in_*``
     - south
     - 3.9 ns of 8.70 ns
   * - ``shot_out_*``
     - north
     - 4.3 ns of 8.70 ns
   * - ``defl_in_*``
     - west
     - 4.7 ns of 8.70 ns
   * - ``defl_out_*``
     - east
     - 4.7 ns of 8.70 ns
   * - ``axi_*``
     - south
     - 7.0 ns of 17.40 ns
   * - All ports in the scan shift mode
     -
     - 10 ns of 40 ns

Power
-----

The block's supply pins are vertical TopMetal1 straps over the whole core.
TopMetal2 is free over the block for the chip, whose horizontal TopMetal2
straps are assumed to cross the block's straps at a pitch of 100 um. The
block is signed off at 2% static drop per rail, with the supply fed at those
assumed crossings. The chip must keep the drop of its own grid and supply
within 1% per rail, so that the total stays within 3%. A coarser TopMetal2
pitch puts the feed points further apart than the block's analysis assumed,
and the block's drop must then be analysed again at that pitch.

The assumed TopMetal2 straps of each rail are 100 um apart. Measured from the
die's bottom edge, VDD straps lie at y = 25 + 100k um and VSS straps at
y = 75 + 100k um (k = 0, 1, 2 and so on) within the die. The analysis feeds
each rail where one of these straps crosses a TopMetal1 strap of the same net.
The feed points are generated from the layout's straps by
``make supply-sources``.

Planned revision
----------------

One functional change is planned after netlist freeze. Partial sums will
saturate instead of wrapping, and a sticky overflow flag will appear in
``STATUS`` bit 11, which reads zero in the base revision. The ports, the
outline, the pin positions and the macro placement stay the same. The
revised block is delivered as a second, complete set of the views above, and
both revisions are signed off.
