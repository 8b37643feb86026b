aec: verification
=================

The block is verified at its ports by one self-checking testbench, ``aec_tb``,
written from the interface document and the specification without reference
to the RTL. Every output frame is compared bit for bit with the reference
model's vectors in ``tests/cases``. The bench drives and watches the design
through its ports alone. The same sources run in Verilator, in the four-state
simulator and on the netlists of sign-off's gate simulation.

Memory activity is not visible at the ports, so it is counted by a separate
check, ``make sram-activity``, which compiles the same bench together with a
monitor bound to the kit's SRAM cells. Those cells keep their module and pin
names in the RTL and in every netlist, while the hierarchy above them is
flattened.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``aec_tb``
     - clocks, resets, the design, the tests and every port check
   * - ``aec_tb_pkg``
     - register map with reset values and field masks, limits, number parsing
   * - ``aec_apb_driver``
     - APB master; one transfer at a time, abandoned when ``presetn`` falls
   * - ``aec_stream_source``
     - beam or reference source with pacing, random gaps, a lead over the
       other stream and a hold on chosen samples
   * - ``aec_stream_sink``
     - output sink with random stalls; checks every frame against set A, set
       B or either set for a whole hop, and the output protocol
   * - ``aec_sram_monitor``
     - bound to every SRAM cell in ``make sram-activity`` only; counts itself,
       enables without a read or a write, and the reads and writes of
       ``u_spec``

``clk`` runs at the period given by ``+period_ns`` (10.85 ns by default) and
``pclk`` at 20 ns, from a phase drawn from ``+seed``. Each reset is held for
exactly 80 ns, four cycles of the slower clock, and both of its edges lie at
least 1 ns from the rising edges of both clocks, so that every simulator sees
them in the same cycle. The bench places those edges from the last clock
edges seen, and counts ``clk`` cycles between events as edges, because the
four-state simulator was seen to run ``clk`` at 10.86 ns (its half period
rounded to 10 ps), so that its edges drift from the nominal grid. Both
sources offer sample 0 while the core is in reset, so every release of
``rst_n`` is followed by a transfer request in its first cycle, and the first
APB access after every release of ``presetn`` starts in its first cycle.

A case directory holds ``case.txt`` (``hops``, ``pace``, ``write`` and
``write_at`` lines), ``beams.hex``, ``ref.hex`` and the expected output
(``expected.hex``, or ``expected_a.hex`` and ``expected_b.hex`` for a
configuration switch). A case with a pace offers frame ``i`` no earlier than
``i * pace / 128`` cycles after the stream starts, so its hops are at least
``pace`` cycles apart (46,000 in every paced case). A case without one is fed as fast as the block accepts.

The snapshot hold is found from outside: the bench writes ``IRQ_ENABLE``
with its own value back to back, and the first write that waits marks the
hold. Its end is the ``pclk`` edge at which ``apb_ready`` rises for that
write, one cycle before the write completes. A wait state is judged between
``pclk`` edges, because the bench's own APB controls change in the time step
of the edge.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Source
   * - every output frame equals the model's, in order, none lost, none extra
     - interface, Streams
   * - ``out_valid`` and ``out_data`` hold until the transfer
     - interface, Streams
   * - each frame of a hop is offered at most four cycles after the one
       before it was taken
     - interface, Latency and output timing
   * - ``beam_ready``, ``ref_ready`` and ``out_valid`` are 0 while ``rst_n`` is
       low; ``apb_ready`` is 0 while ``presetn`` is low
     - specification, Clocks, resets and modes
   * - no beam frame of hop h + 2 is taken before the last output frame of
       hop h
     - interface, Buffering and flow
   * - no reference sample of hop h + 1 is taken before the beam frames of
       hop h - 1 are complete
     - interface, Buffering and flow
   * - ``beam_ready`` is never low for a whole frame period (5,760 cycles)
       while a hop buffer is free; the longest such stall is printed
     - integration notes, Stream alignment
   * - stream and APB controls and ``out_data`` of an offered frame are never
       unknown
     - four-state simulation
   * - after each burst interrupt: ``IRQ_STATUS.BURST`` is set, ``HOPS`` and
       ``STATUS.HOP`` count the hop, ``STATUS.READY`` is 1, reserved bits are 0,
       and ``irq`` falls once the bit is cleared
     - interface, Registers
   * - reads complete in their first access cycle; ``apb_slverr`` is 1 exactly
       on unmapped addresses
     - interface, Timing of accesses
   * - in paced runs with an output that never stalls, each hop's latency is
       at most 46,080 cycles
     - interface, Latency and output timing
   * - a watchdog ends a run with no stream transfer for 600,000 cycles and
       names what the test was waiting for
     -

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
     - Covers
   * - ``+test=conference``
     - conference, 34 hops, paced
     - normal workload; ``FIGURE hop_latency_cycles`` (worst hop),
       ``burst_start_ns`` and ``burst_end_ns`` of hop 33, in which every
       channel adapts; 27 of the 32 constraint partitions and the
       bank-collision assertions; the freeze limit
     - requirements, Hop latency; L3; O3
   * - ``+test=virus``
     - virus, 34 hops, paced
     - power workload; the same figures, burst at hop 33; every constraint
       partition
     - requirements, Virus; L3; O3
   * - ``+test=stalls``
     - conference, first 6 hops, fast
     - random valid gaps on both inputs and ``out_ready`` stalls of up to 400
       cycles across hop boundaries; output in order
     - interface, Output stall across a hop boundary
   * - ``+test=regs``
     - short, hop 0, adaptation off
     - reset value of every register; every writable bit with four patterns;
       reserved bits read 0; RO registers ignore writes without an error; RW1C;
       address bits 1:0 ignored; ``apb_slverr`` on ten unmapped addresses, read
       and write, with no effect; ``irq`` from each enable; an access in the
       first cycle after ``presetn``. Then ``rst_n`` in each ``clk`` cycle
       from 6 before to 11 after the burst interrupt of hop 0 (18 points,
       counted from the offer of its first output frame, with the output
       stalled): IRQ_STATUS.BURST stays set if it was set before the reset,
       is set from 6 cycles after the interrupt's place on, HOPS and STATUS
       read 0 once READY is back, and both outcomes occur. STATUS and HOPS
       are read in turn, back to back, across each of these falls of READY,
       and every read from the first that shows READY low must read 0; the
       first access after ``presetn`` waits at most two ``pclk`` cycles
     - interface, Registers; interface, Requests that meet
   * - ``+test=resets``
     - cfgswitch, fast
     - ``rst_n`` alone in a burst (registers kept, streams restart at sample
       0); ``presetn`` alone between snapshots (defaults, no BURST); ``presetn``
       inside a hold (that hop uses the defaults, set B); ``rst_n`` in each
       ``clk`` cycle from 16 before to 8 after the end of the snapshot hold
       of hop 0 (25 points, counted from the transfer of its last reference
       sample, each after a core reset): a write stalled by the hold
       completes within four ``pclk`` edges, registers kept, no BURST, and
       points ahead of, in and after the hold all occur; the hop after the
       sweep matches set A; both together; each at 80 ns with an access in
       the first cycle after it. Around each ``rst_n`` alone STATUS is read
       back to back across the fall of READY, with the fall at both places
       of the reads' two-cycle rhythm, and must read 0 from the first read
       with READY low
     - interface, Requests that meet; L2; requirements, resets in each cycle
       of a transfer between clocks
   * - ``+test=snapshot``
     - cfgswitch, 8 hops and then 5 after a clear, fast with the last
       reference sample of each hop released by the bench
     - ``presetn`` ahead of the hold, early in it and in its last ``pclk``
       cycle, then in each ``clk`` cycle after it, from before edge 1 to
       after edge 8 (12 points); each hop is judged to the cycle, set B
       before edge 5 and set A after it, and points after edges 4 and 5
       must both occur; registers at their defaults after each ``presetn``
     - interface, Snapshot hold; L2; requirements, resets in each cycle of a
       transfer between clocks
   * - ``+test=wrburst``
     - wrburst, 8 hops, fast
     - every configuration register written inside a burst, 3,000 cycles
       after its snapshot; the following bursts match the model. From hop
       6 on, DELTA is 2^29, which puts the top bit of every bin's
       regularized power at bit 29.
     - interface, APB write during a burst; L2
   * - ``+test=lead``
     - short, first 4 hops twice
     - the reference 100 samples ahead of the beams; after a clear through
       CLEAR the beams 100 frames ahead, and ``rst_n`` alone once they lead
       by 100 frames in hop 1; both sources restart from sample 0 together,
       the beams lead again, and the 4 hops after the restart match the
       model; no sample lost
     - L4; design review, R3
   * - ``+test=tone``
     - tone, 10 hops
     - suppressor on a near-end tone against the model
     - O2
   * - ``+test=dcnyq``
     - dcnyq, 10 hops
     - DC and Nyquist echo in word 0 against the model
     - O4
   * - ``+test=clear``
     - short, first 4 hops
     - CLEAR written inside a burst reads 1 until taken; ``STATUS.READY`` falls
       and rises with ``IRQ_STATUS.READY``; the streams restart at sample 0.
       Then, with the streams stopped, ``rst_n`` in each ``clk`` cycle from
       the completion of a write to CLEAR to 16 cycles after it (17 points):
       the READY interrupt comes 10,752 to 10,764 cycles after the release,
       CLEAR then reads 0 and READY stays high
     - interface, Clear request during traffic; interface, Requests that
       meet; L1
   * - ``+test=freeze``
     - freeze, 12 hops
     - after a clear, far-end speech only; the detector freezes and adapts
       again; the freeze limit against the reference energy of each hop.
       A last clear with FREEZE set in STATUS, read with HOPS in turn from
       three ``pclk`` cycles after the write: STATUS and HOPS read 0 from
       the first read with READY low
     - specification, Double-talk detector

SRAM activity
-------------

The counting checks run only when ``+sram_monitor`` is given. Without it they
are not part of the run, which is the case for all twelve sign-off runs and
for the gate simulations. With it, the run fails unless exactly 14 monitors
are bound, one for each SRAM cell, because a count from fewer cells would
pass for the wrong reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Source
   * - no SRAM is enabled in a cycle without a read or a write
     - interface, Memory activity
   * - between two burst interrupts served in a row, exactly 1,024 reads
       and 1,024 writes of ``u_spec``
     - interface, Memory activity

``make sram-activity`` runs ``+test=lead +sram_monitor`` in the four-state
simulator with the kit's cell and SRAM models, on the RTL and on the placed
netlist, and fails on either.

.. list-table::
   :header-rows: 1

   * - View
     - Monitors
     - Enables without access
     - ``u_spec`` reads, writes
     - Result
   * - RTL
     - 14
     - 0
     - 8,192, 9,747
     - BENCH PASS
   * - placed netlist
     - 14
     - 0
     - 8,192, 9,747
     - BENCH PASS

Both runs together took 29 s.

Each check was seen to fail once on a bad input: a corrupted frame of
``expected.hex`` and of ``expected_b.hex``, a hop equal to neither set, a
line that the case parser does not know, a stand-in design whose first
output came after 48,726 cycles, one that set ``IRQ_STATUS.BURST`` on
``presetn``, and the RTL itself for the output spacing, the stall with a
free hop buffer (at a 16-cycle bound) and unknown controls at the first
edge. The checks added with the reset sweeps and the memory monitor failed
on copies of the RTL changed by hand in the build folder:

.. list-table::
   :header-rows: 1

   * - Change
     - Run and result
   * - guard of the snapshot one core cycle shorter (``aec_cdc``)
     - ``+test=snapshot``: the point after edge 4 gave set A, 128 frames
       against set B
   * - the echo power pass reading ``u_spec`` in every even tick
       (``aec_pass``, mutant 28)
     - ``make sram-activity SRAM_ACTIVITY_RTL=...`` with the changed copy:
       the RTL run failed with 1,044 reads and 1,024 writes of ``u_spec`` in
       each of the six bursts checked
   * - the 512x32 wrapper enabling its SRAM in every cycle
     - ``+test=stalls`` with the monitor: an SRAM enabled in 206,470 cycles
       without a read or a write
   * - none (the monitor left out of the file list)
     - ``+test=lead +sram_monitor``: 0 SRAM monitors bound, 14 expected
   * - a clear request seen during phase A of a clear not taken
       (``aec_seq``)
     - ``+test=clear``: a second clear at 9 of the 17 points, seen as READY
       low after its interrupt or as the interrupt 21,510 cycles after the
       release
   * - IRQ_STATUS cleared while READY is low (``aec_regs``)
     - ``+test=regs``: IRQ_STATUS.BURST cleared by the reset at 11 points

A wrong expected value in a bench copy failed the others: a bound of three
``pclk`` edges for the release of a stalled write (``+test=resets``, 6
errors), and a reference source that keeps running across the core reset
with the beams ahead (``+test=lead``, the watchdog ends the run after
600,000 cycles without output).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
With the twelve runs of the sign-off bench, which has no SRAM monitor, the
draws gave these results:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - mutants caught, all modules
     - 25 of 30 (83.3%), pending with a 'tool:' reason
     - 26 of 30
   * - mutants caught, control logic
     - 16 of 20 (80%), two more proved equivalent
     - 14 of 20
   * - line coverage
     - 98.2% (2,425 of 2,470)
     - 90%
   * - branch coverage
     - 97.4% (1,065 of 1,093)
     - 90%
   * - bench time, twelve runs
     - 20 s
     - 40 s

The figures come from the release 1.2 run (commit a898852). The bench time
varies from run to run and machine to machine: earlier runs read 37 to
56 s, over the 40 s that sign-off asks for.

Mutant 11 (the snapshot guard one cycle shorter) is caught by
``+test=snapshot``, which judges each hop to the ``clk`` cycle of the
interface document's Snapshot hold. The survivors of the draw over all
modules are 16, 19, 21, 28 and 29. Sign-off proved mutant 16 equivalent
and drew another in its place on the RTL before the status read decode was
gated with READY. On the current RTL its proof stops undecided at its CPU
limit, so the mutant counts as a survivor and the draw misses its bar by
one. The miss stands in ``signoff/pending`` with a 'tool:' reason, and the
project's own proof below stands in for the command's.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 16
     - the twiddle table's imaginary part takes the third quadrant's
       value from the second (``index[6]`` stuck at 0 in that compare)
     - proof on the transform engine, below
   * - 19
     - ``aec_pass_return`` shifts its entries with one waiting
     - proof on the module, below
   * - 21
     - no reset of the read register of the 512x32 wrapper in ``u_refm``
     - reasoning and a run, below
   * - 28
     - ``u_spec`` read in every even tick of the echo power pass, where no
       pass uses the data
     - caught by ``make sram-activity``, with 1,044 reads of ``u_spec`` in
       each burst against 1,024
   * - 29
     - ``pass_channel`` loaded in TASK_WAIT instead of TASK_LAUNCH
     - proof on the module, below

The survivors of the control draw are 96, 99, 102 and 106. None of them
changes an output or an SRAM write in any reachable state, for the reasons
below, so no test at the ports can catch them. Mutant 96 is proved so on
its module. The others rest on reasoning, and for 99 and 106 on the stall
count of the twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 96
     - ``operand_load`` of the butterfly stuck at 1
     - proof on the module, below
   * - 99
     - stage 1 of the reciprocal's quotient advances in a stalled cycle
     - ``make engine-stalls`` and reasoning, below
   * - 102
     - the start and FFT terms of ``engine_tail`` in ``aec_seq`` stuck at 0
     - reasoning, below
   * - 106
     - the step unit's ``length_aligned`` advances in a stalled cycle
     - ``make engine-stalls`` and reasoning, below

* Mutant 96 loads the operand stage of the butterfly in every advancing
  cycle. Each extra load has ``operand_direct`` low, so it never writes the
  twiddled terms. It rewrites the operand and product stages, and two
  advancing cycles later the sum register, which only the rounding stage
  reads. With late operands only (forward transforms and the first two
  passes of the inverse), the true loads in phases 7, 0, 1 and 2 write the
  sum register at the end of phases 1 to 4, and the rounding reads it in
  phases 2 to 5. The extra loads in phases 3 to 6 write it at the end of
  phases 5, 6, 7 and 0, and the true write at the end of phase 1 replaces it
  before the next read. In the later passes of the inverse transform the
  extra loads fall in phases 7 to 2 and would write the sum register at the
  end of phases 1 to 4, where the butterfly sum writes it in the same cycle
  and takes precedence. Extra loads at the end of a command leave values in
  the pipeline, which the first true write of the next command replaces
  before its first read. The result register, which alone leaves the
  butterfly, is therefore the same in every cycle. A proof on ``aec_fft``
  (``make proofs``, SymbiYosys with ``smtbmc`` and Yices, about 8 minutes)
  takes every input free after a reset in the first cycle, stalls and
  restarts included, and shows that every output of the two copies is
  equal in every cycle. The miter states the argument above as invariants,
  which are proved with it: every register outside the butterfly is equal,
  the operand and product stages are equal after a true load, and the sum
  register is equal whenever the rounding stage reads it. Each wide product
  is replaced by a free value that both copies share when their factors are
  equal, so the proof holds for any multiplier and no solver has to compare
  two multipliers. The widest adder left is 36 bits. The same miter was also
  proved once with z3 at induction depth 1, outside the target, in 22
  minutes (``runs/2026-12-25-after-release.rst``).
  The harness fails on a second patch that drops the butterfly's phase-2
  load.
* Mutant 102 drops ``engine_launch``, ``fft_start``, ``pass_start`` and
  ``fft_busy`` from the condition that reloads the engine clock's tail
  count. ``TASK_LAUNCH`` and ``pass_busy`` still reload it, so the tail
  still covers the pass unit's write pipeline after ``pass_done``. After a
  transform the count has run out, so the engine clock stops in the cycle
  after ``fft_busy`` falls. The transform issues its last read and its last
  write while ``fft_busy`` is high, so nothing is lost; its ``done`` flag
  stays high while the clock is stopped. The sequencer reads ``fft_done``
  only in ``TASK_RUN`` of a transform command, and every command passes
  through ``TASK_LAUNCH``, whose clock edge clears the flag first. The pass
  unit runs on the same clock and loses the same 15 edges after each
  transform. It is idle through the transform, so its pipelines (step,
  suppression and detector units, which advance while idle) have taken
  their idle inputs for over 1,280 edges by then. That the 15 further edges
  change none of them is not shown beyond this, and no proof covers the
  mutant: a sound harness needs the clock gate of both units and was judged
  out of reach.
* Mutants 99 and 106 let a register of the step unit advance in a cycle in
  which the pass unit stalls (an engine access to a work memory that a lane
  uses in the same cycle, see the specification, Schedule). Mutant 99
  changes stage 1 of the reciprocal's quotient only, and 106 changes
  ``length_aligned``. Both are pipeline stages that every advancing cycle
  overwrites. A stall in another pass (the output pass stalls) can still
  leave a difference in the registers behind them (the reciprocal's output,
  ``g_re_r``, ``g_im_r``, ``shift_r`` and ``length_shift_r``), because these
  load only on some ticks and hold while the pass unit is idle. The step
  pass rewrites each of them in its own first ticks, before its first write
  to ``u_refm`` at tick 25. A mutant therefore differs in an SRAM write or
  an output only if the step and suppression pass itself stalls. The data
  pin of ``u_refm`` can differ in a cycle without a write, since the step
  pass drives ``g_word`` on it in every tick. The lanes use the work
  memories only in their filter, convert and subtract passes. In the
  schedule the step pass of ``P(c)`` waits for ``U(c-1)``, so it meets
  ``K(c-1)``, which uses the other memory, and the subtracts follow every
  engine chain. The filters, which run back to back from the start of the
  burst, meet the step passes only on the other memory. ``make
  engine-stalls`` binds a probe to the RTL in every one of the twelve runs,
  counts the stalled cycles of each pass and fails where a step pass
  stalls. It found none: the output pass stalls (36 to 176 cycles a run),
  the step pass never, and the closest lane access to a step pass's memory
  lies 147 cycles from the pass. With ``+stall_probe_pass=5`` the probe
  judges the output pass and fails, as it should. The check rests on the
  twelve runs and on the reasoning above, not on a proof. Proofs of the
  step unit and the reciprocal against these mutants hold only with the
  stall input tied off, where the mutants equal the design, so they are not
  kept.

Mutants 16, 19, 21 and 29 change no output and no SRAM pin:

* Mutant 16 changes the twiddle table only at indices of 192 and above.
  The engine forms the index from its operand registers, and no value of
  them gives more than 186. A proof on ``aec_fft`` (``make proofs``,
  SymbiYosys with ``smtbmc`` and yices, closed by induction at depth 4)
  takes every input free after a reset in the first cycle and shows that
  the design's table and the mutant's give the same value at the index
  that the engine forms in every cycle. The same harness fails on a second
  patch that inverts the first quadrant's imaginary part.

* Mutant 19 makes ``aec_pass_return`` shift its entries when a return
  arrives in the cycle of a take with none waiting, as it does with two
  waiting. A proof on the module (``make proofs``, SymbiYosys with
  ``abc pdr``, a miter of the module against its mutant with 4-bit data)
  shows that the output data never differ, under the module's own two
  assertions (no take without data, no overflow), which every run checks.
  The mutant is made from the RTL by a patch in ``tests/formal``, and the
  same harness fails on a second patch that leaves the older entry in
  place on a take.
* Mutant 21 drops the reset of the read register of the 512x32 wrapper in
  ``u_refm``. That register loads the SRAM output on every edge, so it
  differs only while ``rst_n`` is low and in the first cycle after. Every
  user takes it only two cycles after its own read (the lanes through
  ``refm_back_2``, the pass unit through its return buffer, which counts
  issued reads from reset), and no read is issued in reset or in that
  cycle. A copy of the RTL without the reset in the build folder passed all
  twelve runs from a random start.
* Mutant 29 turns the test of TASK_LAUNCH into a test of TASK_WAIT in the
  load of ``pass_channel`` alone. The mutant loads ``pass_channel`` in every
  TASK_WAIT cycle with a pass command waiting and never in TASK_LAUNCH, so
  the register can differ from the design's in a TASK_LAUNCH cycle.
  ``pass_channel`` drives only the pass unit's ``channel``, which the unit
  copies only in a cycle with ``pass_start`` high (that term also holds the
  unit's gated clock on), and
  TASK_LAUNCH follows TASK_WAIT with the same ``engine_channel``. A proof on
  ``aec_seq`` (``make proofs``, SymbiYosys with ``smtbmc`` and z3, closed by
  induction at depth 1 in about 20 s) takes every input free after a reset
  in the first cycle and shows that every other output and every register
  but ``pass_channel`` are equal in the two copies in every cycle, and
  ``pass_channel`` in every cycle with ``pass_start`` high. The same
  harness fails on a second patch that moves ``pass_clear`` to the next
  phase of the memory clear.

Not checked
-----------

* The lead of up to 120 samples without a stall beyond the hop buffer holds
  at the 16 kHz rate; the runs feed faster and check only that nothing is
  lost.
* The taps 128 to 255 after the constraint (O1) are inside the block; the
  model's ``constraint`` case is not among the twelve runs, and the long runs
  check the outputs instead.
* ``IRQ_STATUS.BURST`` within eight pclk cycles of the burst end, and
  whether ``IRQ_STATUS.READY`` is set after ``presetn`` alone, are not judged.
* Around the end of a burst, a core reset may leave IRQ_STATUS.BURST set or
  not. The run checks that a bit already set stays set and that both
  outcomes occur, but not at which cycle the outcome changes, because the
  end of the burst is not seen at the ports.
* The synchronizers' extra cycle in silicon near the boundary of Snapshot
  hold is not simulated. Every simulated reset edge lies 1 ns or more from
  both clocks' edges.
* Memory accesses are counted only in the lead run of ``make
  sram-activity``, on the RTL and the placed netlist. The ``u_spec`` count
  is the only access count, and the other memories are held only to no
  enable without a read or a write.
* ``out_data`` while ``out_valid`` is low.
* The frame spacing check holds every frame of a hop to four cycles after the
  one before, without the six cycles that the interface allows after the
  third frame taken once ``out_ready`` rises. That wait comes only when beam
  frames take turns on ``u_samp`` in the same cycles. Every run passes, so
  none met it, but a run that did would fail although the design is right.
* The scan ports and the test modes are left to the scan shift simulation of
  the final netlist and to timing in shift and capture mode.
* The memory clear's power (L1) and the burst powers are left to the power
  comparison on the final netlist, and the chain lengths (L5) to the
  floorplan and scan scripts.
