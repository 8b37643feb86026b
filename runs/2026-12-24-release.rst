Release run
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
2358c49 beside the locked limits, with an empty build folder. The flow
rebuilt the level from synthesis to the merged GDS, with the clock trunk
and the clock ECO on the kit's resistances and the slow corner's
capacitance. The power simulations ran beside the sign-off command, and the
own checks followed.

The sign-off command of that run was stopped by the kernel's out-of-memory
killer at 4,109 s, after 22 of its checks had passed and before routing,
rtl, LVS and DRC had reported. Other runs on the machine had taken the
memory: the kit's extra DRC rules on the same layout in another folder, and
the clock checks run by hand on sign-off's parasitics. Those were stopped,
and ``signoff run -j 8 signoff/aec.toml --record`` was run again alone on
the same build folder, which nothing else wrote into. The own checks of the
first run had already finished and are given below. ``make views`` ran on
the same build while the second sign-off run was in its first checks.

Sign-off command
----------------

::

    signoff 1.6d: aec (block, ihp-sg13g2); logs in /var/cache/aec-release/signoff/aec
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  crossings    11 of 11 items passed, 590 s
    PASS  antenna      1 of 1 items passed, 840 s
    PASS  gatesim      24 of 24 items passed, 1178 s
    PASS  grid         7 of 7 items passed, 1709 s
    PASS  placement    3 of 3 items passed, 1709 s
    PASS  parasitics   3 of 3 items passed, 2718 s
    PASS  electrical   28 of 28 items passed, 2722 s
    PASS  slack        57 of 57 items passed, 2934 s
    PASS  corners      15 of 15 items passed, 3014 s
    PASS  mutants      2 of 2 items passed, 3021 s
    PASS  power        4 of 4 items passed, 3024 s
    PASS  exceptions   3 of 3 items passed, 3348 s
    PASS  clocks       24 of 24 items passed, 3348 s
    PASS  constrained  26 of 26 items passed, 3348 s
    PASS  sdc          30 of 30 items passed, 3352 s
    PASS  macros       19 of 19 items passed, 3381 s
    PASS  ir           2 of 2 items passed, 3735 s
    PASS  routing      6 of 6 items passed, 4258 s
    PASS  rtl          7 of 7 items passed, 4279 s
    PASS  lvs          13 of 13 items passed, 4879 s
    PASS  drc          3 of 3 items passed, 6019 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS, with the lock compared. Sign-off's own figures
(``runs/signoff.csv``): setup slack +0.337 ns (func, slow, into
``u_coef5.u_macro/A_ADDR[4]``), hold slack +0.051 ns (func, fast, into
``u_ring.u_macro/A_DIN[15]``), power 58.02 mW on the virus run at the
typical corner, static drop 0.42% on VDD and 0.62% on VSS (limit 1.6%),
DRC with the main rules and LVS clean, 6,019 s on 8 jobs. The lines of the
first, stopped run were the same up to ``ir``.

Own checks
----------

============================= ========= ==========================================
Check                         Result    Figures
============================= ========= ==========================================
Floorplan and utilization     pass      53.00% starting utilization, 54.93%
                                        placed, taps on their straps, chains
                                        reach their ports
Four-state reset              pass      RTL and final netlist
Scan shift                    pass      7 chains of 938 or 939 flops, one of 213
SRAM activity                 pass      14 monitors, 0 idle enables, 8,192 reads
                                        and 9,747 writes of ``u_spec``
Clock insertion and skew      pass      clk 2.784 ns and 0.422 ns at the slow
                                        corner, 1.265 ns and 0.222 ns at the
                                        fast corner, in every mode
SRAM clock lead               pass      14 of 14 SRAMs, 0.204 to 0.382 ns
Burst and clear power         pass      virus 42.09 mW, conference 37.37 mW,
                                        clear 13.47 mW (slow, sign-off's SPEF)
============================= ========= ==========================================

::

    clock tree PASS func slow clk: insertion delay 2.784 ns at u_coef6.rd_data[43]$_DFF_PP0_/CLK (limit 3.0)
    clock tree PASS func slow clk: skew 0.422 ns, earliest 2.363 ns at u_coef0.u_macro/A_CLK (limit 0.6)
    clock tree PASS func fast clk: skew 0.222 ns, earliest 1.043 ns at u_coef2.u_macro/A_CLK (limit 0.6)
    sram lead PASS slow u_coef5.u_macro: 170 registers lead by 0.204 to 0.348 ns, 0 outside 0.2 to 0.4 ns
    sram lead: every SRAM within 0.2 to 0.4 ns at slow
    power-compare virus burst >= conference burst: PASS (42.094 mW against 37.368 mW)

Before and after
----------------

================================= ==================== ==================== ==========
Figure                            18eca71 (stock tree) 2358c49 (trunk, ECO) Limit
================================= ==================== ==================== ==========
clk insertion, slow               2.514 ns             2.784 ns             3.0 ns
clk skew over every sink, slow    0.714 ns             0.422 ns             0.6 ns
clk skew over every sink, fast    0.279 ns             0.222 ns             0.6 ns
SRAMs within the lead window      0 of 14              14 of 14             14
Setup slack, func, slow           +0.506 ns            +0.337 ns            >= 0
Hold slack, worst                 +0.015 ns            +0.051 ns             >= 0
Mutants, all modules              25 of 30             26 of 30             26
Virus burst, slow (own check)     36.81 mW             42.09 mW
Power, virus, typical (sign-off)  51.32 mW             58.02 mW
================================= ==================== ==================== ==========

The trunk adds insertion delay, since every register sits below a long
buffered run and a four-level tree, and it adds clock power (virus burst
+5.3 mW at the slow corner). It bounds the spread between leaves, and the
ECO sizes each SRAM's leaf on extracted parasitics, so the skew over every
sink fell by 0.29 ns and every SRAM lies in its window.

Views
-----

``make views`` on the same build wrote the whole hand-off set in 18
minutes. Timing of the views' SPEF and standalone SDC, func mode::

    func slow:  worst setup slack +0.325 ns; worst hold slack +0.203 ns
    func fast:  worst setup slack +4.074 ns; worst hold slack +0.055 ns
    clk   skew over every sink 0.429 (slow), 0.225 (fast)

IR report (typical corner)::

    rail  worst mV  % supply  mean mV      x um     y um  x1.25 mV  limit mV   used
    VDD      6.961     0.58%    1.960   3748.88   471.98     8.701      24.0  36.3%
    VSS      6.962     0.58%    1.948   3748.98   469.05     8.703      24.0  36.3%

.. image:: 2026-12-24-release-ir.png
   :width: 100%

Not run
-------

The first three items below ran later on the same build
(``runs/2026-12-24-release-bars.rst``); the list gives the state of this
run.

* ``signoff run signoff/aec.toml --release``. The release run needs
  another whole run of the sign-off command, which did not fit in the time
  left after this one.
* The kit's extra DRC rules on this layout. A run with ``extra_rules =
  true`` was started on an identical build and stopped after 30 minutes to
  free memory for the sign-off run. On the layout of commit 2e4b39b every
  group of the extra rules that finished found nothing; the latch-up group
  (LU.c, LU.c1) had not finished after 180 minutes on one core. Density is
  not checked, since it belongs to the chip after fill.
* The timing models were not compared with the layout again on this build;
  the comparison of the views run on commit 2e4b39b stands
  (``runs/2026-12-24-views.rst``).
* The bench's twelve runs took 44 s under the sign-off command, over its
  40 s aim.
