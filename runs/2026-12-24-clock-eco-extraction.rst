Clock ECO on the kit's resistances and the slow corner's capacitance
====================================================================

The clock ECO sizes the register leaves and each SRAM's clock leaf on an
extraction of the routed layout. Until commit 05be178 that extraction read
the layer and via resistances that the platform's wire estimate leaves in
the database, about a quarter of the kit's. The ECO now restores the kit's
values from the technology LEF before it extracts
(``flow/kit_resistances.tcl``). Each build below was made with
``make final BUILD=...`` in a folder of its own.

First rebuild, kit resistances
------------------------------

With the kit's resistances the ECO kept every SRAM in its window on its own
extraction (0.207 to 0.365 ns, register spread 0.211 ns). The clock and lead
checks were then run on the SPEF of sign-off's own extraction of that layout
(``signoff run --only parasitics,slack,electrical,clocks``, all four
passing, setup +0.359 ns, hold +0.015 ns)::

    clock tree PASS func slow clk: insertion delay 2.784 ns at u_coef6.rd_data[43]$_DFF_PP0_/CLK (limit 3.0)
    clock tree PASS func slow clk: skew 0.436 ns, earliest 2.348 ns at u_coef0.u_macro/A_CLK (limit 0.6)
    clock tree PASS func fast clk: skew 0.212 ns, earliest 1.046 ns at u_coef0.u_macro/A_CLK (limit 0.6)
    sram lead FAIL slow u_coef3.u_macro: 170 registers lead by 0.195 to 0.331 ns, 8 outside 0.2 to 0.4 ns
    sram lead FAIL slow u_coef6.u_macro: 170 registers lead by 0.174 to 0.323 ns, 58 outside 0.2 to 0.4 ns

Sign-off's slow-corner SPEF carries the nominal extraction with 12% more
capacitance (``*C_UNIT 1.12 PF``), and the ECO's did not, so its leads read
up to 0.033 ns longer than sign-off's. From commit 752fdd7 the ECO scales
its extraction the same way. On the rebuilt layout its own figures after
routing are a register spread of 0.230 ns (2.556 to 2.787 ns) and every SRAM
0.210 to 0.386 ns ahead of its registers. The release run measures the same
layout on sign-off's extraction.

Grid offset trial
-----------------

The TopMetal1 straps end at the supply taps, not centred on them as the
plan has it, because the grid tool takes the strap offset to the strap's
centre line. A build with the offset corrected (the taps then centred on
their straps) came out with a worse clock on the ECO's extraction (kit
resistances, nominal capacitance):

=================================== ================== ==================
Figure                              Straps end at taps Straps centred
=================================== ================== ==================
Register arrivals after the ECO     2.478 to 2.689 ns  2.591 to 2.931 ns
Register spread                     0.211 ns           0.340 ns
SRAMs within 0.2 to 0.4 ns          14 of 14           11 of 14
=================================== ================== ==================

The spread of the centred build lies below the leaves. The tree builder's
subtrees under the leaf buffers took 0.60 to 0.90 ns from the leaf's output
to its registers, and sizing a leaf buffer moves its registers by about
0.1 ns only. The latest leaves drive about 160 registers through three
levels of the builder's buffers. The grid was left as it was, and the
layout of the release keeps the straps ending at the taps. The ECO does
not yet size the buffers below the leaves, so the spread depends on how the
builder clusters each leaf's registers.
