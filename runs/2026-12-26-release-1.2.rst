Release 1.2: the status read decode, the test-mode rules and the power comparison
==================================================================================

Release 1.2 is one new layout from the sources, built by the flow with three
changes to the released block and three to the flow itself:

* STATUS and HOPS read zero from the fall of the synchronized READY. The
  status registers in the crossing are cleared one ``pclk`` edge after that
  fall, while STATUS.READY follows it at once, so for one ``pclk`` cycle a
  read gave READY 0 with the last burst's HOP and FREEZE (0x0002_0000 or
  0x000C_00F0). The read decode now gates HOP, FREEZE and HOPS with the
  synchronized READY (``rtl/aec_regs.sv``).
* The test-mode exceptions keep their form (clock-to-clock bounds without
  hold, reset ports without removal checks), and their reason in shift and
  capture is now the tester's rules in the integration notes (Test): never
  ``clk`` and ``pclk`` in the same capture cycle, and both resets static
  through shift and around every capture pulse. No timing changes.
* The conference case measures a burst in which every channel adapts
  (near-end talk in hops 12 to 19, far-end speech through hop 33). The old
  case froze all four channels in hops 31 to 33, so its measured burst
  skipped every update task (25,171 cycles against the virus's 45,764).
* The grid script draws every TopMetal1 strap centred on its tap, which
  release 1.1 did with a metal-only ECO (``eco/straps.tcl``, now run at
  commit f2a1175 only).
* The clock ECO also sizes the tree builder's buffers below the leaves,
  where an SRAM's own registers spread almost as wide as its lead window.
* The clock ECO puts a buffer beside each signal driver whose slew on its
  extraction misses the repair's aim.

Bench and checks
----------------

On the RTL before the read-decode change the new reads fail four runs of the
bench (seed 1)::

    BENCH ERROR resets: after rst_n alone after the last hop: STATUS reads 000100f0 in read 4, at or after the first read with READY low
    BENCH ERROR regs: after rst_n at the end of a burst: STATUS reads 000100f0 in read 5, at or after the first read with READY low
    BENCH ERROR freeze: after the clear request: STATUS reads 000c00f0 in read 1, at or after the first read with READY low
    BENCH ERROR snapshot: after the clear request: STATUS reads 00080000 in read 2, at or after the first read with READY low

They pass on the mended RTL with seeds 1 to 4. The case generator stops on
the old conference case with ``conference: hop 33 adapts on channels []
only``, and ``make cases``, now part of CI, regenerates every case and
compares it with the committed one. The bench's first access after
``presetn`` waits two ``pclk`` cycles, which the interface now states; a
bound of one fails the run.

Layout tries
------------

Each try was built with ``make final`` in its own folder (about five
minutes) and judged with ``signoff run --only parasitics`` on its layout and
the SRAM lead script on those parasitics.

============================================ ============================ =====================================
Try                                          Flow extraction              Sign-off's parasitics
============================================ ============================ =====================================
1. New RTL, straps ending at the taps, then  ``u_coef2`` 0.194 ns,        not judged; the strap ECO's lead
   the strap ECO of release 1.1              ``u_coef6`` 0.434 ns,        repair names a net that this tree
                                             spread 0.294 ns              does not have
2. New RTL, straps centred by the grid       ``u_coef7`` 0.187 ns,        ``u_coef7`` 0.178 to 0.368 ns (16
   script                                    ``u_samp`` 0.200 ns,         registers under 0.2 ns), ``u_samp``
                                             spread 0.271 ns              0.190 to 0.388 ns (27)
3. Try 2 with six rounds of the clock ECO    the same; four cells change  not judged
   instead of three                          back and forth each round
4. Try 2 with the buffers below the leaves   every SRAM 0.215 to          every SRAM 0.211 to 0.387 ns
   sized                                     0.387 ns                     
============================================ ============================ =====================================

In try 2 each miss came from one group of registers under one trunk leaf:
the 16 read data registers of ``u_coef7`` (``rd_data`` bits 47 and 49 to
63, 0.178 to 0.181 ns, under ``clk_trunk_free_e_e_w_e_1``) against 0.253 ns for its
next register, and the 27 frame registers of ``u_stream_in`` (0.190 to
0.194 ns, under ``clk_trunk_free_e_w_w_w_1_0``) against 0.218 ns for the
next register of ``u_samp``. Sizing the SRAM's own leaf moves its clock
pin and cannot narrow that spread. On the clock ECO's own extraction,
sizing the bottom buffers of the early group down made it earlier still (``u_coef7``'s margin from -13.5 to
-16.3 ps at ``sg13g2_buf_8``), because a smaller buffer loads its parent
less; sizing the group's root buffer from ``sg13g2_buf_16`` to
``sg13g2_buf_4`` raised the margin to +25.3 ps with no other SRAM worse.
The clock ECO now does this for every SRAM under 30 ps from an edge, upper
buffers first, and keeps a size only where that SRAM's margin grows and no
other SRAM's falls below its own or 30 ps. In try 4 it resized eight such
buffers (``u_coef0``, ``u_coef2``, ``u_coef4``, ``u_coef7``, ``u_samp`` and
``u_work0``)::

    clock eco: u_coef7.u_macro, clkbuf_0_clk_trunk_free_e_e_w_e_1_net from sg13g2_buf_16 to sg13g2_buf_4, margin 0.033 ns
    clock eco: u_samp.u_macro, clkbuf_0_clk_trunk_free_e_w_w_w_1_0_net from sg13g2_buf_16 to sg13g2_buf_8, margin 0.012 ns


Mutants
-------

Sign-off's draw over all modules catches 25 of 30 on the new RTL, against
26 on commit 4bc552b. The new survivor is mutant 16, which puts the
twiddle table's imaginary part for the third quadrant on the second
quadrant's value. The engine never forms an index of 192 or more, and at
commit 4bc552b the command proved the mutant equivalent and drew another
(its property closed with 35 clauses and no flop). On the new RTL the same
property was still open at the command's CPU limit (22 s) in each of the
five runs on the new RTL, one of them with ``patience = 4``. The bench cannot catch a mutant that changes no
output, and the draw stays as it is, so the miss is listed in
``signoff/pending`` with a 'tool:' reason. A proof on ``aec_fft``
(``make proofs``, ``twiddle_quadrant``) shows that the two tables agree at
the index that the engine forms in every cycle, and its harness fails on a
patch that inverts the first quadrant's imaginary part.

The mutant check was run again on commit ef3f080 with the same command
(version 1.6d), 8 jobs, 322 s. It drew the same 30 and 20 mutants and gave
the same survivors, mutant 16 among them, so the row stays::

    OPEN  mutants      1 of 2 items passed, 322 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 16 (all): rtl/aec_fft_twiddle.sv:100: u_fft.u_butterfly.u_twiddle.index[6] stuck at 0 in '2'd2: begin', ...

The run
-------

First run, commit ca58f4b
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ca58f4b,
with an empty build folder, took 75 min. Its final DEF was byte for byte
that of try 4. Every own check passed, and sign-off failed on one net::

    FAIL  electrical   25 of 28 items passed, 1374 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer5653/A 2.53 ns (at most 2.507), _057846_/Y 2.526 ns (at most 2.507)
    SIGNOFF FAIL aec (not signed off): 27 passed; failed: electrical; open: mutants

An ``sg13g2_a22oi_1`` drives 767 um of wire (0.19 pF) to a buffer. The
repair aims 20% under the limit, but on placement estimates, which carry
less wire resistance than the routed layout. The clock ECO, which already
extracts the routed layout with the kit's resistances and the slow
corner's capacitance, now finds every signal driver over 2.006 ns and puts
an ``sg13g2_buf_4`` beside it before its clock rounds (try 5). Five
drivers took one::

    clock eco: _057846_/Y drives _002307_ at 2.517 ns
    clock eco: _057950_/Y drives _002411_ at 2.064 ns
    clock eco: _065361_/Y drives _009821_ at 2.085 ns
    clock eco: _071803_/Y drives _016257_ at 2.218 ns
    clock eco: _080401_/Y drives _024843_ at 2.215 ns

On sign-off's parasitics try 5 passed the electrical check (28 of 28), the
slack check and the clock check, with the SRAM leads of try 4.

Release run, commit a898852
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of a898852
beside the locked limits, with an empty build folder, from 10:30 to
11:45 (75 min). The final DEF and netlist are byte for byte those of
try 5. Sign-off took 55 min on 8 jobs beside the power simulations, and its 16
figures were written to ``runs/signoff.csv`` under ``aec``::

    OPEN  mutants      1 of 2 items passed, 1732 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
    PASS  electrical   28 of 28 items passed, 1157 s
    PASS  slack        57 of 57 items passed, 1196 s
    PASS  clocks       24 of 24 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1820 s
    PASS  lvs          13 of 13 items passed, 2497 s
    PASS  drc          3 of 3 items passed, 3204 s
    SIGNOFF OPEN aec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. ``make signoff`` therefore ends "not signed off":
the only miss is the mutant draw, listed in ``signoff/pending``.

=================================================== ======================== ========================
Figure                                              Release 1.1 (f2a1175)    Release 1.2 (a898852)
=================================================== ======================== ========================
Setup slack, func, slow                             +0.400 ns                +0.420 ns
Hold slack, func, fast                              +0.044 ns                +0.067 ns
Hold slack, shift and capture                       +0.088 ns                +0.126 ns
clk insertion and skew, slow                        2.822 ns, 0.437 ns       2.807 ns, 0.462 ns
clk insertion and skew, fast                        1.289 ns, 0.232 ns       1.289 ns, 0.250 ns
SRAM leads, every SRAM                              0.201 to 0.383 ns        0.211 to 0.387 ns
Virus power, typical (sign-off)                     58.08 mW                 57.74 mW
Static drop, VDD and VSS                            0.42%, 0.62% (7.47 mV)   0.43%, 0.61% (7.37 mV)
Virus against conference burst (slow)               42.15 against 37.42 mW   41.81 against 40.92 mW
Memory clear (slow)                                 13.46 mW                 13.57 mW
Mutants caught, all modules and control             26 of 30, 16 of 20       25 of 30, 16 of 20
Synthesized cells                                   62,539                   62,362
Global-route overflow                               (ECO, not measured)      377 tracks on 268 edges
Wire length (sign-off)                              5,236,212 um             5,171,674 um
=================================================== ======================== ========================

The conference burst of the new case adapts on every channel and takes the
whole burst window of the virus run (45,721 cycles from the same start). On
the final netlist at the slow corner it draws 40.92 mW against the virus's
41.81 mW, 2.2% less; the old case's frozen hop drew 37.42 mW on release
1.1::

    power conference 16965510.275 to 17461587.214 ns (45721 cycles): 40.915 mW (4.702 mW in macros)
    power virus      16965510.275 to 17461587.214 ns (45721 cycles): 41.810 mW (4.703 mW in macros)
    power-compare virus burst >= conference burst: PASS (41.810 mW against 40.915 mW)

The own checks all passed: floorplan (every tap 0.000 um from its strap's
centre line, chains of 938 and 939 flops and one of 213), four-state reset
check on the RTL and the netlist, scan shift through all eight chains, SRAM
activity (0 idle enables, 8,192 reads and 9,747 writes of ``u_spec``),
clock check in every mode at both corners, SRAM lead, power comparison and
the eight proofs, ``twiddle_quadrant`` among them.

Global routing leaves 377 tracks over on 268 gcell edges, against 25 on
the release 1.0 build. A build of the new RTL with the straps where release
1.0 had them left 348 (try 1), so the new placement, not the grid, sets
them. They lie in the channel between x = 1,750 and 5,500 um, most of them
between 2,250 and 3,000 um beside the lane's densest logic, and none at the
pin gaps. Detailed routing ends with no violation.

Views
-----

``make views`` on a copy of the same build (30 min) gave a drop of
7.291 mV on VDD and 7.250 mV on VSS at 51.11 mW (typical corner, 9.11 mV
at 1.25 times, 38% of the 24 mV), in the channel at x = 3,729 um, and setup
+0.274 ns and hold +0.071 ns in func on its own extraction.
The drop map (``2026-12-26-release-1.2-ir.png``, written by
``scripts/views/ir_map.py``):

.. image:: 2026-12-26-release-1.2-ir.png

The layout picture at the top of the README (``2026-12-26-release-1.2.png``)
was drawn from the final DEF by ``flow/picture.tcl`` and reduced to 64
colours.

``make views-compare`` read the models' arcs against the layout as before:
setup and hold equal to the layout's less the uncertainty, and at the slow
corner, without the derates, the late clock-to-output arcs 0.172 to
0.201 ns early and the early ones 0.081 to 0.184 ns late.

Extra DRC rules
---------------

``make drc-extra`` on the same build ran the kit's extra rules on the 16
overlapping tiles, 14 at a time. Its first run ended with every tile's
report missing: the deck saves a relative report path beside the layout it
reads, which is the real folder behind ``build/``, so every tile exited 0
after its rules and no report was written. The marker script stopped on the
16 missing reports (``extra rules: 0 markers in 0 rules, 16 problems``), and
the target now gives the deck absolute paths (commit 1732b77). The second
run took 60 min, the longest tile 3,147 s::

    not judged: rule M1.d, 20998 markers on the inner edge of an SRAM's band
    not judged: rule M2.c, 15092 markers on the inner edge of an SRAM's band
    not judged: rule M2.c1, 9276 markers on the inner edge of an SRAM's band
    not judged: rule M2.d, 80 markers on the inner edge of an SRAM's band
    not judged: rule M3.c, 14788 markers on the inner edge of an SRAM's band
    not judged: rule M3.c1, 5176 markers on the inner edge of an SRAM's band
    not judged: rule M3.d, 1240 markers on the inner edge of an SRAM's band
    not judged: rule M4.c, 11146 markers on the inner edge of an SRAM's band
    not judged: rule V2.c1, 8 markers on the inner edge of an SRAM's band
    extra rules: 0 markers in 0 rules, 0 problems

Not run
-------

Sign-off's release bars (``--release``), which cannot pass while
``signoff/pending`` holds a row.
