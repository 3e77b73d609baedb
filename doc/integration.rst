Integration notes
=================

The FCC engine is delivered as one flat hard macro, ``fcc``, placed ahead of
the dose modulator. Its ports, registers and software rules are given in the
interface chapter, and its design in the specification. This chapter gives
what the chip must provide and what it receives.

Views
-----

``make views`` writes the hand-off views of one revision into the folder
``views`` beside its routed layout. The base revision's views go to
``build/fcc/views/``, and those of the ECO revision to
``build/eco/fcc/views/`` with ``make views VIEWS_LAYOUT=build/eco/fcc``;
``make signoff`` writes both. Every file of one folder
belongs to the same layout, and views of the two revisions must not be mixed.
The views of both revisions of release 1.3 come from its closing run
(``make signoff`` at e44d09f, README): the base layout with antenna diodes
at the SRAMs and the ECO layout made on it by the ECO script. The views of
releases 1.2, 1.1 and 1.0 are rebuilt by ``make signoff`` on a checkout of
their commits; views of different releases must not be mixed. The project's own
clock-skew check fails on every layout named here (Clocks, below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fcc.gds``
     - Layout, with the kit's standard cells and SRAMs
   * - ``fcc.lef``
     - Abstract with the signal pins, the TopMetal1 supply pins and
       obstructions
   * - ``fcc_slow.lib``
     - Timing model, slow corner, 1.08 V, 125 C
   * - ``fcc_typ.lib``
     - Timing model, typical corner, 1.20 V, 25 C
   * - ``fcc_fast.lib``
     - Timing model, fast corner, 1.32 V (standard cells at -40 C, SRAMs at
       -55 C as the kit characterises them)
   * - ``fcc.v``
     - Gate-level netlist, without filler cells and without supply ports
   * - ``fcc_slow.spef``, ``fcc_typ.spef``, ``fcc_fast.spef``
     - Extracted parasitics per corner
   * - ``fcc_func.sdc``, ``fcc_shift.sdc``
     - The block's constraints of the functional and the scan shift mode
   * - ``fcc_pins.csv``
     - Pin order: every pin shape with its edge, layer, position and size

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so the
chip crosses the block only on TopMetal2. The LEF has no antenna data, so
the chip's antenna check cannot see the gates inside the block on a net
that crosses its edge. The chip must protect those nets itself, for example
with an ``sg13g2_antennanp`` diode beside each input pin of the block.

The GDS contains no density fill on any layer, only the standard-cell filler
cells, and layer density was not checked on the block. The kit's SRAM
layouts leave their bit-cell subcells empty, and so does the block's GDS.

The slow and fast SPEF files are copies of one extraction with the kit's
rules. They differ from the typical file only in the capacitance unit
(``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), which scales every
capacitance by the spread that sign-off applies. A reader that ignores the
factor of the unit gets the typical capacitance at every corner.

The SDC files are the block's own sign-off constraints. They read the
sign-off command's SDC procedures to count the port budgets from the mean clock
arrival at the registers, so they run only where those procedures are installed.
At the chip they record the budgets below.

Pin order
~~~~~~~~~

Pin positions follow from the floorplan, so this chapter gives none. They
are in the LEF and in ``fcc_pins.csv``, which is generated from the routed
layout with every set of views and has one row for each pin shape. Signal pins are ordered along each
edge (south, east, north, west) in increasing x or y, and the supply straps
follow under the edge ``core``, in increasing x. Positions are in microns
from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``edge``
     - ``south``, ``east``, ``north``, ``west``, or ``core`` for a supply
       strap over the core
   * - ``order``
     - Position in the edge's sequence, from 1
   * - ``port``
     - Port name
   * - ``direction``, ``use``
     - As in the LEF: ``input``, ``output`` or ``inout``, and ``signal``,
       ``power`` or ``ground``
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``
     - Centre of the shape
   * - ``width_um``, ``height_um``
     - Size of the shape

``make check-pin-order`` (with ``VIEWS_LAYOUT=build/eco/fcc`` for the ECO
revision) confirms that every pin shape of the LEF is in the file with the same
layer, position, edge and direction, and that every row of the file is in the
LEF.

Every port of a group lies on one edge:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - West
     - ``defl_in_data``, ``defl_in_valid``
   * - East
     - ``defl_out_data``, ``defl_out_valid``, bit *i* at the height of input
       bit *i*
   * - South
     - Density, shots in with the row sidebands, AXI4-Lite, clocks, resets
       and test
   * - North
     - Shots out

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to those of ``core_clk`` at the pins. The skew between the two clock
pins must be at most 0.10 ns, in either direction, at every corner. The
crossings between the two domains lie inside the block and are timed there
with this allowance added to the uncertainty between the clocks. The timing
models contain no path between the two clocks, so chip timing cannot check
the bound through them, and the chip's clock tree must keep it.

The bound applies at the pins. The block's two trees are built towards one
insertion delay, and on the base layout of release 1.3 their mean arrivals
differ by 0.055 ns at slow (0.100 ns at typical, 0.123 ns at fast), but
single registers of the two clocks differ in arrival by up to 0.396 ns at the
slow corner (0.397 ns in release 1.2, 0.364 ns in release 1.1), against the project's own bound of
0.10 ns, which stays open (README). The crossings are timed inside the
block with the real trees, so this difference is in their signed-off timing,
not in the chip's budget. The models give each
clock its own latency to the earliest and latest register, and these differ
between the clocks. A chip tree that balances the block's registers through
the models' latencies would move the pins apart, so the two pins must be
balanced to each other.

Both clocks must run during reset. In the scan shift mode both clocks are
40.0 ns and aligned, with ``scan_en`` and ``test_mode`` high. In functional
use both are low.

Resets
------

Each reset is synchronised inside the block on its own clock, for assertion
and release, and every register is reset synchronously. Each can be asserted
alone, and its effect is given in the interface chapter, under Resets.
Neither reset affects the deflection bus.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Budget outside the block
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (34.8 ns)
     - 4.35 ns of 8.70 ns
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (69.6 ns)
     - 8.70 ns of 17.40 ns

The minimum counts the rising edges of the reset's own clock at which the
reset is seen low. A reset generator that is not timed to that clock can lose
one edge to the synchroniser's first stage, and must then hold the reset for
one cycle more.

Deflection bus
--------------

The stage-metrology block's 128-bit deflection bus and its valid cross the
block from west to east. Bit *i* leaves on the east edge at the same height
as it enters on the west edge. The bus passes exactly two register stages on
``core_clk`` inside the block, so ``defl_out_data`` and ``defl_out_valid``
follow the inputs by two ``core_clk`` cycles. These stages have no reset and
are on the block's core-domain scan chains, which the chip connects to its
own scan.

Port budgets
------------

Each budget is the part of the clock period that lies outside the block, for
inputs and outputs alike. Budgets count from the mean clock arrival at the
block's registers, not from the clock pin. The earliest change allowed is at
that mean arrival (a minimum delay of 0 ns) for every port. Every input is
assumed to be driven by ``sg13g2_buf_4``, and every output to drive 10 fF.
The block is signed off with these budgets, the last row in the shift mode
and the others in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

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
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (functional mode)
     - south
     - 2.175 ns of 8.70 ns
   * - ``scan_in[7]``, ``scan_out[7]`` (functional mode)
     - south
     - 4.35 ns of 17.40 ns
   * - All ports in the scan shift mode
     - 
     - 10 ns of 40 ns

Chains 0 to 6 run on ``core_clk`` and chain 7 on ``ctrl_clk``.

Timing models
-------------

Each model is written from the routed layout with its corner's extracted
parasitics, in an OpenROAD session that has only that corner loaded. With
several corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip. The models are
written from the functional constraints without the inputs' driving cell,
because the tool would otherwise count that cell into every arc, the clock
pins' latency included, and the chip would count its own driver a second
time.

A model contains the following:

- Setup and hold of every input that reaches a register, against the rising
  edge of its clock at the pin, as one value for a rising and one for a
  falling input.
- Clock-to-output delay and output transition of every output that a
  register drives, as tables over the output load from 1 fF to 300 fF.
- The latency of each clock from its pin to the earliest and the latest
  register.
- The capacitance of every pin, and the die's area.

A model leaves out the following:

- The paths between registers inside the block and the crossings between
  ``core_clk`` and ``ctrl_clk``, which are signed off inside the block.
- Any relation between the two clock pins (Clocks, above).
- The 5% derate and the clock uncertainty of the block's constraints. The
  chip applies its own to the model's arcs.
- The transition at the pins. Inputs and clock pins are taken with an ideal
  edge, so a slow edge from the chip adds a delay inside the block that the
  model does not show.
- Limits of transition and capacitance at the pins. The block's outputs were
  signed off at 10 fF, and a larger load is timed by the tables, but the
  transition inside the block was not checked there.
- Power data and supply pin groups. ``VDD`` and ``VSS`` appear as plain pins
  without arcs.
- The scan shift mode. The models hold ``scan_en`` and ``test_mode`` low, so
  neither has an arc, and the scan ports carry their functional timing.

``axi_wstrb`` has no arc because it is not read, and ``axi_bresp[0]`` and
``axi_rresp[0]`` have none because they are always zero.

Chip timing through the models therefore judges only the chip's own paths
to and from the block. Flat timing across the boundary needs the netlist and
the corner's SPEF, read with ``-path`` set to the block's instance.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps
over the whole core, alternating between the two nets. Their positions and
widths are the rows of edge ``core`` in the pin order file. TopMetal2 is free
over the block for the chip, which joins the straps from its own TopMetal2
straps by vias where they cross.

The specification allows a static drop of 3% on each rail, shared between
the levels because their drops add. The block is signed off at 2% per rail,
and the chip's grid and supply must keep their own drop within 1%. The
block's analysis feeds each rail where an assumed horizontal TopMetal2 strap
of the chip crosses a TopMetal1 strap of the same net. The assumed straps of
each rail are 100 um apart. Measured from the die's bottom edge, VDD straps
lie at y = 25 + 100k um and VSS straps at y = 75 + 100k um (k = 0, 1, 2 and
so on) within the die. The feed points are generated from the layout's straps
by ``make supply-sources``. A chip whose TopMetal2 straps over the block are
further apart or placed elsewhere feeds the block at other points, and the
block's drop must then be analysed again at the chip's strap positions.

Revisions
---------

The block is delivered in two revisions, each with its own complete set of
views and its own sign-off. The ECO revision carries one functional change,
made on the base revision's routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - ECO revision
   * - Views
     - ``build/fcc/views/``
     - ``build/eco/fcc/views/``
   * - Partial sums
     - Wrap modulo 2\ :sup:`24`
     - Saturate
   * - Overflow flag
     - Reserved bit of ``STATUS``, reads zero
     - Sticky overflow flag in that bit (interface chapter, Registers)
   * - Scan
     - Eight chains
     - The ECO's fourteen new flops join existing chains beside them, which
       grow by one flop for each

The ports, the outline, the pin positions and the macro placement are the
same in both, so the two pin order files are expected to be equal. The GDS,
netlist, parasitics and timing models differ, and the chip must take all its
views of the block from one folder. No register identifies the revision, so
software that must run on both cannot tell them apart from a register.

Estimates
---------

Some figures of the block rest on models that are not the layout itself.
They are estimates, and the measured values are kept in the runs records and
the README.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What it rests on
   * - Power on the workload
     - Typical corner only, the sign-off command's power corner. The SRAMs'
       power is that of the kit's typical Liberty views.
   * - Static IR drop
     - The power above, so typical corner only, fed at the assumed TopMetal2
       crossings.
   * - DRC and LVS
     - The SRAMs are the kit's black boxes, and the bit cells are empty in
       their layouts.
   * - Routing and sign-off's antenna check at the SRAMs
     - The SRAMs' LEF abstracts. The project's ``antenna-gds`` check reads
       the SRAMs' layouts instead.
   * - Timing at the fast corner
     - The kit's fast SRAM views, characterised at -55 C, with standard cells
       at -40 C.

The SRAMs have slow, typical and fast timing views in the kit, so no timing
figure rests on a typical-only SRAM model. Chip timing through the block's own
timing models is itself an abstract view of the block (Timing models, above).
