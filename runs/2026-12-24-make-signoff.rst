make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit 18eca71, with an empty build folder: synthesis, the flow to the merged
GDS (about four minutes), the sign-off command with the power simulations
beside it, and the own checks. The floorplan check of that commit did not
follow the scan port buffers added in the same commit, so commit 6cd10ad,
which changes only that script and documents, was pulled into the checkout
before the own checks ran. The flow's inputs are the same in both commits.

Sign-off command
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 653 s
    PASS  grid         7 of 7 items passed, 833 s
    PASS  crossings    11 of 11 items passed, 1349 s
    PASS  gatesim      24 of 24 items passed, 2161 s
    PASS  placement    3 of 3 items passed, 3298 s
    PASS  parasitics   3 of 3 items passed, 3304 s
    PASS  electrical   28 of 28 items passed, 3310 s
    PASS  slack        57 of 57 items passed, 3339 s
    PASS  corners      15 of 15 items passed, 3406 s
    OPEN  mutants      1 of 2 items passed, 3735 s
    PASS  power        4 of 4 items passed, 3767 s
    PASS  exceptions   3 of 3 items passed, 3878 s
    PASS  constrained  26 of 26 items passed, 3879 s
    PASS  clocks       24 of 24 items passed, 3879 s
    PASS  sdc          30 of 30 items passed, 3881 s
    PASS  macros       19 of 19 items passed, 3889 s
    PASS  ir           2 of 2 items passed, 4502 s
    PASS  rtl          7 of 7 items passed, 4634 s
    PASS  routing      6 of 6 items passed, 4756 s
    PASS  lvs          13 of 13 items passed, 5378 s
    PASS  drc          3 of 3 items passed, 6747 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN aec (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The verdict is OPEN: the only miss is the mutant score (25 of 30, 26 needed).
The run took 6,747 s on 8 jobs, most of it in DRC. ``runs/signoff.csv`` is
the command's record of this run.

================================= ==================== ==================
Figure                            This run             Limit
================================= ==================== ==================
Setup slack, func, slow           +0.506 ns            >= 0
Setup slack, shift and capture    +12.90 ns or more    >= 0
Hold slack, func, fast            +0.015 ns            >= 0
Hold slack, shift and capture     +0.057 ns            >= 0
Power, virus burst, typical       51.32 mW
Static IR drop at that power      0.56% (6.68 mV)      1.6%
Clock latency (mean), slow        2.20 ns
DRC markers, router markers       0, 0                 0
Placed cells, utilization         72,875, 55.1%
Wire                              5,196,283 um
================================= ==================== ==================

Own checks
----------

============================= ========= ==========================================
Check                         Result    Figures
============================= ========= ==========================================
Floorplan and utilization     pass      53.00% starting utilization, chains reach
                                        their ports
Four-state reset              pass      RTL and final netlist
Scan shift                    pass      7 chains of 938 or 939 flops, one of 213
Clock insertion and skew      fail      clk skew 0.714 ns at the slow corner in
                                        every mode (0.6), insertion 2.514 ns;
                                        fast corner 1.039 ns and 0.279 ns
SRAM clock lead               fail      0 of 14 SRAMs within 0.2 to 0.4 ns
                                        (leads -0.108 to 0.506 ns)
Burst and clear power         see below virus 36.81 mW, conference 31.86 mW,
                                        clear 11.24 mW (slow, extracted)
============================= ========= ==========================================

The power check inside ``make signoff`` failed with "no activity
annotation" on the virus window. A second run of the same command
(``make power-compare POWER_ARGS=--reuse``) had been started by hand in the
same folder while DRC ran, to save time, and was still writing that log when
``make signoff`` read it. The hand-started run completed and both
comparisons pass. ``make signoff`` itself therefore ends with four own
checks passing and three failing, one of them for that clash.

Diagnosis
---------

The skew miss is between an SRAM clock pin, hung early on purpose, and the
latest register: the lead is part of the skew over all sinks. In this build
the register tree is deeper (latency up to 2.5 ns), and the hang-on buffers,
chosen on placement estimates, no longer give the intended 0.3 ns lead once
the layout is extracted. The next step is to choose each SRAM's tap after
routing on extracted parasitics, or to build the SRAM leaf as an ECO on the
routed database, and to bound the register tree's local spread.
