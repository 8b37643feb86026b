Hand-off views
==============

``make views`` was rebuilt to give the chip every view from the final
database alone, and run once on ``build/flow``. That database is the layout
of the first full sign-off run, built at commit 2e4b39b
(``runs/2026-12-24-first-full-pass.rst``); the views scripts ran from commit
e0a4c04 with the new scripts and target not yet committed. The flow stages
were held with ``-o``, since the placed stage of ``build/flow`` was rebuilt
after the final stage and make would otherwise have run the clock tree,
routing and finish again::

    make views -o build/flow/6_final.odb VIEWS_DATABASE_COMMIT=2e4b39b

The whole target took 18.5 minutes on four threads. Of these, 14 minutes
went into reading the 7.2 GB virus dump for the IR analysis; the
extraction, the 18 timing sessions and the three models took under two
minutes.

Resistances in the database
---------------------------

The first extraction carried a quarter of the resistance that sign-off's
extraction of the same layout gives. The flow's wire estimates
(``setRC.tcl``) are written into the database's layers, so Metal1 reads
1.37 ohm a square there against the kit's 0.135, and every via 2 ohm
against 20. The extraction and the grid analysis of the views now restore
the kit's values from the technology LEF first. The flow's own
``6_final.spef``, which the earlier views target used for the timing
models, has the same fault (3.42 Mohm in all), and so has any extraction in
a session that sources ``setRC.tcl`` first, as the clock ECO
(``flow/clock_eco.tcl``) does. Sign-off extracts on its own and is not
affected.

============================== ================== ================== ==============
Figure                         Database values    Kit values (views) Sign-off SPEF
============================== ================== ================== ==============
Total capacitance, nominal     915.27 pF          915.27 pF          902.46 pF
Total resistance               3.42 Mohm          13.83 Mohm         13.89 Mohm
Setup slack, func, slow        +0.280 ns          +0.279 ns          +0.399 ns
Hold slack, func, slow         +0.030 ns          +0.067 ns          +0.048 ns
Hold slack, func, fast                            +0.049 ns          +0.045 ns
VDD drop at the virus burst    14.3 mV            6.44 mV            4.57 mV
VSS drop at the virus burst    13.3 mV            6.37 mV            6.82 mV
============================== ================== ================== ==============

The sign-off column is sign-off's own run on this layout, with its own
activity (51.15 mW against 44.51 mW here). OpenSTA on the views' SPEF and SDC
gives +0.2802 and +0.0663 ns at the slow corner, as the router's timer does,
and on sign-off's SPEF with the same SDC +0.3987 and +0.0484 ns, which are
sign-off's own figures. So the two timers agree, and the 0.12 ns of setup
comes from the extraction: the router's extractor finds 1.4% more
capacitance than OpenRCX with the same rules.

Constraints
-----------

The committed SDC counts port budgets from the mean clock arrival through
the sign-off command's helper, which the chip does not have. The views
resolve each reference register's arrival at the corner, late or early as
the check uses it, and write the delays as numbers against the clock port:

::

    set_input_delay 7.0819 -clock [get_clocks {clk}] -max -add_delay [get_ports {beam_data[0]}]
    set_input_delay 1.9741 -clock [get_clocks {clk}] -min -add_delay [get_ports {beam_data[0]}]

Both were timed on the slow corner's SPEF, port by port, with the committed
SDC through the helper and with the written one (ns):

=================== ================ ================ =====================
Port                Committed        Written          Written - committed
=================== ================ ================ =====================
beam_valid          +1.7487, +0.5315 +1.7486, +0.5315 0.000, 0.000
out_ready           +1.7107, +0.4348 +1.7106, +0.4347 0.000, 0.000
apb_wdata[0]        +5.5642, +1.7722 +5.5642, +1.7723 0.000, 0.000
scan_in[7]          +3.5670, +0.3542 +3.5670, +0.3542 0.000, 0.000
beam_ready          +4.2002, +0.7816 +4.1625, +0.7439 -0.038, -0.038
out_data[0]         +4.5876, +0.4852 +4.5500, +0.4475 -0.038, -0.038
apb_rdata[0]        +5.2506, +1.4434 +5.1981, +1.3702 -0.053, -0.073
scan_out[2], shift  +22.476, +0.964  +23.455, +0.887  +0.980, -0.077
=================== ================ ================ =====================

Each pair is setup, then hold, in func unless named. Inputs agree to
0.1 ps. Outputs lose the credit for the clock path that the launching
register shares with the reference register, once the delay is a number, so
they read 38 to 73 ps worse. ``scan_out`` in shift reads 0.98 ns better
with the written SDC. Its worst path is launched on ``clk`` against the
``pclk`` output delay, which the ``set_max_delay -ignore_clock_latency``
between the clocks also covers; the cause of the difference was not found.
The design's worst slacks agree to 1 ps in func at every corner. In shift
and capture the worst hold at the fast corner reads +0.055 ns with the
written SDC against +0.075 ns, and the worst shift setup up to 0.05 ns less,
both on outputs, so the written SDC errs on the safe side there.

Timing reports
--------------

From ``reports/timing_func_slow.rpt``::

    summary
      worst setup slack   +0.279 ns
      tns max 0.000 ns
      worst hold slack    +0.067 ns
      failing endpoints   setup 0, hold 0
      limit violations    slew 0, capacitance 0, fanout 0
    port budgets (ns, from the mean clock arrival at the registers)
      group        dir  clocks         max     min     setup      hold
      beam_valid   inp  clk          4.900   0.000    +1.749    +0.532
      out_ready    inp  clk          4.900   0.000    +1.711    +0.435
      apb_rdata    out  pclk        10.000   0.000    +4.569    +1.140
    clock insertion delay and skew (ns, no derate)
      clk   registers    6581    1.774    2.158    2.298
      clk   macros         14    1.774    1.869    1.992
      clk   skew over every sink 0.524

Shift and capture at the slow corner report one capacitance violation,
``scan_out_gate_7/X`` at 317.6 fF, the one that the first full pass found
and that the port buffers of 18eca71 remove. Setup and hold pass in every
mode at every corner (worst hold +0.049 ns, func at fast). The clock figures
agree within 8 ps with ``make clock-check`` on this layout with sign-off's
parasitics (2.306 ns and 0.527 ns at the slow corner).

Timing models against the layout
--------------------------------

Setup and hold of four inputs and the clock-to-output of four outputs were
read from each model at zero slew, and the same arcs were timed on the
extracted layout at that corner (``scripts/views/compare_model.tcl`` and
``compare_model.py``, run once by hand on the views).

====== ============== =============== ======= ======= ==============
Corner Port           Arc             Model   Layout  Model - layout
====== ============== =============== ======= ======= ==============
slow   beam_data[0]   setup           -1.027  -0.697  -0.330
slow   beam_data[0]   hold            1.445   1.495   -0.050
slow   apb_wdata[0]   setup           2.638   3.239   -0.600
slow   out_data[0]    clock-to-output 2.824   3.007   -0.183
slow   out_data[0]    early           2.764   2.661   +0.103
slow   out_valid      clock-to-output 2.715   3.123   -0.408
slow   apb_rdata[0]   clock-to-output 3.982   5.065   -1.083
typ    beam_valid     setup           0.977   1.307   -0.330
typ    apb_rdata[0]   clock-to-output 2.401   3.062   -0.661
fast   beam_data[0]   hold            0.657   0.707   -0.050
fast   out_data[0]    clock-to-output 1.147   1.218   -0.071
fast   out_data[0]    early           1.124   1.079   +0.045
fast   apb_rdata[0]   clock-to-output 1.519   1.948   -0.429
====== ============== =============== ======= ======= ==============

Setup and hold differ by exactly the clock uncertainty at every corner, so
the models leave it to the chip. ``beam_ready`` and ``out_data`` miss the 5%
derates of their clock and data paths, and ``out_valid`` misses more.
``apb_rdata`` ends in a 0.34 pF wire from its
port buffer, and the model gives it 21% less than the layout at the slow
corner; the cause was not found. The integration notes tell the chip to add
its own uncertainty and OCV and to take ``apb_rdata`` from flat timing.

IR drop
-------

.. image:: 2026-12-24-views-ir.png
   :width: 100%

From ``reports/ir.rpt``::

    power (mW)
      Total            44.514
      rail  worst mV  % supply  mean mV      x um     y um  from tap  x1.25 mV  limit mV   used  worst instance
      VDD      6.444     0.54%    1.711   3859.44   721.47   -714.76     8.055      24.0  33.6%  clkbuf_6_3_0_clk
      VSS      6.372     0.53%    1.701   3859.44   718.59   -729.76     7.965      24.0  33.2%  clkbuf_6_3_0_clk

The power is that of the virus burst of ``make power-compare`` at the
typical corner (45,721 cycles, every pin annotated). The drop at 1.25 times
that power comes from a second solution with every instance's power scaled,
not from the first one. The largest drop lies in the channel between the
second and third taps, at a clock buffer (``clkbuf_6_3_0_clk``) in the
middle of the strip, where the logic is densest.

Pins and abstract
-----------------

``aec_pins.csv`` holds 326 signal pins (100 north, 124 south, 102 west, none
east) and the eight supply taps. Each tap point of the locked limits lies on
the east edge of its TopMetal1 strap, not at the strap's centre, as the
physical design document states (``x = 915.84`` against a strap from 905.84
to 915.84 um). The abstract's supply pin is the strap's 10 x 10 um square at
the tap, so the chip's TopMetal2 lands on metal either way. The abstract
blocks Metal1 to TopMetal1 over the outline and leaves TopMetal2 free.

What went wrong in the run
--------------------------

The first attempt of the new target ran ``make power-compare
POWER_ARGS=--simulate-only``, because the dump's rule stood ahead of the
line that sets ``POWER_DIR`` and make expanded its target as
``/virus.sim.log``. It was stopped after about a minute. The three
simulations had rewritten ``netlist.f``, ``summary.log`` and the three
simulation logs in ``build/checks/power``, and the clear dump; the virus and
conference dumps were not yet opened. ``summary.log`` and
``virus.sim.log`` were set back to their earlier text (723 and 597 bytes, as
before), and ``netlist.f`` to the earlier netlist path. The clear and
conference simulations were run again by hand with the command of
``scripts/power_compare.py`` on the same netlist, with the bench as it stood
in the working tree, whose file list now also holds
``tb/aec_sram_monitor.sv``. The conference log
has its earlier size and burst window (25,148 cycles from 16,965,510 ns).
The clear run passes (768 frames checked), but its log is longer than the
earlier one (679 bytes against 472). Both dumps are new, so the next
``make power-compare POWER_ARGS=--reuse`` analyses those two windows again.
The views target now follows the power-compare target in the Makefile.

Not checked
-----------

No chip-level tool read the views. The LEF, Liberty and SPEF were read back
only by the router and OpenSTA, and the GDS is the flow's own. The models
were not compared for the test modes, which they do not cover. The power
and drop figures rest on the simulator's net activity of one burst.
