aec: verification
=================

The block is verified at its ports by one self-checking testbench, ``aec_tb``,
written from the interface document and the specification without reference
to the RTL. Every output frame is compared bit for bit with the reference
model's vectors in ``tests/cases``. The bench drives the design through its
ports alone and never looks inside it. The same sources run in Verilator and
in the four-state simulator.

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

``clk`` runs at the period given by ``+period_ns`` (10.85 ns by default) and
``pclk`` at 20 ns, from a phase drawn from ``+seed``. Each reset is held for
exactly 80 ns, four cycles of the slower clock, and is released away from
the edges of both clocks so that every simulator sees the same first cycle.
Both sources offer sample 0 while the core is in reset, so every release of
``rst_n`` is followed by a transfer request in its first cycle, and the first
APB access after every release of ``presetn`` starts in its first cycle.

A case directory holds ``case.txt`` (``hops``, ``pace``, ``write`` and
``write_at`` lines), ``beams.hex``, ``ref.hex`` and the expected output
(``expected.hex``, or ``expected_a.hex`` and ``expected_b.hex`` for a
configuration switch). A case with a pace offers frame ``i`` no earlier than
``i * pace / 128`` cycles after the stream starts, so its hops are at least
one burst apart. A case without one is fed as fast as the block accepts.

The snapshot hold is found from outside: the bench writes ``IRQ_ENABLE``
with its own value back to back, and the first write that waits marks the
hold, which is over when that write completes.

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
       ``burst_start_ns`` and ``burst_end_ns`` of hop 33; every constraint
       partition and the bank-collision assertions; the freeze limit
     - requirements, Hop latency; L3; O3
   * - ``+test=virus``
     - virus, 34 hops, paced
     - power workload; the same figures, burst at hop 33
     - requirements, Virus; L3; O3
   * - ``+test=stalls``
     - conference, first 6 hops, fast
     - random valid gaps on both inputs and ``out_ready`` stalls of up to 400
       cycles across hop boundaries; output in order
     - interface, Output stall across a hop boundary
   * - ``+test=regs``
     - short, hop 0
     - reset value of every register; every writable bit with four patterns;
       reserved bits read 0; RO registers ignore writes without an error; RW1C;
       address bits 1:0 ignored; ``apb_slverr`` on ten unmapped addresses, read
       and write, with no effect; ``irq`` from each enable; an access in the
       first cycle after ``presetn``
     - interface, Registers
   * - ``+test=resets``
     - cfgswitch, fast
     - ``rst_n`` alone in a burst (registers kept, streams restart at sample
       0); ``presetn`` alone between snapshots (defaults, no BURST); ``presetn``
       inside a hold (that hop uses the defaults, set B); ``rst_n`` inside a
       hold (the stalled write completes, registers kept); both together; each
       at 80 ns with an access in the first cycle after it
     - interface, Requests that meet; L2
   * - ``+test=snapshot``
     - cfgswitch, twice with a clear between, fast with the last reference
       sample of each hop released by the bench
     - ``presetn`` at each pclk offset from W + 5 cycles ahead of the end of
       the hold (W its length, 4 cycles in the present RTL) to 5 after it; every hop equals set A or set B in full; set B
       whenever ``presetn`` falls before the hold ends, set A from 8 cycles
       after; registers at their defaults after each ``presetn``
     - L2; requirements, resets in each cycle of a transfer between clocks
   * - ``+test=wrburst``
     - wrburst, 8 hops, fast
     - every configuration register written inside a burst, 3,000 cycles
       after its snapshot; the following bursts match the model. From hop
       6 on, DELTA is 2^29, which puts the top bit of every bin's
       regularized power at bit 29.
     - interface, APB write during a burst; L2
   * - ``+test=lead``
     - short, first 4 hops twice
     - the reference 100 samples ahead of the beams, then after a clear
       through CLEAR the beams 100 frames ahead; no sample lost
     - L4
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
       and rises with ``IRQ_STATUS.READY``; the streams restart at sample 0
     - interface, Clear request during traffic; L1
   * - ``+test=freeze``
     - freeze, 12 hops
     - after a clear, far-end speech only; the detector freezes and adapts
       again; the freeze limit against the reference energy of each hop
     - specification, Double-talk detector

Each check was seen to fail once on a bad input: a corrupted frame of
``expected.hex`` and of ``expected_b.hex``, a hop equal to neither set, a
line that the case parser does not know, a stand-in design whose first
output came after 48,726 cycles, one that set ``IRQ_STATUS.BURST`` on
``presetn``, and the RTL itself for the output spacing, the stall with a
free hop buffer (at a 16-cycle bound) and unknown controls at the first
edge.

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
* ``rst_n`` is asserted inside one snapshot hold, not in every cycle of it.
* The end of the snapshot guard is not judged to the cycle. A ``presetn``
  that falls between the end of the hold and 8 pclk cycles after it may give
  either set, because the specification places the guard four core cycles
  after the internal acknowledge falls and leaves free both the pclk edge of
  that fall and whether the fourth cycle is included.
* A reset of the core alone is tested with both streams level; the case of
  the beams leading the reference by many frames at the moment of the reset
  is covered by the restart rule of the interface document, not by a run.
* ``out_data`` while ``out_valid`` is low.
* The scan ports and the test modes are left to the scan shift simulation of
  the final netlist and to timing in shift and capture mode.
* The memory clear's power (L1) and the burst powers are left to the power
  comparison on the final netlist, and the chain lengths (L5) to the
  floorplan and scan scripts.
