Release 1.1: the strap ECO with its SRAM leads repaired
=======================================================

The strap ECO of ``runs/2026-12-25-strap-eco.rst`` centred every TopMetal1
strap on its supply tap and passed sign-off, but left the SRAM clock of
``u_work0`` 0.199 ns ahead of two of its registers, under the 0.2 to 0.4 ns
window. Two steps were added to the ECO script (``eco/straps.tcl``), each
judged on sign-off's own slow-corner parasitics, and the whole level was
signed off again from a clean checkout. The RTL, the bench, the constraints
and the flow scripts of release 1.0 are unchanged, and there is no RTL or
test change in this ECO.

Cause of the lead
-----------------

The clock reaches every SRAM and register through hand-placed trunks: one
free trunk, which holds every SRAM's clock pin, and gated trunks behind the
clock gates of the engine and the lanes. An SRAM's lead is the arrival at
its registers, mostly on gated trunks, less the arrival at its clock pin on
the free trunk. The ECO cuts 398 clock nets with the new stacks, among them
the trunks' long Metal5 nets. Read on sign-off's slow-corner parasitics at
the input of every trunk and tree buffer, the first ECO run put the tree
up to 50 ps later than release 1.0 (for example ``clk_trunk_free_w_e_2``
+42 ps, ``clk_trunk_free_e_e_2`` +28 ps, ``clk_trunk_g_lane_0_u_gate_u_cell_w_3``
+50 ps), and the SRAM clock pins 5 to 48 ps later, unevenly between
branches. The SRAM lead, with 4 ps to spare in
release 1.0, moved with it.

Tries
-----

Tries 1 to 4 are in the record of the first ECO run. Each try below was
built with ``make eco-straps`` in its own build folder from the release 1.0
database, and the ones marked so were judged with ``signoff run --only
parasitics`` on its layout (15 to 18 min on 8 jobs) and the SRAM lead script
on those parasitics.

5. A non-default rule on ``u_work0``'s own SRAM leaf net
   (``clk_trunk_free_w_e_e_e_1_6_net``, 658 um), to bring its SRAM clock
   earlier. On the router's own extraction the lead moved by +2 ps at twice
   and three times the spacing, and by -7 and -22 ps at twice and three times
   the width. The net's buffer and the SRAM's delay cell set its delay, not
   its wire. Not kept, not judged on sign-off's parasitics.
6. The clock nets among the touched nets keep the guides of their release
   1.0 global routes: the ECO reads them before the incremental global
   route, and puts them back after it, so that the detailed router takes each
   clock net along its released path and only steps round the new stacks. On
   sign-off's parasitics ``u_work0`` came back to 0.240 to 0.315 ns, but the
   east half of the free trunk came later (``clk_trunk_free_e_1`` +28 ps
   against release 1.0), and ``u_coef5`` read 0.196 ns at 8 registers and
   ``u_coef7`` 0.200 ns at 2. Kept, as the first of the two steps.
7. On top of try 6, a lead repair on the gated lane branch
   ``clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1``. The registers that
   ``u_coef5`` and ``u_coef7`` led by under 0.207 ns are the same twelve for
   both (the lane's coefficient write data), and all hang on that branch,
   whose registers lead no SRAM by more than 0.288 ns. Its upper nets (the trunk tap's net, the tree's root net
   and its four fan-out nets) were routed again at three times the width and
   spacing of each layer. Two wider variants that also took the branches
   ``e_w_w_w_1_4`` and ``e_w_w_w_1_2`` were rejected on the router's
   extraction: they put ``u_coef0`` to ``u_coef3`` over 0.4 ns. The router's
   extraction read 23 to 26 ps more delay on the branch, and sign-off's
   parasitics 1.4 to 4.4 ps; that was enough, and every SRAM was within its
   window, ``u_coef5`` at 0.201 ns and ``u_coef7`` at 0.204 ns. Kept.

The router's own extraction is not close enough to judge a lead to a few
picoseconds: on the same layouts it read ``u_coef5`` 1 to 15 ps and
``u_work0`` 13 to 16 ps off sign-off's figures. Sign-off's parasitics alone
decided each try.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
f2a1175 beside the locked limits, with an empty build folder, from
21:11 to 23:56 (2 h 45 min in all). It rebuilt the release 1.0 layout, applied the
ECO, wrote the ECO's final report and merged GDS, and ran the sign-off
command on ``signoff/aec_straps.toml`` and every own check on the ECO's
netlist and layout. The rebuilt release 1.0 final DEF and netlist are byte
for byte those of the release 1.0 build of commit 2358c49, and the ECO's
final DEF is byte for byte that of try 7's own build folder.

From ``build/eco/straps.log`` of that run (the lines of the strap move are
those of the first ECO run, given in its record)::

    strap eco: 49664 router markers after the move, on 11275 signal nets
    strap eco: 398 clock nets keep their released guides
    strap eco: lead repair 250.95 um on clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: lead repair 268.32 um on clknet_0_clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: lead repair 201.24 um on clknet_2_0__f_clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: lead repair 194.80 um on clknet_2_1__f_clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: lead repair 162.44 um on clknet_2_2__f_clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: lead repair 199.40 um on clknet_2_3__f_clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
    strap eco: 0 router markers and 0 antenna violations after routing
    strap eco: 1367382 cells unchanged

The 11,586 re-routed nets moved wire between the layers. Sign-off's wire
lengths against those of release 1.0: Metal2 804,490 um (-5,497), Metal3
1,796,286 um (-18,488), Metal4 991,096 um (+8,368), Metal5 1,644,340 um
(+25,989); 5,236,212 um in all (+10,372) and 582,750 vias (+94). The
changed nets by layer were not counted in this run; the first ECO run's
trial with the layers listed gives those counts.

Sign-off command
----------------

It ran with ``--record`` beside the power simulations and took 2 h 03 min
on 8 jobs. Its 16 figures were written to ``runs/signoff.csv`` under
``aec-straps`` in place of those of the first ECO run::

    signoff 1.6d: aec-straps (block, ihp-sg13g2)
    PASS  frozen       9 of 9 items passed, 908 s
    PASS  grid         7 of 7 items passed, 2174 s
    PASS  slack        57 of 57 items passed, 2958 s
    PASS  clocks       24 of 24 items passed, 3426 s
    PASS  power        4 of 4 items passed, 3574 s
    PASS  ir           2 of 2 items passed, 4380 s
    PASS  routing      6 of 6 items passed, 4778 s
    PASS  lvs          13 of 13 items passed, 5951 s
    PASS  drc          3 of 3 items passed, 7379 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aec-straps: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check (lock, design, size, bench, coverage, structure, equiv,
crossings, antenna, gatesim, placement, parasitics, electrical, corners,
exceptions, constrained, sdc, mutants, macros, rtl) passed as well. The
frozen check::

    pass netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    pass layer/TopVia2, layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11586

Own checks
----------

Every own check passed, and ``make signoff`` ended with exit status 0::

    own check check-floorplan        floorplan: all targets held (every tap 0.000 um from its strap's centre line)
    own check xcheck                 reset xcheck PASS on the RTL and the ECO's netlist
    own check scan-shift             8 chains of 938, 939 and 213 flops return 128 bits
    own check sram-activity          0 idle enables, 8192 reads and 9747 writes of u_spec
    own check clock-check            every mode within limits at both corners
    own check sram-lead              sram lead: every SRAM within 0.2 to 0.4 ns at slow
    own check power-compare          virus 42.147 mW >= conference 37.417 mW; clear 13.461 mW <= virus
    own check proofs                 six runs, each with its expected result (longest 505 s)

The SRAM leads at the slow corner, on sign-off's parasitics::

    sram lead PASS slow u_coef0.u_macro: 170 registers lead by 0.239 to 0.348 ns
    sram lead PASS slow u_coef1.u_macro: 170 registers lead by 0.267 to 0.378 ns
    sram lead PASS slow u_coef2.u_macro: 170 registers lead by 0.241 to 0.347 ns
    sram lead PASS slow u_coef3.u_macro: 170 registers lead by 0.270 to 0.381 ns
    sram lead PASS slow u_coef4.u_macro: 170 registers lead by 0.222 to 0.369 ns
    sram lead PASS slow u_coef5.u_macro: 170 registers lead by 0.201 to 0.349 ns
    sram lead PASS slow u_coef6.u_macro: 170 registers lead by 0.233 to 0.383 ns
    sram lead PASS slow u_coef7.u_macro: 170 registers lead by 0.204 to 0.352 ns
    sram lead PASS slow u_refm.u_macro: 167 registers lead by 0.279 to 0.319 ns
    sram lead PASS slow u_ring.u_macro: 173 registers lead by 0.247 to 0.334 ns
    sram lead PASS slow u_samp.u_macro: 206 registers lead by 0.252 to 0.359 ns
    sram lead PASS slow u_spec.u_macro: 77 registers lead by 0.269 to 0.334 ns
    sram lead PASS slow u_work0.u_macro: 238 registers lead by 0.240 to 0.320 ns
    sram lead PASS slow u_work1.u_macro: 238 registers lead by 0.239 to 0.319 ns

The clock check over every sink, SRAM clock pins included: clk 2.822 ns
insertion and 0.437 ns skew at the slow corner, 1.289 ns and 0.232 ns at
the fast corner, the same in func, shift and capture; pclk 0.954 ns and
0.114 ns (slow), 0.425 ns and 0.053 ns (fast).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2358c49)
     - First ECO run (c1fe689)
     - Release 1.1 (f2a1175)
   * - Setup slack, func, slow corner
     - +0.337 ns
     - +0.539 ns
     - +0.400 ns, ``u_seq.main_state[1]`` to ``u_coef5`` A_ADDR[4]
   * - Hold slack, func, fast corner
     - +0.051 ns
     - +0.042 ns
     - +0.044 ns, ``u_pass.word_r[15]`` to ``u_ring`` A_DIN[15]
   * - Hold slack, shift and capture, fast corner
     - +0.075 ns
     - +0.070 ns
     - +0.088 ns
   * - clk insertion and skew, slow corner, every mode
     - 2.784 ns, 0.422 ns
     - 2.815 ns, 0.406 ns
     - 2.822 ns, 0.437 ns
   * - clk insertion and skew, fast corner, every mode
     - 1.265 ns, 0.222 ns
     - 1.287 ns, 0.208 ns
     - 1.289 ns, 0.232 ns
   * - SRAM leads, slow corner
     - 14 of 14 within, 0.204 to 0.382 ns
     - 13 of 14 within; ``u_work0`` 0.199 ns
     - 14 of 14 within, 0.201 to 0.383 ns; ``u_coef5`` 0.201, ``u_coef7``
       0.204, ``u_work0`` 0.240 ns at the nearest
   * - Static drop, VDD, at the virus power
     - 0.419%, 5.03 mV
     - 0.422%, 5.06 mV
     - 0.422%, 5.06 mV at (3737.2, 456.9) um
   * - Static drop, VSS, at the virus power
     - 0.622%, 7.47 mV
     - 0.623%, 7.48 mV
     - 0.622%, 7.47 mV at (3868.4, 559.2) um
   * - Virus power, typical corner (sign-off): clock, registers,
       combinational, SRAMs
     - 58.02 mW: 15.98, 24.22, 12.08, 5.73
     - 58.09 mW: 15.99, 24.23, 12.14, 5.73
     - 58.08 mW: 15.98, 24.23, 12.14, 5.73
   * - DRC (590 rules), LVS, router markers, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Wire length, vias
     - 5,225,840 um, 582,656
     - 5,235,710 um, 582,759
     - 5,236,212 um, 582,750
   * - Frozen check
     - not applicable
     - metal only; 11,538 nets re-routed
     - metal only; 11,586 nets re-routed

Setup slack reads 0.139 ns less than in the first ECO run and 0.063 ns more
than in release 1.0, on the same path into ``u_coef5``'s address; the
clock arrivals at that SRAM and at ``u_seq`` moved by different amounts
with the clock nets' new routes. Hold, the drop and the power hardly move.

Views
-----

``make views`` ran on the same build after ``make signoff``, alone, and wrote
the hand-off set from the ECO's database in 24 minutes. Its manifest names
the commit as ``f2a1175-modified``, since the sign-off command's record had
rewritten ``runs/signoff.csv`` in that checkout. The abstract's supply pin
squares are centred on the taps, each 1,831.68 um east of the one before::

    PIN VDD  RECT  910.84 735.88 920.84 745.88   (tap 915.84, 740.88)
    PIN VSS  RECT  925.84 735.88 935.84 745.88   (tap 930.84, 740.88)

The drop map at the virus burst (typical corner, the views' own
extraction, ``2026-12-25-release-1.1-ir.png``)::

    power (mW)  Sequential 17.428  Combinational 12.156  Clock 16.079  Macro 5.731  Total 51.394
    rail  worst mV  % supply  mean mV      x um     y um  from tap  x1.25 mV  limit mV   used
    VDD      6.985     0.58%    1.962   3748.88   471.98   -830.32     8.731      24.0  36.4%
    VSS      6.985     0.58%    1.952   3762.90   468.39   -831.30     8.732      24.0  36.4%

.. image:: 2026-12-25-release-1.1-ir.png
   :width: 100%

Release 1.0's views read 6.96 mV on both rails at 51.33 mW. The func timing
reports of the views give setup slack +0.394 ns at the slow corner and hold
slack +0.046 ns at the fast one. The layout picture at the top of the
README (``2026-12-25-release-1.1.png``) was drawn from the ECO's final DEF
by ``flow/picture.tcl`` and reduced to 64 colours.

Not run or not checked
----------------------

* The kit's extra DRC rules (``make drc-extra``) were not run on this
  layout: they take about three hours alone and cannot run beside the
  sign-off command for memory. The sign-off DRC's 590 main rules passed.
* Sign-off's release bars (``--release``) were not run on the ECO, and the
  record was written, not compared.
* The SRAM lead of ``u_coef5`` holds by 0.5 ps (0.2005 ns at its nearest
  register), against 4 ps in release 1.0.
  The lead repair's non-default rule moves it by a few picoseconds on
  sign-off's parasitics, so a larger margin would need a further routing
  change, judged the same way.
