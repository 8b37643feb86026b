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

The kit's extra DRC rules
-------------------------

Sign-off's own run of the extra rules on the release layout
(``runs/2026-12-24-release-bars.rst``) left two groups unfinished after
2 h 35 min, since each group runs flat on one thread. ``make drc-extra``
(new) runs the kit's extra deck (``sg13g2_maximal.drc``, read from the PDK
unchanged) in flat mode on 16 tiles of the release GDS, 8 by 2 of 915.84 x
740.88 um, each clipped with a border of 40 um, twice the reach of the
longest rules (LU.a and LU.b, 20 um). Seven tiles ran at a time on one
thread each::

    make drc-extra BUILD=/var/cache/aec-release/flow CHECKS=... DRC_EXTRA_JOBS=7 -o .../6_final.odb

Each SRAM keeps only a 2 um band of its metal along its outline, where the
routes meet its pins; its front end and the rest of its layout are the
kit's and are left out, as sign-off treats them. Only markers that touch a
tile itself count, since those in its border belong to a neighbour, which
sees them with their whole context. Markers inside an SRAM within 1 um of
the band's inner edge come from cutting the kit's metal there and are
listed apart.

Tiling took 11 minutes. The tiles took 829 to 6,759 s each (the four at
the ends of the strip the longest), at most 2.3 GB each; the whole target
took 3 h 01 min, with CI running beside it for its first 20 minutes. Result::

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

No rule of the extra deck is broken on the block's own layout, the SRAMs'
pins and the metal that meets them included. The SRAMs' interiors and front
end are not checked here (the kit's layout).

A first tiling cleared the SRAMs entirely. It gave M2.d (minimum Metal2
area) markers where a route ends on an SRAM pin, at the SRAMs' edges (for
example x 1548.38, y 634.06 to 634.77, against the SRAM's edge at
634.485), because the pin's own metal was gone. The band was added for
that; on a 60 um window around that place the band removes the marker and
leaves only markers on its inner edge. The reach of 1 um was set during the
run, after four V2.c1 markers (Metal2 endcap on Via2) were read 0.045 um
from the band's cut inside two SRAMs, where the kit's Metal2 had been cut
away above the via. A run of the deck in its deep mode on
8 threads over the cleared layout had written nothing after 50 minutes and
was stopped.

The check was seen to fail on bad inputs: a 40 um tile with a 0.4 x 2 um
NWell rectangle added in it gave NW.a, NW.d, NW.e and NW.f markers and
exited 1, while the same rectangle in the tile's border was not counted;
the window with the SRAM cleared gave the M2.d marker and exited 1; a tile
whose deck exits without status (a kill) is listed as not checked and fails.

Proofs of surviving mutants
---------------------------

The survivors 19, 29 and 96 were answered by reasoning, and the proof of 19
lived only in a build folder. ``make proofs`` (new, ``tests/formal``) now
makes each mutant from the RTL by a patch, runs a miter of the module
against it in SymbiYosys, and runs beside it a second patch that does
change an output and must fail. Every input is free after a reset in the
first cycle, apart from the return buffer's own two assertions for 19. The
miters of 29 and 96 state the argument of ``doc/verification.rst`` as
invariants, which are proved with the outputs. Run of ``make proofs`` on
commit c62b3d2, with the proofs side by side on a loaded machine::

    proof pass_return_shift: PASS as expected, 0 s
    proof pass_return_stale: FAIL as expected, 1 s
    proof seq_pass_channel: PASS as expected, 24 s
    proof seq_pass_clear: FAIL as expected, 2 s
    proof fft_operand_load: PASS as expected, 468 s
    proof fft_operand_drop: FAIL as expected, 264 s
    proofs PASS

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Engine
     - Result
   * - 19
     - ``aec_pass_return``
     - ``abc pdr``
     - no output differs
   * - 29
     - ``aec_seq``
     - ``smtbmc`` z3, induction depth 1
     - ``pass_channel`` equal whenever the pass unit samples it, every
       other output and register equal
   * - 96
     - ``aec_fft``
     - ``smtbmc`` Yices, depth 16
     - no output differs

The transform engine's miter replaces each wide product by a free value
that both copies share when their factors are equal, so no solver compares
two multipliers; the widest adder left is 36 bits. The same miter was
proved once more with z3 at induction depth 1, outside the target, in
1,329 s.

Proofs of 99 and 106 on the step unit and the reciprocal held only with
the stall input tied off, where the mutants equal the design, and were not
kept. Without that, the step unit's miter fails: a stall while
``length_b`` changes gives a different ``g_word`` in a trace of 14 cycles. Under the
assumption that ``make engine-stalls`` rests on (no stall in the step and
suppression pass), a miter of the pass unit proved 45 of its 46 outputs
equal for 106, and ``refm_wr_data`` was still open after 30 minutes; the
data pin of ``u_refm`` can differ in a cycle without a write. No harness
for 102 was written, since the clock gate of both engine units would have
to be modelled. The reasoning for 99, 102 and 106 in the verification
document was corrected on these findings.
