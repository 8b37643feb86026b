aec: design review
==================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and saw only the requirements and the plan.
A second review of the plan added the cases R1 to R4. Each row gives the
failing case, its severity, the change made (or the reason for none) and the
test or run that covers it. A test marked *open* does not exist yet or has
not passed; the README lists those items.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Constraining one partition's fresh gradient per hop and adding the raw
       gradient in the other 31 hops lets the wrap part of every partition
       grow; a float model gave 29 dB of ERLE against 83 dB for a constrained
       filter.
     - high
     - At partition ``q = h mod 32`` the updated coefficients go through a
       slot, the engine keeps taps 128 to 255, and the lanes subtract that
       wrap part from the 32-bit coefficients.
     - ``model/study_constraint.py``: 0.7 dB from a fully constrained float
       filter with the near-end noise 40 dB below the echo, but 3.6 dB at
       60 dB, where the transform's stage-shift rule limits the model
       (*open*); taps 128 to 255 at -41.8 dB after 40 hops; bench runs ``test=conference`` and ``test=virus``
       (over 33 hops, bit-exact against the model)
   * - O2
     - A zero-phase per-bin gain on the zero-padded error wraps at the hop
       edges: several dB of envelope ripple on a steady tone.
     - medium
     - Gain smoothed over three bins; the ripple is stated as a property of
       the suppressor. Overlap-add would add a hop of delay, which the
       latency limit forbids.
     - ``model/study_ripple.py``; bench run ``test=tone``
   * - O3
     - The constraint pass at one read a cycle meets its own write-backs in
       the single bank that holds partition ``q``.
     - low
     - Subtract pass alternates reads and writes (256 cycles); a lane starts
       a pass only with its write pipeline empty.
     - collision assertions in the SRAM wrappers and lanes, live in every
       bench run; ``model/schedule.py``
   * - O4
     - Bin 128 had no home, and word 0 multiplied as complex mixes DC and
       Nyquist.
     - low
     - Word 0 holds bins 0 and 128 and is multiplied in a real-pair mode.
     - ``model/study_dcnyq.py``; bench run ``test=dcnyq``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Clearing all nine deep macros every cycle draws about twice the burst
       power, outside the sign-off power window.
     - high
     - The clear writes at most two deep macros a cycle (10,752 cycles).
     - ``make power-compare``: the clear window's power against the virus
       burst's on the final netlist with extracted parasitics (first routed
       netlist: 11.2 mW against 36.7 mW)
   * - L2
     - A reset of one domain alone left the core and the register file
       disagreeing; writes during a burst reached some channels only.
     - medium
     - One snapshot of the whole register set at each burst start, held idle
       in either reset and retaken if cut short.
     - bench runs ``test=resets`` and ``test=wrburst``
   * - L3
     - The bench's hop spacing was undefined; a virus burst before the ring
       fills understates the lanes' switching.
     - medium
     - The latency limit holds for hops at least 46,000 cycles apart; the
       power runs measure a burst at hop 33 or later.
     - bench runs ``test=conference`` and ``test=virus`` (``FIGURE
       burst_start_ns`` after hop 32, ``FIGURE hop_latency_cycles``)
   * - L4
     - The reference could not lead the beams, because its transform waited
       for the beams.
     - medium
     - The reference transform runs once its hop is stored and the previous
       burst has ended.
     - bench run ``test=lead``
   * - L5
     - Eight equal chains and one APB chain cannot both hold.
     - low
     - Seven clk chains within 10% and one shorter pclk chain.
     - ``make check-floorplan`` on the placed layout: seven clk chains of
       938 to 939 flops and one pclk chain of 213, each of one domain

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The size bar is three times the planned size.
     - medium
     - None: the bar catches gross errors only; the size is met by choosing
       ``LANES``.
     - first synthesis at both ``LANES`` values, recorded in the run records
   * - B2
     - Insertion delay, skew and the supply taps are not in the limits.
     - medium
     - The project's clock script measures every sink; the taps are given as
       power sources.
     - ``make clock-check`` on the final layout, every mode at both corners
       (release 1.2: 2.807 ns and 0.462 ns at the slow corner, 1.289 ns and
       0.250 ns at the fast corner, within the limits); sign-off's IR check
       fed at the four taps (release 1.2: 0.43% on VDD and 0.61% on VSS,
       7.37 mV)
   * - B3
     - A lane does not fit the channel under its cluster.
     - medium
     - Lane cells may spread into the nearer strip end at about 65% density.
     - density map after global placement; global-route congestion of the
       first full pass (37 tracks over on 33 gcell edges, none at the gaps
       or the channel's mouths; detailed routing clean)
   * - B4
     - SRAM clocks balanced with the registers leave 0.70 ns of read margin
       and need about 1 ns of hold.
     - medium
     - Each SRAM clock pin is clocked 0.2 to 0.4 ns ahead of its registers.
     - slow and fast timing after the tree (release 1.2: met in every mode,
       hold +0.067 ns); ``make sram-lead`` on sign-off's parasitics
       (release 1.2: all 14 SRAMs lead their registers by 0.211 to
       0.387 ns)
   * - B5
     - 124 pins do not fit a 60 um gap with halos.
     - low
     - Gaps of about 100 um, pins on Metal2 and Metal4, stream interfaces at
       the gap mouths.
     - pin-placement log; global-route congestion at the gaps (no
       overflow there in the first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a clear, with far-end speech only, the error equals the near-end
       signal, which the energy test reads as double talk; the coefficients
       stay zero and the freeze never ends. An echo path change does the
       same.
     - high
     - With the reference active a freeze lasts at most ``FREEZE_MAX - 1``
       hops, then one hop adapts.
     - ``model/study_recovery.py``; bench run ``test=freeze``
   * - R2
     - Bin 128 normalized by bin 127's power diverges on an 8 kHz reference
       tone, where bin 127 holds no power.
     - high
     - Bin 128 has its own smoothed power ``P128`` in a register.
     - ``model/study_recovery.py`` (full-scale 8 kHz tone); bench run
       ``test=dcnyq``
   * - R3
     - A reset of the core alone, with the beams leading the reference, pairs
       beam frames with later reference samples, so the direct echo lies
       ahead of its reference.
     - medium
     - After ``rst_n`` or a clear both streams restart at position 0 and
       both sources must restart from the same sample time; READY and its
       interrupt tell software.
     - bench runs ``test=resets`` (core reset in mid-traffic, both streams
       restarted aligned) and ``test=lead`` (``rst_n`` alone with the beams
       100 frames ahead, then both sources restarted together)
   * - R4
     - ``presetn`` asserted at the core's capture edge gives a mixed
       configuration that the core takes as complete.
     - medium
     - The core uses a snapshot only if the APB domain was seen out of reset
       from the request until four cycles after the acknowledge fell.
     - bench run ``test=snapshot``

Clock trunk review
------------------

The changed clock tree section of the physical design document was reviewed
against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Nothing times the layout after the clock ECO, whose leaf moves exceed
       the 0.1 ns hold margin.
     - high
     - Hold repaired with 0.16 ns; the ECO runs before sign-off timing.
     - sign-off slack on the ECO database, every mode at both corners
       (hold +0.067 ns, release 1.2 run of commit a898852)
   * - C2
     - The read budget leaves out clock OCV where an SRAM and its capture
       registers split at the root.
     - medium
     - The physical design document derates the read budget for OCV below
       the root (0.24 ns), which leaves 0.66 ns at the lower edge of the
       lead window.
     - sign-off setup slack with 5% OCV, every mode at the slow corner
   * - C3
     - No clock slew check; delay cells drive subtrees; the north run has
       no repeater.
     - medium
     - The north run is 731 um by design; slew is limited by Liberty.
     - sign-off electrical (passed in the release 1.2 run; its first run
       had one data net over the slew limit, which the clock ECO now
       buffers)
   * - C4
     - The ECO's legalization and partial routing can leave shorts or
       antenna faults, and its loop may stop unsettled.
     - medium
     - Fillers removed and placed again, antennas checked each round.
     - sign-off routing, antenna and DRC (passed, release 1.2 run of commit
       a898852)
   * - C5
     - Hold on scan paths across trunks in shift mode.
     - medium
     - Repair runs with scan_en free in the flow constraints.
     - sign-off hold in shift at the fast corner (passed)
   * - C6
     - No pclk tree or scan clocking stated.
     - medium
     - pclk is built by the tree builder; chains hold one domain each.
     - sign-off clocks; scan shift simulation
   * - C7
     - Shift clock source not stated.
     - medium
     - Shift is clocked through ``clk`` (plan, Clocks, resets and modes).
     - clock check in shift mode (2.562 ns)
   * - C8
     - The gates' clock pins at the root do not meet the skew limit.
     - low
     - They are inner nodes; skew counts register and SRAM clock pins.
     - none
   * - C9
     - No fast-corner or scan-mode figures.
     - low
     - Figures added for every mode at both corners.
     - ``make clock-check``
   * - C10
     - The insertion figure did not match the spread's latest register.
     - low
     - Figures now taken from one build.
     - clock trunk run record
   * - C11
     - The three trunks share node positions.
     - low
     - Legalization separates them; the leaves are evened afterwards.
     - none
