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
centre line, each VSS tap 15 um east of its VDD tap. The chip's TopMetal2
lands on the square of the strap at the tap's height, and the sign-off
configuration feeds the static drop analysis at exactly these points
(``power.sources``).

Each strap is centred on its tap: the VDD strap of the first tap spans
910.84 to 920.84 um and its VSS twin 925.84 to 935.84 um. The grid tool
takes the strap offset to the centre line, and the floorplan check measures
every tap against its strap's centre line on the placed and the final
layout. Releases 1.0 and 1.1 were drawn with the straps ending at the taps
and then moved by a metal-only ECO (``eco/straps.tcl`` and
``signoff/aec_straps.toml``, run at commit f2a1175 only).

Scan
----

Every flop is swapped for its scan twin after the floorplan
(``sg13g2_sdfrbp_1``, or ``sg13g2_sdfrbp_2`` for a flop of drive 2), and the
chains are stitched by location after global placement: seven chains on
``clk`` balanced within one flop, and one shorter chain on ``pclk`` on
``scan_in[7]``. Each ``scan_out`` goes through an AND gate with
``test_mode``.

Clock tree
----------

``clk`` enters at the middle of the north edge. Its insertion delay must
stay under 3.0 ns and its skew under 0.6 ns over every sink, SRAM clock pins
included, at both corners and in every mode. The read of a 2048x64 macro
(9.04 ns at the slow corner, 9.50 ns with 5% OCV) leaves
``10.85 - 0.33 - 9.50 - 0.32 = 0.70 ns`` for skew and wire to the capture
flop, so each SRAM clock pin is clocked 0.2 to 0.4 ns ahead of its own
registers. These are the registers that drive its address, data and control
inputs (BIST inputs aside) and those that capture its read data.

Clock OCV is not in that sum. An SRAM's leaf and the leaves of its
registers part at the root, about 0.34 ns after the clock port, and reach
their sinks at up to 2.78 ns at the slow corner (run record of the clock
ECO on sign-off's extraction), so 5% OCV on both sides takes up to 0.24 ns
of the read's margin. At the lower edge of the lead window
``0.70 + 0.20 - 0.24 = 0.66 ns`` then remain for the wire to the capture
flop. Sign-off times the read with this OCV applied.

The tree has three parts, each built by a script that finds its objects by
query (``flow/clock_trunk.tcl``, ``flow/cts_post.tcl``,
``flow/clock_eco.tcl``).

Trunk
   A ``sg13g2_buf_16`` at the pin drives one unbuffered run of 731 um down
   the north gap to the root in the channel, on the line midway between the macro rows
   (y = 740.88 um). From there a balanced binary tree of placed
   ``sg13g2_buf_16`` runs east and west along that line to 16 leaf
   positions at ``x = W (2i + 1) / 32`` of the core. Each node drives two
   children a quarter of its span to either side, with a repeater at most
   every 640 um, so every leaf lies behind the same buffers and the same
   wire length. Subtrees without loads are left out.
Gated trunks
   The two clock gates (the engine's and the lane's) move to the root, and
   each heads a trunk of the same shape behind a ``sg13g2_buf_16``. The
   free trunk starts behind a ``sg13g2_buf_2`` in place of the gate.
Leaves
   Every register joins the leaf of its trunk nearest in x, in groups of at
   most 160 halved along the longer side, each driven by a leaf buffer of
   its own. The tree builder works only below the leaf buffers (clusters of
   eight, for Liberty's fanout limit). Each SRAM clock pin has a leaf of its
   own on the free trunk and a second buffer at the pin.

The leaves are then evened. The tree builder's subtrees differ with their
register count and spread (0.27 to 0.65 ns), so after the tree is built a
leaf that is early on the latest one gets delay cells after its buffer, and
every leaf buffer is sized for the rest. Both cells of each SRAM's leaf are
sized so that the midpoint of its own registers falls 0.3 ns after its pin.
The ports are then timed against the built tree, and setup and hold are
repaired with a hold margin of 0.16 ns, since the clock ECO still moves
leaves after that repair.

Placement estimates of the clock wires differ from the extracted layout by
up to 0.1 ns a leaf, which is half the lead window. A clock ECO on the routed
database therefore extracts the layout with the kit's resistances and the slow corner's
capacitance, sizes the register leaves again for
the time that every leaf comes nearest to, and sizes each SRAM's two cells
again. Sizing the SRAM's own leaf cannot mend a window whose registers
spread almost as wide as the window, which happens where one group of them
hangs under a leaf that arrives early or late for that SRAM. For an SRAM
with less than 30 ps to either edge, the ECO therefore sizes the tree
builder's buffers above the registers at the binding edge, a step at a time
and the upper ones first (smaller for early registers, larger for late
ones). It keeps a size only where that SRAM's margin grows and no other
SRAM's falls below its own or 30 ps. A smaller buffer at the bottom of a
subtree loads its parent less and makes its siblings earlier, so the change
is carried by the buffers higher up. The ECO then legalizes the resized
cells with every other cell locked and routes their nets again. It repeats
this up to three times, until no cell changes.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Value
   * - Register spread after the clock ECO (ECO's own extraction)
     - 0.270 ns (2.530 to 2.799 ns)
   * - Tree buffers resized below the leaves for the lead windows
     - 8
   * - clk insertion delay and skew over every sink (sign-off extraction)
     - 2.807 ns and 0.462 ns; at the fast corner 1.289 ns and 0.250 ns
   * - SRAM own registers behind the clock pin (sign-off extraction)
     - 0.211 to 0.387 ns, every SRAM
   * - Worst setup and hold, every mode and corner (sign-off extraction)
     - +0.420 ns, +0.067 ns

The figures come from the run of release 1.2 (commit a898852). The clock gates'
own clock pins are inner nodes
of the tree at the root and are not counted as sinks.

Routing
-------

Signals run on Metal2 to Metal5. Global routing takes 0.3 off Metal2 for the
cells' pin access and 0.15 off Metal3 to Metal5. The channel carries every
bank's buses east-west on Metal3 and Metal5, the only horizontal signal
layers, since the SRAMs block Metal1 to Metal4 and nothing can turn north or
south above them. With 0.3 off every layer the channel overflowed by 949
tracks. In release 1.2 global routing leaves 377 tracks over on 268 gcell
edges, all in the channel between x = 1,750 and 5,500 um and most of them
between 2,250 and 3,000 um, next to the lane's densest logic; none lies at
the pin gaps. Detailed routing clears them (release 1.2 run record).
Antennas are repaired with jumpers and diodes after detailed routing.
Filler cells close the rows, and no decap cell is used, since the kit's decap
cells break its Metal1 spacing rule.

The repair aims 20% under Liberty's slew and capacitance limits on placement
estimates, which carry less wire resistance than the routed layout. The clock
ECO therefore also reads each signal driver's slew on its extraction and
puts a ``sg13g2_buf_4`` beside any driver over 2.006 ns (the library's
2.507 ns less 20%). In release 1.2 five drivers took one, three
``sg13g2_a22oi_1`` and two ``sg13g2_o21ai_1`` on long wires (2.06 to
2.52 ns before).
