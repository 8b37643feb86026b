First clock tree
================

The one-lane placed database (``runs/2026-12-24-place-one-lane.rst``) was
given a clock tree in an experiment outside the flow. The 14 SRAM clock pins
were disconnected before the tree was built, the tree builder ran on the
registers alone, and each SRAM clock pin was then hung on the finished
register tree at a net whose arrival gives it a lead on its own registers.
Insertion delay and skew now pass the clock check in every mode at both
corners, but the SRAM lead is not yet within 0.2 to 0.4 ns at every macro,
so nothing of it is in the flow yet.

Cause
-----

In the earlier trial the tree builder put the SRAM clock pins on a short tree
of their own, 2.65 ns ahead of the flops, and let skew be spent on timing.
The register tree was 26 to 30 cells deep, because 100 um between buffers
was forced on a strip 7.3 mm long.

Fix tried
---------

* The tree is built with ``-root_buf sg13g2_buf_16``, buffers ``sg13g2_buf_4``
  to ``sg13g2_buf_16``, clusters of 8 and ``-max_skew 0.3``, and without
  ``-distance_between_buffers``. Its depth fell to 9 or 10.
* ``set_wire_rc -clock -layer Metal5`` changed nothing. The tree builder
  prices clock trunks by the layers that they will be routed on.
* Each SRAM clock pin is joined to a tree net whose driver lies within
  800 um, directly or through one buffer, chosen by timing trials so that the
  midpoint of its own registers' arrivals is 0.3 ns after the pin. Its own
  registers are those that drive its address, data and control inputs (the
  BIST inputs excepted) and those that capture its read data.

::

    [INFO CTS-0102]  Path depth 9 - 10
    [INFO CTS-0901]  Latency 1807.8 - 1894.6 ps, skew 86.9 ps, largest slew at a register 99.1 ps, wire 154233 um
    clock tree PASS func slow clk: insertion delay 2.103 ns at u_coef6.rd_data[6]$_DFF_PP0_/CLK (limit 3.0)
    clock tree PASS func slow clk: skew 0.587 ns, earliest 1.516 ns at u_coef1.u_macro/A_CLK (limit 0.6)

Results
-------

The figures are at the slow corner with the placement estimate of the
wires, after the SRAM pins were joined. The clock check gives the same clk
figures in the three modes.

=============================== ================= ================ ===========
Figure                          Trial             This run         Limit
=============================== ================= ================ ===========
clk insertion delay, slow       3.84 ns           2.103 ns         3.0 ns
clk skew over all sinks, slow   2.48 ns           0.587 ns         0.6 ns
clk insertion delay, fast       not measured      1.113 ns         3.0 ns
clk skew over all sinks, fast   not measured      0.352 ns         0.6 ns
pclk insertion delay, slow      1.85 ns           0.963 ns         3.0 ns
pclk skew, slow                 0.015 ns          0.014 ns         0.6 ns
Clock buffers, clk and pclk     1,491             1,051 and 1      none
Setup slack, slow               +0.327 ns         +0.655 ns        0
Setup slack, fast               not measured      +4.08 ns         0
Hold slack, slow                -3.708 ns         -1.639 ns        0
Hold slack, fast                not measured      -0.84 ns         0
=============================== ================= ================ ===========

The worst hold paths are no longer at the SRAMs: the slow one ends at
``u_stream_in.frame[31]`` from an input port, and the pclk one at
``u_regs.apb_ready``. Hold has not been repaired.

SRAM clock lead
---------------

The lead is the time by which each register of the macro's own set is
clocked after its clock pin, from the earliest register to the latest.

==================== ================ ========== ===============
Macro                Tree net         Joined by  Lead (ns)
==================== ================ ========== ===============
``u_coef0.u_macro``  clknet_5_0_0     wire       0.289 to 0.412
``u_coef1.u_macro``  clknet_5_1_0     wire       0.301 to 0.407
``u_coef2.u_macro``  clknet_5_0_0     wire       0.269 to 0.449
``u_coef3.u_macro``  clknet_5_0_0     wire       0.211 to 0.364
``u_coef4.u_macro``  clknet_5_7_0     wire       0.231 to 0.451
``u_coef5.u_macro``  clknet_5_7_0     wire       0.250 to 0.467
``u_coef6.u_macro``  clknet_5_7_0     wire       0.200 to 0.484
``u_coef7.u_macro``  clknet_5_7_0     wire       0.221 to 0.483
``u_refm.u_macro``   clknet_5_3_0     wire       0.261 to 0.352
``u_ring.u_macro``   clknet_5_5_0     wire       0.221 to 0.369
``u_samp.u_macro``   clknet_5_5_0     wire       0.210 to 0.403
``u_spec.u_macro``   clknet_6_30__f   wire       0.105 to 0.250
``u_work0.u_macro``  clknet_5_4_0     wire       0.218 to 0.381
``u_work1.u_macro``  clknet_5_6_0     buf_1      0.180 to 0.304
==================== ================ ========== ===============

Open points
-----------

* Four macros meet 0.2 to 0.4 ns over all their own registers. The
  ``u_spec`` and ``u_work1`` pins lead too little, and eight lead their
  latest registers by more than 0.4 ns. Hanging a pin by wire on a net one
  level up the tree loads it with up to 730 um of wire, which spreads the
  registers below that net by up to 0.28 ns, where the tree alone had 0.09 ns.
  A buffer of its own at each macro, driven from a net two levels up, should
  leave the register tree as it was and give finer steps.
* The skew over all sinks (0.587 ns) leaves 13 ps to the limit. It runs
  from an SRAM clock pin to the latest register, so it follows the leads.
* The one added buffer was not legalized, and the new cells were not joined
  to the supplies. Neither global routing nor equivalence was run on the
  result.

Scripts
-------

The experiment's scripts are kept in ``runs/scripts``: ``cts-first-run.tcl``
builds the register tree (``CTS_IN`` the placed database, ``CTS_OUT`` the
result), ``cts-first-attach.tcl`` hangs the SRAM clock pins on it and
``cts-first-timing.tcl`` reports setup and hold at both corners. They run
under the router from the top of the repository, as ``make`` runs the
flow's stages.
