aec: physical design
====================

The block is a 5:1 strip with its long axis east-west, between the
beamformer to the north and the transmit mixer to the south. Two rows of
SRAMs stand along the long edges with their pin edges facing a logic channel
down the middle. The scripts in ``flow/`` find every macro and port by name
and place them from the rules below; none of them holds a coordinate.

Outline
-------

The outline is sized from the synthesized netlist for a starting
utilization of 53% (cells and macros over the core) at an aspect of 5:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (``LANES = 1``)
     - 62,553 cells, 850,564 um2
   * - Macros
     - 14, 4,833,222 um2
   * - Core
     - 7,312.32 x 1,466.64 um (10.725 mm2)
   * - Die
     - 7,326.72 x 1,481.76 um
   * - Core margin
     - 7.2 um east and west, 7.56 um north and south

``flow/outline.mk`` holds the outline in use; it is written by
``flow/outline.tcl`` from the netlist and copied into ``flow/`` so that a
change of the netlist cannot move the die, the supply taps or the pins. The
outline is frozen with the RTL (specification, RTL freeze).

Macros
------

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
   * - North, flush with the north core edge
     - ``u_coef0``, ``u_coef1``, ``u_samp``, gap, ``u_ring``, ``u_coef4``,
       ``u_coef5``
     - pins facing south
   * - South, flush with the south core edge
     - ``u_coef2``, ``u_coef3``, ``u_refm``, gap, ``u_work0``, ``u_work1``,
       ``u_spec``, ``u_coef6``, ``u_coef7``
     - pins facing north

The macro script reads each macro's pin edge from its LEF and orients it so
that the pins face the channel. Each row is centred on the die, with macros
4.8 um apart and a 100 um routing gap after ``u_samp`` and after ``u_refm``.
The channel is about 213 um high. With one lane the logic fills the channel
and the pocket under the short macros of the south row, and spreads into
the strip ends, which hold no macros; the placement density is held to
0.65.

Pins
----

Beam pins sit on the north edge over the north gap, reference and output
pins on the south edge over the south gap, alternating between Metal2 and
Metal4 on their tracks. ``clk`` and ``rst_n`` sit at the middle of the north
edge; the APB, ``pclk``, ``presetn``, ``irq`` and test ports at the west end.
``flow/pins.tcl`` logs every placed pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shape
   * - Metal1
     - east-west
     - rails of 0.44 um on every row
   * - Metal5
     - east-west
     - straps of 1.38 um on a pitch of four rows (15.12 um), VDD and VSS
       alternating, crossing the SRAMs' Metal4 supply pins
   * - TopMetal1
     - north-south
     - straps of 10 um, pairs of VDD and VSS 5 um apart, 48 pairs over the
       die
   * - TopMetal2
     - none
     - belongs to the chip

Each Metal5 strap is centred midway between two rails, clear of the via pads
of the rail stacks, which reach 0.63 um either side of a rail. The Metal5
straps stay under 1.4 um because a wider Metal5 shape needs two cuts in every
via, and the rail stacks beside it then fail. At that width
about three quarters of the channel's Metal5 tracks stay free for signals,
against the 60% that the plan requires.

Supply enters only at four taps per rail at ``x = W (2i + 1) / 8`` on the
centre line. A VDD TopMetal1 strap is centred on each tap and the VSS strap
of its pair lies 15 um east. The sign-off configuration feeds the static
drop analysis at exactly these points (``power.sources``).

Scan
----

Every flop is swapped for ``sg13g2_sdfrbp_1`` after the floorplan, and the
chains are stitched by location after global placement: seven chains on
``clk`` balanced within one flop, and one shorter chain on ``pclk`` on
``scan_in[7]``. Each ``scan_out`` goes through an AND gate with
``test_mode``.

Clock tree
----------

``clk`` enters at the middle of the north edge and runs as a buffered trunk
along the channel. The tree's insertion delay must stay under 3.0 ns and its
skew under 0.6 ns over every sink, SRAM clock pins included. The read of a
2048x64 macro (9.04 ns at the slow corner, 9.50 ns with 5% OCV) leaves
``10.85 - 0.33 - 9.50 - 0.32 = 0.70 ns`` for skew and wire to the capture
flop, so each SRAM clock pin is to be clocked 0.2 to 0.4 ns ahead of its own
registers.

The tree builder would put the SRAM clock pins on a short tree of their own,
up to 2.65 ns ahead of the flops. The clock stage therefore takes them off the
clock net, builds the tree on the registers alone (root ``sg13g2_buf_16``,
buffers ``sg13g2_buf_4`` to ``sg13g2_buf_16``, clusters of eight to keep
Liberty's fanout limit), and then hangs each SRAM clock pin on a tree net
through a buffer of its own. The net and the buffer size are chosen by trial,
so that the midpoint of the arrivals at the SRAM's own registers falls 0.3 ns
after its pin. A tree net that already drives eight pins is not used. The own
registers are those that drive the SRAM's address, data and control inputs
(BIST inputs aside) and those that capture its read data. The ports are then
timed against the built tree, and setup and hold are repaired with a hold
margin of 0.1 ns.

The tree's registers spread by about 0.2 ns at each SRAM, so the lead of 0.2
to 0.4 ns is not held at every register (``make sram-lead``). Timing closes
in every mode at both corners without it.

Routing
-------

Signals run on Metal2 to Metal5. Global routing takes 0.3 off Metal2 for the
cells' pin access and 0.15 off Metal3 to Metal5. The channel carries every
bank's buses east-west on Metal3 and Metal5, the only horizontal signal
layers, since the SRAMs block Metal1 to Metal4 and nothing can turn north or
south above them. With 0.3 off every layer the channel overflowed by 949
tracks. Antennas are repaired with jumpers and diodes after detailed routing.
Filler cells close the rows, and no decap cell is used, since the kit's decap
cells break its Metal1 spacing rule.
