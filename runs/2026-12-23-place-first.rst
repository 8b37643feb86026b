First placement
===============

The block was taken through synthesis, floorplan, power grid, global and detailed placement
three times: with the placeholder top that holds only the 14 SRAM wrappers, with the first full
top (all units instantiated, LANES = 2), and with a later full top and scan insertion. The full
runs used copies of the working tree of ``rtl/`` taken before each run, since the RTL was still
being edited. Timing is at the slow corner with ideal clocks, 5% derates and the specified
uncertainty, before clock tree synthesis. Clock gates are in the netlist as instantiated.

Results
-------

=========================== ==================== ==================== ====================
Figure                      Placeholder top      First full top       Full top with scan
=========================== ==================== ==================== ====================
Cells after synthesis       1,026                82,860               83,938
Registers                   450                  8,016                8,236
Cell area (synthesis)       0.029 mm2            1.090 mm2            1.109 mm2
Core                        6760.80 x 1357.02    7466.88 x 1496.88    7472.16 x 1500.66
Starting utilization        53.00%               53.00%               53.00%
Placed utilization          53.31%               53.50%               55.18%
Worst setup slack, clk      +0.173 ns            +0.718 ns            +0.580 ns
TNS                         0                    0                    0
Worst hold slack            -0.701 ns            -0.542 ns            -0.345 ns
Global placement overflow   not recorded         0.099                0.098
Early sign-off              FAIL (exceptions)    PARTIAL              PARTIAL
Equivalence with the RTL    equivalent           equivalent           equivalent
=========================== ==================== ==================== ====================

Core sizes are in um. The cell counts for both lane counts were:

======= ======================= ================== ==================
LANES   RTL                     Cells              Registers
======= ======================= ================== ==================
1       first full top          61,182             6,556
2       first full top          82,860             8,016
1       full top with scan      62,689             6,776
2       full top with scan      83,938             8,236
======= ======================= ================== ==================

Both counts lie above the planned 31,000. LANES = 1 is the nearer one and lies about at the size
bar of 62,000 cells. LANES = 2 lies above it, within the 1.5 times that synthesis may hold.

Worst paths
-----------

The worst setup paths are the 2048x64 reads into the registers at the SRAM outputs, as the
plan expects::

    ^ u_coef6.u_macro/A_DOUT[53] (RM_IHPSG13_1P_2048x64_c2_bm_bist)   9.459   9.459
    ^ u_coef6.rd_data[53]$_DFF_PP0_/D (sg13g2_dfrbpq_1)                         9.600
      clock uncertainty  -0.330    library setup time  -0.202
      slack (MET)                                                               0.718

Every one of the roughly 800 SRAM output bits comes before the first logic path. The worst
logic paths end in the complex multiplier of lane 0::

    g_lane[0].u_lane.u_cmul.rr_low[31]$_DFF_PP0_/D   required 10.296   arrival 9.364   slack 0.931
    g_lane[0].u_lane.u_cmul.ri_low[31]$_DFF_PP0_/D   required 10.309   arrival 9.370   slack 0.939
    g_lane[0].u_lane.new_im[16]$_DFFE_PP0P_/D        required 10.285   arrival 9.258   slack 1.027

The APB read mux leads pclk with 4.1 ns to spare (``u_regs.address[5]`` to ``apb_rdata[24]``),
and the crossings keep 6.1 ns or more of their one-period bound. The hold misses sit at the
SRAM data and address inputs (about 0.9 ns of library hold), which are repaired after the clock
tree.

Scan insertion
--------------

After the floorplan every flop is replaced by sg13g2_sdfrbp_1 (8,236 flops), and after global
placement the chains are stitched by place. Seven core-clock chains of 1,146 or 1,147 flops run
from west to east in equal shares, and one chain of 213 APB flops takes ``scan_in[7]``. Each
chain ends through an AND with ``test_mode`` at its ``scan_out`` pin. The swap moved the worst
setup slack from +0.718 to +0.580 ns on a slightly larger RTL, in line with the larger setup
time of the scan flop. The functional SDC gives the scan ports 40% of the core period, the
share that the 16 ns scan budget takes of the test clock, because the first flop of each chain
was otherwise an unconstrained endpoint. Equivalence with the RTL holds with ``scan_en`` and
``test_mode`` at 0.

Layout
------

.. image:: 2026-12-23-place-first.png

The macros stand in their two rows with the 100 um gaps between ``u_samp`` and ``u_ring`` and
between ``u_refm`` and ``u_work0``. The density map shows the logic in the middle pocket and
along the channel, with the two lanes spreading into the strip ends beside their banks. The
register file sits at the west end.

.. image:: 2026-12-23-place-first-density.png

Both pictures are of the first full top, before scan insertion. Every one of the 326 port bits was placed and logged (``build/flow/pins.rpt``)::

    pin beam_valid     Metal2   3696.000  1511.640
    pin beam_ready     Metal4   3696.960  1511.640
    pin beam_data[0]   Metal2   3697.920  1511.640

Faults met and checks
---------------------

The first power grid stopped with unrepaired channels on Metal1. Metal5 straps of 2 to 4 um
cover vias of the rail stacks, and a Metal5 shape of 1.4 um or more needs two cuts in every via.
The straps were narrowed to 1.38 um and placed midway between rails, VDD and VSS alternating
every second row, which leaves 76% of the channel's Metal5 free.

The placeholder run failed early sign-off because the clk and pclk crossing exceptions matched
no path; the full top has those paths and passes.

The floorplan check failed on each full top until the supply taps in the sign-off
configuration were moved to the new outline, since the taps follow the die width and the RTL
still grows. The outline step prints the lines for the configuration, and freezing the outline
(``flow/outline.mk``) ends this at RTL freeze. It was also seen to fail on a
DEF with ``u_ring`` moved 100 um east (gap of 200 um, overlap with ``u_coef4``). The stage check
was seen to fail on an SDC naming a missing port, on an output without delay, on two overlapping
macros and on an SRAM supply pin taken off its net. The chain check was seen to fail on a DEF
with one scan data pin disconnected.

The CI command as a whole (lock, design and bench checks, the flow, equivalence, early
sign-off, floorplan check) took 7.6 minutes. Its bench check failed, since the testbench and
RTL were still being written; the rest passed. Clock tree, routing, hold repair of the shift
paths, extraction and the IR check were not run.
