aec: integration notes
======================

The aec block is a hardened macro of the audio subsystem. It is a 5:1 strip
of 7,326.72 x 1,481.76 um with its long axis east-west, placed between the
beamformer to the north and the transmit mixer to the south. Its ports, streams
and registers are specified in the interface document.

Figures that depend on the layout come from the views of one database, named
in the table of sources at the end. They are rebuilt with the views, and the
clock figures will change with every rework of the clock tree.

Views
-----

``make views`` builds every view into ``build/flow/views`` from the final
database. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``aec.gds``, ``aec.v``
     - merged GDS and final netlist, copied from the flow
   * - ``aec.lef``
     - abstract: signal pins, the eight supply taps, obstructions
   * - ``aec_slow.lib``, ``aec_typ.lib``, ``aec_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``spef/aec_CORNER.spef``
     - parasitics of the routed block at each corner
   * - ``sdc/aec_MODE_CORNER.sdc``
     - constraints of the modes func, shift and capture at each corner
   * - ``reports/timing_MODE_CORNER.rpt``
     - summary, worst paths, port budgets, clock insertion delay and skew
   * - ``reports/ir.rpt``, ``reports/ir.png``
     - power at the virus burst and static drop of each rail
   * - ``aec_pins.csv``
     - every pin with direction, edge, layer and position, in order along
       each edge
   * - ``MANIFEST``
     - every file with its size, checksum and the commits it was built from

The SPEF is extracted by the router's extractor with the platform's rules
(``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``, the same file as the
kit's OpenRCX rules that sign-off reads), after the kit's layer and via
resistances are restored from the technology LEF. The flow's wire estimates
leave other resistances in the database, and an extraction from it as it
stands carries about a quarter of the real resistance. The kit gives one set
of rules, so the slow corner (max RC) has 12% more capacitance and the fast
corner (min RC) 12% less, through ``*C_UNIT`` in the SPEF header, as in
sign-off's own extraction. Sign-off's SPEF in ``build/signoff/aec/parasitics``
is not used, because every sign-off run empties that folder and it may hold
another database's. Against it, the views' SPEF has 1.4% more capacitance and
0.4% less resistance, which makes the worst setup slack at the slow corner
0.12 ns smaller and the worst hold slack at the fast corner 4 ps larger. The
sign-off figures rule.

The constraints of the views stand alone. The committed SDC takes port delays
against the mean clock arrival at the block's registers through the sign-off
command's helper. The views' SDC gives each delay as a number against the
clock port instead: the budget plus the clock arrival at the reference
register for inputs, minus it for outputs, taken late or early as the check
uses it. It is therefore written for each corner. Timed with it, inputs
give the same slacks as with the committed SDC, and outputs 38 to 73 ps less,
since a number carries no credit for the clock path shared with the
reference register.

One bound reads looser with the written SDC. In shift, a ``scan_out`` port
carries an output delay against ``pclk`` as well as against ``clk``, and a
path launched on ``clk`` to it is judged by the bound between the
asynchronous clocks, ``set_max_delay -ignore_clock_latency``. That bound
leaves clock latency out, so the reference register's ``pclk`` arrival,
which the written number has taken off the budget, is not added back: the
required time is 0.870 ns later at the slow corner than with the committed
SDC (24.870 against 24.000 ns on ``scan_out[2]``,
``runs/2026-12-24-release-bars.rst``; 0.98 ns on the earlier layout of
``runs/2026-12-24-views.rst``). The path has over 20 ns of slack either way.
At chip level, time scan outputs against the tester's capture of their own
chain's clock, not by this bound.

Outline and pins
----------------

The outline is fixed at RTL freeze (specification, RTL freeze). ``clk`` and
``rst_n`` sit in the middle of the beam pins. Pins are 0.2 um wide on the
track grid, alternating between Metal2 and Metal4 on the long edges. The east
edge holds no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order along the edge
     - Position (um)
     - Layers
   * - North (100 pins), west to east
     - ``beam_valid``, ``beam_ready``, ``beam_data[0..95]`` with ``clk`` and
       ``rst_n`` after ``beam_data[46]``
     - x = 3,618.72 to 3,708.00
     - Metal2, Metal4
   * - South (124 pins), west to east
     - ``ref_valid``, ``ref_ready``, ``ref_data[0..23]``, ``out_valid``,
       ``out_ready``, ``out_data[0..95]``
     - x = 3,197.28 to 3,286.56
     - Metal2, Metal4
   * - West (102 pins), south to north
     - ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_addr``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``,
       ``apb_slverr``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (buses from bit 0)
     - y = 613.62 to 868.14
     - Metal3

``aec_pins.csv`` gives the exact position and size of every pin and is
written from the final database by ``scripts/views/pins.tcl``.

Supply
------

The block's grid uses Metal1 rails, Metal5 straps and TopMetal1 straps.
Supply enters only at four taps per rail, evenly spaced along the long axis at
``x = W (2i + 1) / 8`` on the centre line (``signoff/aec.limits.toml``,
``power.sources``). Each tap lies on the centre line of a 10 um TopMetal1
strap of its net, and the abstract's supply pin is the 10 x 10 um square of
that strap centred on the tap. The chip's TopMetal2 lands on these squares
and nowhere else.

.. list-table::
   :header-rows: 1

   * - Net
     - Tap (um)
     - Pin square on TopMetal1, centre (um)
   * - VDD
     - x = 915.84, 2,747.52, 4,579.20, 6,410.88 at y = 740.88
     - the same
   * - VSS
     - x = 930.84, 2,762.52, 4,594.20, 6,425.88 at y = 740.88
     - the same

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline.
TopMetal2 is left to the chip. The chip may route TopMetal2 over the block
and must not place vias onto TopMetal1 other than at the pin squares.

The abstract carries antenna figures for the chip's own antenna check. Every
input pin that reaches a gate gives its gate area (0.109 to 1.934 um2), and
every output pin and the 30 inputs that carry a protection diode give their
diffusion area, with the metal area of each layer of the wire inside the
block. ``apb_addr[1:0]`` reach no gate.

Density rules belong to the chip and are checked after its fill, with the
block in place. The block's sign-off does not check them. Sign-off checks
the kit's main DRC rules. The kit's extra rules, which sign-off leaves out
at this size, found no marker on the release 1.0 layout in 16 overlapping
tiles (``make drc-extra``, ``runs/2026-12-25-after-release.rst``), the metal
that meets the SRAMs' pins included, and none on the release 1.2 layout
(its run record). The SRAMs' own layout is the kit's and was not checked
with them.

The static drop inside the block is held to 24 mV per rail at 1.25 times the
virus power (2% of 1.2 V). The chip's own drop to the taps adds to it, so
the chip's share of the supply's tolerance must leave room for both.

Clocks
------

``clk`` (92.16 MHz, 1,920 times the 48 kHz frame clock) and ``pclk``
(50 MHz) are asynchronous. In shift and capture both run at 25 MHz. The
chip balances its own tree against the block's insertion delay, given below
from the clock port to the registers and the SRAM clock pins, without
derates.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers, earliest to latest (mean)
     - SRAM clock pins
     - Skew over every sink
   * - ``clk``, slow
     - 2.335 to 2.799 ns (2.662)
     - 2.335 to 2.407 ns
     - 0.464 ns
   * - ``clk``, typical
     - 1.513 to 1.837 ns (1.740)
     - 1.513 to 1.589 ns
     - 0.324 ns
   * - ``clk``, fast
     - 1.034 to 1.283 ns (1.210)
     - 1.034 to 1.118 ns
     - 0.249 ns
   * - ``pclk``, slow
     - 0.679 to 0.715 ns (0.707)
     -
     - 0.036 ns
   * - ``pclk``, typical
     - 0.442 to 0.475 ns (0.466)
     -
     - 0.033 ns
   * - ``pclk``, fast
     - 0.307 to 0.338 ns (0.327)
     -
     - 0.031 ns

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, with an
``sg13g2_buf_2`` driving and 10 fF loading each port. In shift and capture
every port is held to 16 ns at the test clock. In func the scan ports take
4.34 ns, the share of the core period that 16 ns takes of the test clock.
The slack columns give the worst port of each interface in func on the
routed block, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget, in and out (func)
     - Setup slack (slow)
     - Hold slack (fast)
   * - Beams (``beam_*``)
     - north
     - 4.9 ns on ``clk``
     - +1.224 ns
     - +0.228 ns
   * - Reference (``ref_*``)
     - south
     - 4.3 ns on ``clk``
     - +3.000 ns
     - +0.222 ns
   * - Output (``out_*``)
     - south
     - 4.9 ns on ``clk``
     - +1.373 ns
     - +0.107 ns
   * - APB, ``irq``
     - west
     - 10 ns on ``pclk``
     - +5.418 ns
     - +0.153 ns
   * - Scan ports
     - west
     - 4.34 ns (func), 16 ns (test)
     - +1.858 ns (``scan_in``)
     - +0.211 ns (``scan_in``)

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Each asserts
asynchronously, is released through a two-stage synchronizer of its own
domain, and must be held for at least four cycles of the slower clock: 80 ns
in func, 160 ns in shift and capture. The two resets may come in any order
and may overlap. Both are bounded to one core period inside the block and
carry no hold check.

After ``rst_n`` the block clears its memories for 10,752 cycles. The streams
accept transfers from cycle 512 on, and READY rises when the clear ends. The
stream positions restart at zero after ``rst_n`` and after a clear through
the CLEAR register, so both sources must restart from the same sample time:
beam frame 0 and reference sample 0 must be taken at the same instant of the
near-end and far-end signals. A source that runs on across a reset of the
core alone shifts the streams against each other, and the echo may then lie
ahead of its reference, where it cannot be cancelled. Software learns that
the block is ready from ``STATUS.READY`` and ``IRQ_STATUS.READY`` and then
restarts both sources. A reset of the APB domain alone returns the registers
to their defaults and leaves the streams running.

At the 16 kHz rate the reference may lead the beams by up to 120 samples,
and the beams may lead the reference by up to 120 frames, without either
stream stalling beyond its hop buffer. A larger lead stalls the leading
stream, and no sample is lost or reordered.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use, and ``scan_out`` is 0
while ``test_mode`` is 0. In test mode the SRAMs are disabled, the reset
synchronizers are bypassed and the clock gates are enabled by ``scan_en``.
Shift runs with ``test_mode`` and ``scan_en`` at 1, and capture with
``test_mode`` at 1 and ``scan_en`` at 0, both at 25 MHz on ``clk`` and
``pclk``. The tester must never pulse ``clk`` and ``pclk`` in the same
capture cycle, and must hold ``rst_n`` and ``presetn`` static through shift
and around every capture pulse. Test mode drives every flop's reset straight
from its port, and paths between the two clocks and from the reset ports
carry no hold check in any mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 5
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 938 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 939
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 213

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload, corner
     - Power
     - Source
   * - Conference burst, slow, extracted
     - 40.92 mW
     - ``make power-compare``
   * - Virus burst, slow, extracted
     - 41.81 mW
     - ``make power-compare``
   * - Memory clear, slow, extracted
     - 13.57 mW
     - ``make power-compare``
   * - Virus burst, typical, extracted
     - 51.11 mW
     - ``make views`` (``reports/ir.rpt``)
   * - Virus burst, typical, sign-off's own simulation and extraction
     - 57.74 mW
     - the release run (sign-off's ``power`` check); its static drop is
       0.43% on VDD and 0.61% on VSS

The conference burst is one in which every channel adapts, measured over
the same 45,721 cycles as the virus burst. Sign-off's ``power`` check splits
the virus burst at the typical corner into 16.32 mW in the clock network,
24.08 mW in the registers, 11.61 mW in combinational logic and 5.74 mW in
the SRAMs (leakage of 0.03 mW within the parts).

The static drop at the virus power at the typical corner (51.11 mW), fed
at the four taps alone, is 7.29 mV on VDD and 7.25 mV on VSS. At 1.25 times
that power it is 9.11 mV on the worse rail, that is 38% of the block's
24 mV. The largest drop lies in the channel between the second and third
taps, near x = 3,729 um and y = 677 um, where the lane's logic is densest.
These figures rest on one simulated burst and its net activity.

Timing models
-------------

Each model holds one cell, ``aec``, with setup and hold of every input
against ``clk`` or ``pclk``, clock-to-output of every output, the pin loads
and the limits. It is written in func mode, without the driving cells of the
constraints, from the extracted layout at its corner. Each model comes from
a session that loads only its own corner's libraries and parasitics,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and would hide hold misses at the chip (``out_valid``
comes out at 3.448 ns in the slow model and 1.527 ns in the fast one). The
table of an output counts the port's own wire as the pin's capacitance
(0.105 pF on ``apb_rdata[0]``, which ends in a long wire from its port
buffer), and the timer adds the chip's load to it. ``make views-compare``
reads seven ports' arcs from each model, at zero slew on the clock port and
0.01 pF of load, and times the same arcs on the layout with the constraints
that the model was written from. On the views of release 1.2 (its run
record):

* setup and hold of every input equal the layout's less the clock
  uncertainty (0.33 ns and 0.6 ns setup, 0.05 ns hold), to 1 ps. The model
  leaves the uncertainty to the chip and keeps the 5% derates in these
  constraints;
* the clock-to-output arcs leave the 5% derates out. At the slow corner the
  late arcs come out 0.172 to 0.201 ns earlier than the layout's and the
  early arcs 0.081 to 0.184 ns later (0.033 to 0.083 ns either way at the
  fast corner).

The chip must therefore add its own uncertainty on the block's inputs and
its OCV on the block's clock-to-output arcs. The models leave out the test
modes, paths inside the block, the internal crossings and resets (bounded
inside the block), and power. Exceptions with ``-through`` or ``-to`` are
not carried into a model.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - Outline, taps, budgets, resets, test modes
     - the specification and the locked limits
   * - Pins, supply pin squares, antenna figures, clocks, port slacks, IR
       drop, typical power
     - ``make views`` on the build of the release 1.2 run, commit a898852
       (``runs/2026-12-26-release-1.2.rst``)
   * - Timing models against the layout
     - ``make views-compare`` on the same views
   * - SPEF against sign-off's
     - ``make views`` on the layout of commit 2e4b39b
       (``runs/2026-12-24-views.rst``); not repeated since
   * - Chains
     - ``make check-floorplan`` in the release 1.2 run
   * - Conference, virus and clear power; sign-off's power split and drop
     - ``make power-compare`` and the sign-off command in the release 1.2
       run, on sign-off's slow-corner SPEF
