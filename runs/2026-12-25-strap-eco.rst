Strap ECO and release 1.1
=========================

The specification places four supply taps a rail at ``x = W (2i + 1) / 8``
on the centre line, each VSS tap 15 um east of its VDD tap, where the chip's
TopMetal2 comes down. In the release 1.0 layout every TopMetal1 strap ends at
its tap (905.84 to 915.84 um for the first VDD strap), because the grid
script counts its offset to the strap's west edge plus half a width and the
grid tool takes the centre line. A rebuilt layout with the offset corrected
had moved the clock, so the straps were centred by a metal-only ECO on the
routed release 1.0 database (``eco/straps.tcl``, ``make eco-straps``). The
RTL, the bench, the constraints and the flow scripts of release 1.0 are
unchanged, and there is no RTL or test change in this ECO.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
c1fe689 beside the locked limits, with an empty build folder. It rebuilt
the release 1.0 layout, applied the ECO, wrote the ECO's final report and
merged GDS, and ran the sign-off command on ``signoff/aec_straps.toml`` and
every own check on the ECO's netlist and layout. The rebuilt release 1.0
DEF and netlist are byte for byte those of the release 1.0 build of commit
2358c49; the merged GDS differs from that build's in 2,360 bytes, which
were not examined.

What moved
----------

From ``build/eco/straps.log`` of that run::

    strap eco: VDD has 47 TopMetal1 straps, 9393 TopVia1 arrays, 4834 stacks from rails, 33563 vias and pads in all
    strap eco: VDD straps move by 5000 database units
    strap eco: VDD Metal5 straps 97, ends moved by 5000 and 5000 database units
    strap eco: VDD stacks 9393 before, 9393 after, 0 cut down to a rail's end
    strap eco: VDD pin VDD has 1 pins and 47 shapes
    strap eco: VSS has 47 TopMetal1 straps, 9431 TopVia1 arrays, 4872 stacks from rails, 33791 vias and pads in all
    strap eco: VSS straps move by 5000 database units
    strap eco: VSS Metal5 straps 97, ends moved by 5000 and 5000 database units
    strap eco: VSS stacks 9431 before, 9422 after, 1 cut down to a rail's end
    strap eco: VSS pin VSS has 1 pins and 47 shapes
    strap eco: 49664 router markers after the move, on 11275 signal nets
    strap eco: 0 router markers and 0 antenna violations after routing
    strap eco: 1367382 cells unchanged

Every one of the 94 straps moved 5 um east, and with them the 97 Metal5
straps of each net, whose ends the grid trims at the outer TopMetal1 straps.
The 9,393 VDD and 9,431 VSS via stacks and TopVia1 arrays were placed again
at every crossing of a moved strap with a rail or a Metal5 strap of its
net, with the grid's own via arrays. Nine VSS stacks at the rail ends west
of ``u_spec`` (x = 4,128.1 um, y = 136 to 197 um) fell away, since the
moved strap no longer meets those rails, and the stack at y = 204.12 um
was cut down to the 5 um that the rail still covers. Each of those rails
still meets 27 other straps.

The router's own check found 49,664 markers after the move, on 11,275
signal nets (32,626 shorts, 10,334 cut spacing, 4,790 metal spacing and
1,914 cut shorts, most of them on Metal2 and Metal4). Those nets lost their
wires and were routed again, incrementally. The wires of 263 other nets
changed as well, since the router may move sound wires to make way, so
sign-off's frozen check counts 11,538 nets re-routed (15% of the 74,959
signal nets). Detailed routing took 11 s, and the
whole ECO stage with its final report and GDS about 2 minutes.

The grid tool was tried first on an existing grid over the moved straps. It
treats the routed signal wires and the placed cells' pins as obstructions
and left every rail stack out (``Obstructed`` in its failed via report, with
530 VDD and 540 VSS rail parts cut off), so the ECO places the stacks itself.

Frozen check
------------

::

    PASS  frozen       9 of 9 items passed, 1312 s
            pass netlist: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/TopVia2: 0 changes
            pass layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11538

The frozen table's ``layers`` are the layers that must stay as they were,
so it names the chip's TopVia2 and TopMetal2. A trial run with the touched
layers listed there failed each of them, with these counts of changed nets
(the supply nets included): Metal1 4,403, Via1 4,403, Metal2 11,102, Via2
10,859, Metal3 11,219, Via3 8,672, Metal4 8,752, Via4 3,772, Metal5 3,795,
TopVia1 2, TopMetal1 2. The ``pins`` item compares the signal pins; the
supply pins, which are the straps, moved with them.

Taps on the strap centre lines
------------------------------

The floorplan check with ``CHECK_STRAPS_CENTRED=1``, run by hand on the
final DEF of the release 1.0 build (commit 2358c49), fails all eight taps::

    floorplan FAIL VDD tap 0 5.000 um from its strap's centre line (grid 0.005 um)
    ...
    floorplan FAIL VSS tap 3 5.000 um from its strap's centre line (grid 0.005 um)
    floorplan: 8 targets missed

On the ECO's final DEF, as ``make signoff`` runs it, every target holds::

    floorplan PASS VDD tap 0 0.000 um from its strap's centre line (grid 0.005 um)
    ...
    floorplan PASS VSS tap 3 0.000 um from its strap's centre line (grid 0.005 um)
    floorplan: all targets held

The check had never read a routed layout before. Its routing-layer item
read wires by a method that the database does not have, and its scan tracing
stopped at the inverter pairs that timing repair puts on scan paths and at
the trunk's delay cells; both were mended, and on the placed release 1.0
DEF it still holds every target. With the stack pads of the moved VDD strap
on the channel's middle line, the Metal5 there is 63% free of supply
shapes, against 76% in release 1.0 and the 60% that the plan requires.

Sign-off command
----------------

The sign-off command ran with ``--record`` and wrote the ECO's 16 figures
to ``runs/signoff.csv`` under ``aec-straps``; they were not compared with an
earlier record, since there was none. It took 2 h 14 min on 8 jobs, with the
power simulations beside it::

    signoff 1.6d: aec-straps (block, ihp-sg13g2); logs in /var/cache/aec-rel11/signoff/aec-straps
    PASS  frozen       9 of 9 items passed, 1312 s
    PASS  grid         7 of 7 items passed, 1571 s
    PASS  slack        57 of 57 items passed, 3683 s
    PASS  clocks       24 of 24 items passed, 4656 s
    PASS  power        4 of 4 items passed, 4738 s
    PASS  ir           2 of 2 items passed, 5323 s
    PASS  routing      6 of 6 items passed, 5583 s
    PASS  lvs          13 of 13 items passed, 6373 s
    PASS  drc          3 of 3 items passed, 8046 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aec-straps: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check (lock, design, size, bench, coverage, structure, equiv,
antenna, crossings, gatesim, placement, parasitics, electrical, corners,
mutants, exceptions, constrained, sdc, macros, rtl) passed as well.

Own checks
----------

Every own check passed except the SRAM lead, so ``make signoff`` ended with
``make signoff: not signed off`` after 3 h 02 min::

    own check check-floorplan        floorplan: all targets held
    own check xcheck                 reset xcheck PASS on the RTL and the ECO's netlist
    own check scan-shift             8 chains of 938, 939 and 213 flops return 128 bits
    own check sram-activity          0 idle enables, 8192 reads and 9747 writes of u_spec
    own check clock-check            every mode within limits at both corners
    own check sram-lead              sram lead FAIL slow u_work0.u_macro: 238 registers lead by 0.199 to 0.315 ns, 2 outside 0.2 to 0.4 ns
    own check power-compare          virus 42.162 mW >= conference 37.425 mW; clear 13.466 mW <= virus
    own check proofs                 six runs, each with its expected result (longest 538 s)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2358c49)
     - Strap ECO (c1fe689)
   * - Setup slack, func, slow corner
     - +0.337 ns, ``u_seq.main_state[1]`` to ``u_coef5`` A_ADDR[4]
     - +0.539 ns, the same start to A_ADDR[0]
   * - Hold slack, func, fast corner
     - +0.051 ns, ``u_pass.word_r[15]`` to ``u_ring`` A_DIN[15]
     - +0.042 ns, the same path
   * - Hold slack, shift and capture, fast corner
     - +0.075 ns
     - +0.070 ns
   * - clk insertion and skew, slow corner, every mode
     - 2.784 ns, 0.422 ns
     - 2.815 ns, 0.406 ns
   * - clk insertion and skew, fast corner, every mode
     - 1.265 ns, 0.222 ns
     - 1.287 ns, 0.208 ns
   * - SRAM leads, slow corner
     - 14 of 14 within, 0.204 to 0.382 ns; ``u_work0`` 0.222 to 0.334 ns
     - 13 of 14 within; ``u_work0`` 0.199 to 0.315 ns
   * - Static drop, VDD, at the virus power
     - 0.419%, 5.03 mV at (3704.4, 457.9) um
     - 0.422%, 5.06 mV at (3737.2, 456.9) um
   * - Static drop, VSS, at the virus power
     - 0.622%, 7.47 mV at (3868.4, 559.2) um
     - 0.623%, 7.48 mV at the same cell
   * - Virus power, typical corner (sign-off)
     - 58.02 mW
     - 58.09 mW
   * - DRC (590 rules), LVS, router markers, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Wire length, vias
     - 5,225,840 um, 582,656
     - 5,235,710 um, 582,759
   * - Frozen check
     - not applicable
     - 0 cells added, removed, resized or moved; 11,538 nets re-routed

The drop hardly moves. It peaks in the channel between the second and third
taps, 700 to 1,000 um from the nearest tap, so where a tap feeds on its
strap's width changes little there.

The lead
--------

``u_work0``'s SRAM clock pin hangs on its own leaf of the free trunk, its
registers on the gated trunks. The strap stacks cut several trunk nets, and
their new routes changed length, for example::

    net                               release 1.0   strap ECO
    clk_trunk_free_w_3_net             964.24 um    988.74 um
    clk_trunk_free_w_e_2_net          1151.58 um   1138.12 um
    clk_trunk_free_e_w_w_1_0_net       269.74 um    283.40 um

The SRAM's clock came about 0.02 ns later against its registers, and two of
them now lead by 0.199 ns. Every other SRAM is within its window, and
``u_work1`` moved the same way (0.240 to 0.217 ns at its nearest).

Three more tries were made on the same start, each with its own build
folder, and none was kept:

* Routing the 398 clock nets among the touched nets first
  (``detailed_route -first_nets``) gave a DEF identical to the first try's,
  since the incremental global route sets their paths.
* Leaving the clock nets' wires in place, so that the detailed router
  mends only what the new stacks cut, left no router marker, but the
  mended trunk nets grew by up to 46 um (``clk_trunk_free_e_w_2_net``
  1,226.82 um) and, on sign-off's slow-corner parasitics
  (``signoff run --only parasitics``, 19 min, then the SRAM lead script),
  13 of the 14 SRAMs left their window, ``u_coef4`` down to 0.092 ns.
* Holding each destroyed clock net to its release 1.0 length
  (``set_net_routing -max_length``) left 168 nets over it, by the router's
  own count, and on sign-off's parasitics (18 min) put three SRAMs over the
  top of the window: ``u_ring`` 0.248 to 0.437 ns, ``u_work0`` 0.215 to
  0.417 ns and ``u_work1`` 0.229 to 0.431 ns.

The router's own extraction, scaled to the slow corner as the clock ECO
does, reads ``u_work0`` at 0.218 to 0.337 ns on the first try's layout,
where sign-off's parasitics give 0.199 to 0.315 ns, so each try must be
judged on sign-off's parasitics, about 25 minutes a try. Tries still open
are to give the clock nets their release 1.0 global routes as guides, so
that only the cut segments move, and to route the SRAM's own leaf again
after the ECO. Release 1.1 is not declared, and release 1.0 stays the
released design.

Both were tried afterwards, and the lead was repaired by the first of them
and a wide routing rule on one gated lane branch; that run, which is release
1.1, has its own record (``runs/2026-12-25-release-1.1.rst``).

Views
-----

``make views`` ran on the same build after the own checks, alone, and wrote
the hand-off set from the ECO's database in 25 minutes. Its manifest names
the commit as ``c1fe689-modified``, since the sign-off command's record had
rewritten ``runs/signoff.csv`` in that checkout. The abstract's supply pin
squares are centred on the taps::

    PIN VDD  RECT  910.84 735.88 920.84 745.88   (tap 915.84, 740.88)
    PIN VSS  RECT  925.84 735.88 935.84 745.88   (tap 930.84, 740.88)

The drop map at the virus burst (typical corner, the views' own
extraction, ``runs/2026-12-25-strap-eco-ir.png``)::

    power (mW)  Sequential 17.433  Combinational 12.159  Clock 16.079  Macro 5.731  Total 51.403
    rail  worst mV  % supply  mean mV      x um     y um  from tap  x1.25 mV  limit mV   used
    VDD      6.986     0.58%    1.963   3748.88   471.98   -830.32     8.732      24.0  36.4%
    VSS      6.985     0.58%    1.952   3762.90   468.39   -831.30     8.732      24.0  36.4%

Release 1.0's views read 6.96 mV on both rails at 51.33 mW, at x = 3,749 um
and y = 470 um. The func timing reports of the views give setup slack
+0.529 ns at the slow corner and hold slack +0.044 ns at the fast one.

Not run or not checked
----------------------

* The kit's extra DRC rules (``make drc-extra``) were started on the ECO's
  GDS and stopped after its tiling; at about three hours they did not fit
  before this record. The sign-off DRC's 590 main rules passed.
* Sign-off's release bars (``--release``) were not run on the ECO, which is
  not released, and its record was written, not compared.
* Two ``make`` runs in one checkout at once race on the stage sums
  (``rm: cannot remove 'build/flow/sums/synth.sum.new'``). A ``make views``
  started beside the ``make drc-extra`` of this build stopped on it at once
  and changed nothing; it was run again alone.
