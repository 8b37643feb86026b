First full pass
===============

The one-lane netlist was taken from the placed database through the clock
tree, routing, antenna repair, filler cells and the GDS merge, and the whole
sign-off ran on the result in every mode. The layout for the first sign-off
run was built at commit 2e4b39b (``make final``), with the structure fix of
2e3c094 applied to the configuration only.

Flow
----

The clock stage takes the 14 SRAM clock pins off the clock net, builds the
register tree, and hangs each pin back on a tree net through a buffer of its
own, chosen by trial so that the midpoint of its own registers' arrivals lies
0.3 ns after the pin. The ports are then timed against the built tree, and
setup and hold are repaired with a hold margin of 0.1 ns.

::

    [INFO CTS-0901]  Latency 1958.0 - 2041.6 ps, skew 83.6 ps, largest slew at a register 98.6 ps
    [INFO RSZ-0032] Inserted 347 hold buffers.
    cts_post: u_coef0.u_macro on clknet_5_0_0_clk (...) by sg13g2_buf_4, lead 0.292 to 0.379 ns

Global routing first overflowed by 949 tracks in the channel, with 0.3 taken
off every layer. The channel carries every bank's buses east-west on Metal3
and Metal5, the only horizontal signal layers, and each overflowing gcell edge
still had free tracks. With 0.15 taken off Metal3 to Metal5 the overflow fell
to 139 tracks on the same database, and to 37 tracks on 33 edges after the
flow's repairs. None of them lies in the two routing gaps or at the channel's
mouths at the strip ends. Most lie at x = 4,250 to 4,500 um, where the east
banks' buses enter the pocket. Lower density targets made it worse (0.40:
16,274 tracks), since the cells then spread along the channel itself.
Detailed routing closed with no violation.

The first detailed route left 4,758 Metal5 spacing markers, all between
supply shapes at the VSS TopMetal1 straps. The Metal5 straps' centre lines
lay 1.2 um above a rail, so the via pads of the rail stacks (0.63 um either
side of the rail) reached into the straps. The straps now lie midway between
rails, and the markers are gone.

First sign-off run
------------------

Every check that the layout allows ran. Timing, power, IR drop, DRC, LVS,
antennas, routing, equivalence with the synthesized netlist and with the RTL,
and simulation of the bench on both netlists all passed. Those checks failed
only on their now empty pending rows.

::

    FAIL  gatesim      24 of 25 items passed, 1894 s
    OPEN  structure    4 of 6 items passed, 107 s
    OPEN  crossings    2 of 4 items passed, 3310 s
    OPEN  electrical   25 of 28 items passed, 3429 s
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_7/X 317.6 fF (at most 300)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        57 of 58 items passed, 3752 s
    OPEN  mutants      1 of 2 items passed, 4097 s
    FAIL  ir           2 of 3 items passed, 4490 s
    FAIL  lvs          13 of 14 items passed, 5990 s
    FAIL  drc          3 of 4 items passed, 7482 s
    SIGNOFF FAIL aec (not signed off): 9 passed; failed: gatesim, equiv, rtl, placement, macros,
      grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks; open:
      mutants, structure, crossings, electrical, record

================================= ==================== ==================
Figure                            First sign-off run   Limit
================================= ==================== ==================
Setup slack, func, slow           +0.399 ns            >= 0
Hold slack, func, fast            +0.045 ns            >= 0
Setup and hold, shift and capture +0.067 ns or more    >= 0
Power, virus burst, typical       51.15 mW
Static IR drop at that power      0.57% (6.82 mV)      1.6%
Clock latency (mean), slow        2.16 ns
Clock skew (sign-off), slow       0.28 ns
DRC markers, router markers       0, 0                 0
Placed cells, utilization         73,545, 55.1%
Wire                              5,189,498 um
Run time, -j 8                    125 min
================================= ==================== ==================

Misses and fixes
----------------

* Structure: the eight scan outputs had two drivers. The stitch script gave
  each port a new net from the chain's gate and left the old net, of the
  port's own name, on its tie cell, and the two nets merge when the layout is
  read back from DEF. The tie and its buffer are now removed and the gate
  drives the port's net. ``apb_addr[1:0]`` are unread by design and listed.
* Crossings: the clock-domain crossings of the specification were not yet
  listed. They are now, with the reset bypass of capture mode as an entry of
  its own, and the check passes on a rebuilt layout.
* Electrical: the scan outputs had no port buffer, and one gate drove
  317.6 fF. A rebuilt layout then showed 14 nets over 300 fF and four pins
  over the slew limit after extraction, and one tree net fanning out to 10
  once an SRAM buffer joined it. Repair now keeps 20% margin on capacitance
  and slew, and an SRAM buffer skips tree nets that already drive eight pins.
  The next build showed the gated scan-out net, which is constant in
  functional mode and so left alone by repair, at 623.7 fF and 2.9 ns of slew,
  and ``scan_in[0]`` without a buffer. Each scan port now has a buffer at its
  pin, and the gate sits beside it.
* Mutants: 25 of 30, one short of the bar. This is unchanged and listed.
* Record: ``runs/signoff.csv`` did not exist; the next full run writes it.

Left open
---------

The SRAM clock lead is measured by ``make sram-lead``. At the slow corner
only 1 of 14 SRAMs has every one of its own registers 0.2 to 0.4 ns behind its
clock pin. The tree spreads each SRAM's registers over about 0.2 ns, and the
hang-on buffer misses the midpoint by up to 0.1 ns at some macros. Timing
closes in every mode without it.
