Release bars, extra DRC rules and the views' checks on the release build
========================================================================

The release build is the one of ``runs/2026-12-24-release.rst``: a clean
checkout of commit 2358c49, with the flow rebuilt from synthesis to the
merged GDS. This record covers what ran on that build afterwards.

Release bars
------------

``signoff run -j 8 signoff/aec.toml --release`` ran from a clean checkout
of commit cdcea52 beside the locked limits, on the same build folder, with
nothing else writing into it. Commit cdcea52 differs from 2358c49 only in
documents, run records and ``runs/signoff.csv``; the design, constraints,
flow and sign-off configuration are the same files. ``signoff/pending`` was
empty. The run took 1 h 45 min and at most 17.1 GB in one process.

::

    signoff 1.6d: aec (block, ihp-sg13g2); logs in /var/cache/aec-release/signoff/aec
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  antenna      1 of 1 items passed, 437 s
    PASS  crossings    11 of 11 items passed, 572 s
    PASS  placement    3 of 3 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1658 s
    PASS  grid         7 of 7 items passed, 2218 s
    PASS  parasitics   3 of 3 items passed, 2290 s
    PASS  electrical   28 of 28 items passed, 2319 s
    PASS  slack        57 of 57 items passed, 2542 s
    PASS  corners      15 of 15 items passed, 2567 s
    PASS  macros       19 of 19 items passed, 3352 s
    PASS  power        4 of 4 items passed, 3354 s
    PASS  exceptions   3 of 3 items passed, 3618 s
    PASS  mutants      2 of 2 items passed, 3619 s
    PASS  clocks       24 of 24 items passed, 3619 s
    PASS  constrained  26 of 26 items passed, 3640 s
    PASS  sdc          30 of 30 items passed, 3653 s
    PASS  ir           2 of 2 items passed, 4184 s
    PASS  routing      6 of 6 items passed, 4444 s
    PASS  rtl          7 of 7 items passed, 4624 s
    PASS  lvs          13 of 13 items passed, 5225 s
    PASS  drc          3 of 3 items passed, 6290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Selected notes of that run::

    bench: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    rtl:   compared only with scan_en = 0, test_mode = 0
    rtl:   not a full proof: 506 of 23978 compare points rest on 20000 random cycles
    drc:   the kit's extra rules were not run: this is a release of over 10,000 cells
    drc:   density was not checked
    power: activity comes from a run without cell delays, so glitch power is left out

Every figure equals the one recorded by the release run in
``runs/signoff.csv``: setup slack +0.337 ns, hold slack +0.051 ns, power
58.02 mW, static drop 0.42% on VDD (5.03 mV) and 0.62% on VSS (7.47 mV),
mutants 26 of 30 and 16 of 20 in control.

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra rules out at this size (``[decks]
extra_rules = false``), and the release bars accept that (the note above).
They were run on the release layout in two ways.

The sign-off command's own DRC check, with a copy of the configuration that
sets ``extra_rules = true`` and ``patience = 4`` (build folder only, not
committed), on the release build's ``6_final.def`` and ``6_final.gds``::

    signoff run build/drcx/aec.toml -D flow=/var/cache/aec-release/flow --only drc --out build/drcx/out4 -j 8

It started at 01:06 and prepared the layout for 44 minutes; the kit's
groups then ran four at a time on one thread each. State at 04:25, after
which the run was stopped unfinished:

=========== ========================================== ========== =========
Group       Rules                                      Time       Markers
=========== ========================================== ========== =========
front       main deck, front-end tables                23 min     0
back        main deck, back-end tables (540 rules)     16 min     0
wells       main deck, ``nwell`` and ``nbulay``        47 min     0
extra1      LU.a                                       58 min     0
extra2      LU.d                                       48 min     0
extra3      LU.d1                                      45 min     0
extra5      88 rules: Metal1 to Metal5, vias, fill     19 min     0
extra0      179 front-end rules (NW, PWB, NBL, Act,    not done   -
            Gat, pSD, Sal, Cnt, CntB and device rules) after 2 h
                                                       35 min
extra4      LU.c, LU.c1                                not done   -
                                                       after 2 h
                                                       35 min
=========== ========================================== ========== =========

On the layout of commit 2e4b39b the same two groups had not finished after
180 minutes either, and every other group found nothing.

The kit's full extra deck (``sg13g2_maximal.drc``) was also run directly on
the release GDS in the kit's default deep mode, with the SRAMs' own layout
included, on two threads: it had written no result when its 5-hour
time-out stopped it (8.8 GB at most). No marker was found by either run;
the rules of ``extra0`` and ``extra4`` remain unchecked on this layout.
Density is not checked: it belongs to the chip after fill, as the
integration notes say.

Timing models against the layout
--------------------------------

The views of the release build (``make views`` in
``runs/2026-12-24-release.rst``) were compared once with the layout, as on
the earlier layout of ``runs/2026-12-24-views.rst``: the arcs of seven ports
read from each model at zero slew (``scripts/views/compare_model.py``), and
the same arcs timed on the views' SPEF with the views' func SDC of that
corner (``scripts/views/compare_model.tcl``), one corner a session.

====== ============== =============== ======= ======= ==============
Corner Port           Arc             Model   Layout  Model - layout
====== ============== =============== ======= ======= ==============
slow   beam_valid     setup           1.211   1.490   -0.279
slow   beam_valid     hold            1.964   2.082   -0.118
slow   beam_data[0]   setup           -1.318  -1.001  -0.318
slow   beam_data[0]   hold            1.836   1.906   -0.069
slow   apb_wdata[0]   setup           1.558   2.263   -0.705
slow   apb_wdata[0]   hold            -0.101  -0.100  -0.001
slow   beam_ready     clock-to-output 3.996   4.316   -0.320
slow   beam_ready     early           3.945   3.857   +0.088
slow   out_data[0]    clock-to-output 3.923   4.271   -0.348
slow   out_data[0]    early           3.885   3.832   +0.053
slow   out_valid      clock-to-output 3.697   4.264   -0.566
slow   out_valid      early           3.695   3.821   -0.125
slow   apb_rdata[0]   clock-to-output 4.132   5.237   -1.105
slow   apb_rdata[0]   early           1.823   2.546   -0.723
typ    beam_valid     setup           0.623   0.922   -0.299
typ    beam_valid     hold            1.319   1.411   -0.092
typ    apb_wdata[0]   setup           0.889   1.544   -0.655
typ    out_valid      clock-to-output 2.393   2.737   -0.343
typ    apb_rdata[0]   clock-to-output 2.495   3.166   -0.671
fast   beam_valid     setup           0.304   0.615   -0.310
fast   beam_valid     hold            0.956   1.032   -0.076
fast   apb_wdata[0]   setup           0.510   1.135   -0.625
fast   apb_wdata[0]   hold            0.036   0.078   -0.042
fast   out_data[0]    clock-to-output 1.714   1.853   -0.139
fast   out_valid      clock-to-output 1.652   1.863   -0.211
fast   apb_rdata[0]   clock-to-output 1.578   2.009   -0.431
====== ============== =============== ======= ======= ==============

The table gives every slow-corner row and a selection of the others; the
typical and fast rows left out lie between the ones shown. Setup and hold of
the inputs differ by the clock uncertainty (0.33 ns and 0.6 ns setup,
0.05 ns hold) and a residue of the derates, which the model leaves out:
after the uncertainty, the model asks up to 0.105 ns less setup
(``apb_wdata[0]``, slow) and up to 0.068 ns less hold (``beam_valid``,
slow). On the earlier layout the inputs differed by the uncertainty alone,
to 1 ps. Registered outputs come out 0.13 to 0.57 ns early on the late side;
``apb_rdata`` is 1.105 ns short at the slow corner, as on the earlier
layout (1.083 ns). The integration notes carry these figures.

Two faults of this comparison were found afterwards
(``runs/2026-12-25-after-release.rst``): the script left each output pin's
own wire out of the load, which made ``apb_rdata`` 1.105 ns short, and the
layout side was timed with driving cells on the clock ports, which the
model is written without. The corrected comparison replaces this table in
the integration notes.

``scan_out`` against the written SDC
------------------------------------

``runs/2026-12-24-views.rst`` found ``scan_out[2]`` in shift 0.98 ns looser
with the views' SDC than with the committed one and left the cause open.
The path was timed again on the release build at the slow corner with each
SDC (the views' SPEF, one session each)::

    committed SDC   max_delay 40.000  output external delay -16.000  required 24.000  arrival 3.340  slack 20.660
    written SDC     max_delay 40.000  output external delay -15.130  required 24.870  arrival 3.368  slack 21.501

The worst path to the port is launched on ``clk`` and ends at the port's
output delay against ``pclk``, so the bound between the asynchronous clocks,
``set_max_delay 40 -ignore_clock_latency``, judges it. That bound leaves
clock latency out. The committed SDC's output delay counts from the
reference register's ``pclk`` arrival, which the bound then ignores, so the
port keeps its whole 16 ns. The written SDC gives the delay as the budget
less that arrival (16 - 0.870 ns), and nothing adds the arrival back. The
required time is therefore later by the ``pclk`` reference arrival, 0.870 ns
at the slow corner on this build. (The committed run above had ideal clocks;
the 0.028 ns of arrival is the launch clock's slew.) The path keeps over
20 ns of slack with either SDC. The integration notes state the difference
and that scan outputs are to be timed against their own chain's clock at the
chip.
