Checks after release 1.0
========================

These runs use the release build of ``runs/2026-12-24-release.rst`` (the
layout of commit 2358c49) and change neither the design nor the bench.

Timing models against the layout
--------------------------------

``runs/2026-12-24-release-bars.rst`` found ``apb_rdata[0]`` 1.105 ns short
in the slow model and left the cause open. The comparison script took the
0.01 pF load of the constraints as the whole load of the output's table.
The model's table counts the port's own wire as the pin's capacitance,
0.299 pF for ``apb_rdata[0]``, and the timer adds the external load to it:
read into the timer at chip level with 0.01 pF on the port, the slow model
gives 4.88 ns at 0.31 pF. The script extrapolated the table from 0.299 pF
down to 0.01 pF instead and read 4.13 ns. It now adds the pin's capacitance,
as the timer does.

The layout side was also timed with the constraints of the views, which
drive the clock ports through ``sg13g2_buf_2``, while the model is written
without driving cells. ``make views-compare`` (new) times the layout with the
model's own constraints instead. Its result on the release views, slow
corner::

    corner port           arc                 model   layout  model - layout
    slow   beam_valid     setup               1.211    1.541          -0.330
    slow   beam_valid     hold                1.964    2.014          -0.050
    slow   apb_wdata[0]   setup               1.558    2.158          -0.600
    slow   apb_wdata[0]   hold               -0.101   -0.051          -0.050
    slow   beam_ready     clock-to-output     4.020    4.220          -0.199
    slow   beam_ready     early               3.969    3.771          +0.198
    slow   out_valid      clock-to-output     3.970    4.168          -0.198
    slow   apb_rdata[0]   clock-to-output     4.878    5.122          -0.244
    slow   apb_rdata[0]   early               2.569    2.442          +0.128

Every input's setup and hold equals the layout's less the clock uncertainty
(0.330 and 0.600 ns setup, 0.050 ns hold) at all three corners. The outputs
differ by the 5% derates, which the model leaves out of its clock-to-output
arcs: timed once more without derates, the outputs agreed to 3 ps at the
slow and fast corners (scratch constraints, not committed).

============== ======================= ============== ==============
Port           Arc (slow corner)       Release record This run
============== ======================= ============== ==============
beam_ready     clock-to-output         -0.320         -0.199
out_valid      clock-to-output         -0.566         -0.198
apb_rdata[0]   clock-to-output         -1.105         -0.244
apb_rdata[0]   early                   -0.723         +0.128
beam_valid     setup                   -0.279         -0.330
============== ======================= ============== ==============

The integration notes now give these figures and no longer ask the chip to
take ``apb_rdata`` from flat timing.

Stalls of the step pass
-----------------------

The control mutants 99 and 106 let a register of the step unit advance in a
stalled cycle, and survived the twelve runs. ``make engine-stalls`` (new)
binds a probe to the RTL in each run and counts the stalled cycles of every
engine pass. It took 1 min 47 s::

    +test=conference: output pass 5 busy 18116 cycles, stalled 164; closest lane access 147 cycles; engine stalls PASS: pass 4 never stalled
    +test=virus: output pass 5 busy 18088 cycles, stalled 136; closest lane access 837 cycles; engine stalls PASS: pass 4 never stalled
    +test=stalls: output pass 5 busy 3204 cycles, stalled 36; closest lane access 147 cycles; engine stalls PASS: pass 4 never stalled
    +test=freeze: output pass 5 busy 6400 cycles, stalled 64; closest lane access 147 cycles; engine stalls PASS: pass 4 never stalled
    engine-stalls PASS

Only the output pass stalls, and no lane access to a step pass's memory came
nearer than 147 cycles. With ``ENGINE_STALLS_ARGS=+stall_probe_pass=5`` the
probe judges the output pass instead and fails (``pass 5 stalled in 36
cycles``, ``+test=stalls``). The reasoning for the four control survivors is
in the verification document, Mutants.
