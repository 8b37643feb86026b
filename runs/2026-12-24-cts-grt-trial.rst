Trial clock tree and global route
=================================

A trial ran the stock tree builder and the global router on the one-lane
placed database (``runs/2026-12-24-place-one-lane.rst``), to see what the
clock and routing steps of the flow must solve. It used no hook of the
project: ``clock_tree_synthesis`` with buffers ``sg13g2_buf_4`` to
``sg13g2_buf_16``, sink clusters of 8 and 100 um between buffers, then
``global_route`` with the flow's layer adjustment of 0.3 on Metal2 to
Metal5. Nothing of it is in the flow yet.

Results
-------

================================ ========================= ===============
Figure                           Trial                     Limit
================================ ========================= ===============
clk insertion delay, registers   3.34 to 3.84 ns           3.0 ns
clk skew, registers              0.50 ns                   0.6 ns
SRAM clock pins against flops    1.36 to 1.38 ns, up to    0.2 to 0.4 ns
                                 2.65 ns early             early
Setup slack after the tree       +0.327 ns (slow)
Hold slack after the tree        -3.708 ns
Setup slack at global route      +0.251 ns
Global-route overflow            2,184 tracks on 1,819     0
                                 gcell edges after 50
                                 extra iterations
================================ ========================= ===============

::

    [INFO CTS-0901]  Latency 3341.5 - 3839.6 ps, skew 498.0 ps, largest slew at a register 85.1 ps, wire 163683 um
    [INFO GRT-9038] Overflow: 2184 tracks on 1819 gcell edges, 21 edges short of tracks.

Diagnosis
---------

The tree builder hangs the 14 SRAM clock pins on a separate short tree, so
they are clocked up to 2.65 ns before the flops that capture their data.
That is the whole of the hold miss, and it would need thousands of delay
cells. The flops' own tree runs 7.3 mm along the strip and is 0.34 to
0.84 ns over the insertion limit.

The overflow lies in the channel, most of it between x = 4,500 and 5,000 um
and around x = 1,500 to 2,500 um, where the buses of the eight coefficient
banks (address, write data and read data, about 140 wires a bank) run to
the single lane in the middle of the strip.

Next
----

* A clock trunk of the project's own, east and west from the pin along the
  channel, with the SRAM clock pins moved onto the register tree and given
  their 0.2 to 0.4 ns lead by ``insert_buffer -load_pins`` after the tree.
* Metal5 is only 24% taken by straps in the channel; move the bank buses
  onto Metal4 and Metal5 with a lower adjustment there, and reconsider where
  the lane's cells sit (under its banks rather than at the middle), before
  any detailed routing.

The trial's script is ``runs/scripts/cts-grt-trial.tcl``, run under the
router from the top of the repository on ``build/flow/3_place.odb``.
