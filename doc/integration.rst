aec: integration notes
======================

The aec block sits in the audio subsystem between the beamformer to the
north and the transmit mixer to the south. It is delivered as a hardened
macro with its GDS, LEF abstract, Liberty views at the slow, typical and fast
corners, gate-level netlist, SPEF and the SDC of each mode. The ports are
listed in the interface document, and their placement is given by the LEF.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
     - Neighbour
   * - Beams
     - north, over the gap between ``u_samp`` and ``u_ring``
     - 4.9 ns in and out
     - beamformer
   * - Reference, output
     - south, over the gap between ``u_refm`` and ``u_work0``
     - 4.3 ns (reference) and 4.9 ns (output), in and out
     - transmit mixer and far-end path
   * - ``clk``, ``rst_n``
     - north, middle
     -
     - audio clock and reset
   * - APB, ``irq``
     - west end
     - 10 ns in and out on ``pclk``
     - subsystem controller
   * - Test
     - west end
     - 16 ns in shift and capture
     - chip test controller

Budgets count from the mean clock arrival at the block's registers, with an
``sg13g2_buf_2`` driving and 10 fF loading each port. In shift and capture
every port is held to 16 ns at the 25 MHz test clock.

Supply
------

Supply enters only at four taps per rail from the chip's TopMetal2, at
``x = W (2i + 1) / 8`` (``i = 0 .. 3``) on the centre line of the block. The
block uses Metal1 to Metal5 for signals and Metal1, Metal5 and TopMetal1 for
its grid; TopMetal2 belongs to the chip. The static drop inside the block is
held to 24 mV at 1.25 times the virus power, so the chip's own drop to the
taps comes on top of it.

Clocks and resets
-----------------

``clk`` (92.16 MHz, 1,920 times the 48 kHz frame clock) and ``pclk``
(50 MHz) are asynchronous. The block's clock insertion delay is at most
3.0 ns and its skew at most 0.6 ns, to match the neighbours.

Each reset must be held for at least four cycles of the slower clock. After
``rst_n`` the block clears its memories for 10,752 cycles; the streams
accept transfers after the first 512 of them.

Stream alignment
----------------

The block pairs beam frames and reference samples by their count since the
last reset or clear. After ``rst_n``, or a clear through the CLEAR register,
both sources must restart from the same sample time, so that beam frame 0
and reference sample 0 are taken at the same instant. Software learns that
the block is ready from ``STATUS.READY`` and ``IRQ_STATUS.READY``. A source
that runs on across a core reset shifts the streams against each other, and
the echo may then lie ahead of its reference, where it cannot be cancelled.

At the 16 kHz rate the reference may lead the beams by up to 120 samples,
and the beams may lead the reference by up to 120 frames, without either
stream stalling beyond its hop buffer. A larger lead stalls the leading
stream; no sample is lost or reordered.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In test mode the SRAMs
are disabled, the reset synchronizers are bypassed and the clock gates are
enabled by ``scan_en``. ``scan_out`` is 0 while ``test_mode`` is 0.
