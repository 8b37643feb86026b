Placement with one lane
=======================

The first synthesis of the complete RTL gave 89,002 cells with two lanes
and 62,030 with one; a lane alone is about 20,000 cells. One lane is the
value nearest the planned size, and the schedule model and the testbench
both keep the hop latency under the limit with it (33,673 cycles in the
``+test=conference`` run), so ``LANES`` was set to 1. The outline was sized
again from the one-lane netlist and copied into ``flow/outline.mk``, with
the four supply taps a rail in ``signoff/aec.toml``.

Results
-------

=============================== ===========================
Figure                          One lane
=============================== ===========================
Cells after synthesis           62,553 (6,780 registers)
Cell area (synthesis)           0.851 mm2
Core                            7312.32 x 1466.64 um
Die                             7326.72 x 1481.76 um
Starting utilization            53.00%
Placed utilization              54.92%
Worst setup slack, clk          +0.583 ns
TNS                             0
Worst hold slack                -0.324 ns (before repair)
Equivalence with the RTL        equivalent (replace mode)
Early sign-off                  PARTIAL, sdc, constrained, exceptions pass
Floorplan check                 every item passes
=============================== ===========================

Timing is at the slow corner with ideal clocks, scan flops, 5% derates and
the specified uncertainty. The worst setup paths are still the 2048x64
reads into the registers at the SRAM outputs::

    ^ u_coef7.u_macro/A_DOUT[16] (RM_IHPSG13_1P_2048x64_c2_bm_bist)   9.456   9.456
    ^ u_coef7.rd_data[16]$_DFF_PP0_/D (sg13g2_sdfrbp_1)                         9.604
      clock uncertainty  -0.330    library setup time  -0.333
      slack (MET)                                                               0.583

The scan flop's setup (0.333 ns against 0.202 ns for the plain flop) takes
0.13 ns of the read margin. The clock tree must clock each SRAM ahead of its
registers, as the physical design document describes, or this margin goes
to skew. The worst recovery path is the core reset's spread to every flop
through a chain of buffers, which the reset tree of the clock step replaces.

Layout
------

.. image:: 2026-12-24-place-one-lane.png

.. image:: 2026-12-24-place-one-lane-density.png

With one lane the logic gathers in the middle pocket and along the channel,
and reaches only a short way into the strip ends, which hold no macros. The
die is set by the 53% starting utilization and the 5:1 aspect, so the ends
stay mostly empty.

The scan chains are seven clk chains of 938 flops and one pclk chain. Every
one of the 326 port bits was placed and logged.

Not done
--------

Clock tree, hold repair, routing, extraction, power, IR drop, DRC and LVS.
The global placement overflow of this run was not kept.
