aec: interface
==============

The block has three streams on the core clock ``clk``, an APB slave on
``pclk``, an interrupt and the test ports. All outputs are driven from
registers, except ``apb_rdata`` and ``apb_slverr``, which are decoded from the
registered address phase, and ``scan_out``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 92.16 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``beam_valid``, ``beam_ready``
     - in, out
     - 1, 1
     - clk
     - beam frame handshake
   * - ``beam_data``
     - in
     - 96
     - clk
     - beam ``n`` in bits ``24n+23:24n``, 24-bit signed
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - clk
     - reference sample handshake
   * - ``ref_data``
     - in
     - 24
     - clk
     - reference sample, signed
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - clk
     - output frame handshake
   * - ``out_data``
     - out
     - 96
     - clk
     - cancelled channel ``n`` in bits ``24n+23:24n``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - pclk
     - APB completion and error
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, test clock
     - test controls; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - test clock
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

Streams
-------

A transfer takes place on a rising edge of ``clk`` where valid and ready are
both high. A source may raise valid at any time and must hold valid and data
until the transfer; ready may rise and fall at any time, and does not wait
for valid. The output stream keeps ``out_valid`` and ``out_data`` until the
transfer. A clear that is taken withdraws it, as ``rst_n`` does.

Samples are counted from the end of the last reset or clear. Beam frame
``i`` and reference sample ``i`` belong to hop ``floor(i / 128)``, at
position ``i mod 128``. Output frame ``i`` carries the cancelled samples of
beam frame ``i``; output frames leave in order, one per transfer, with no
frame lost or repeated.

Because the stream positions restart at zero after ``rst_n`` and after a
clear, both sources must restart from the same sample time: the first beam
frame and the first reference sample offered after either event must be
taken at the same instant of the far-end and near-end signals. A source that
keeps running across a reset of the core alone would shift the two streams
against each other, and the echo could then lie ahead of its reference,
where a causal filter cannot cancel it. ``STATUS.READY`` and
``IRQ_STATUS.READY`` tell software that a reset or clear has ended, so that
it can restart both sources.

Buffering and flow
~~~~~~~~~~~~~~~~~~

The beam side has two hop buffers. Frames of hop ``h + 1`` are accepted while
hop ``h`` is processed. ``beam_ready`` falls when both buffers hold frames
that are not yet sent out, and rises as soon as the oldest hop's last output
frame has been transferred. A stalled output stream therefore stalls the
beams once the next hop is complete, and never loses a frame.

A beam frame takes two writes of ``u_samp``, so ``beam_ready`` accepts at
most one frame every three cycles. ``beam_ready`` and ``ref_ready`` also fall
for up to a few hundred cycles while the engine's passes hold the sample or
reference memory, which a source at the 16 kHz rate never notices.

The reference side holds two hops of samples. Samples of hop ``h + 1`` are
accepted once the reference transform of hop ``h`` has read hop ``h - 1``'s
samples. That transform waits for the memory clear and the burst of hop
``h - 1`` to end, so the samples of hop 1 are accepted only after READY
rises.

The two streams may run apart. The reference may lead the beams by up to 120
samples and the beams may lead the reference by up to 120 frames without
either stream being stalled beyond its own hop buffer, provided the hops
come at the 16 kHz rate (737,280 core cycles a hop). A larger lead is
absorbed by flow control and never loses or reorders a sample.

Latency and output timing
~~~~~~~~~~~~~~~~~~~~~~~~~

For hops at least 46,000 cycles apart and an output that never stalls, the
first output frame of hop ``h`` is offered at most 46,080 cycles after the
later of the last beam frame and the last reference sample of hop ``h`` is
taken. Hops closer together are not covered, because the reference transform
of hop ``h + 1`` waits for the burst of hop ``h`` to end. Each output frame
needs two reads of ``u_samp``, and the output takes turns with the beam input
on that memory, so while ``out_ready`` stays high frame ``i + 1`` of a hop
is offered at most four cycles after frame ``i`` was taken, and up to 134
cycles while an error or output pass of the engine holds ``u_samp``. The
output runs at one frame every two cycles while no engine pass holds
``u_samp`` and no beam frame is taken from eight cycles before the transfer
of frame ``i`` until frame ``i + 1`` is offered. Where frame ``i`` is one of
the first three frames taken after ``out_ready`` rises, the four-cycle and
two-cycle figures are six and four cycles.

Registers
---------

Every register is 32 bits wide at a word address. Reserved bits read as 0 and
ignore writes. A read or write to an unmapped address completes with
``apb_slverr`` high and no effect; a write to a read-only register is ignored
without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0005
     - [0] ADAPT_EN, [1] FORCE_ADAPT, [2] SUPP_EN
   * - 0x004
     - CLEAR
     - RW
     - 0x0000_0000
     - [0] write 1 to request a memory clear; reads 1 while the request is
       pending
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] READY (core out of reset and clear), [7:4] FREEZE of channels 0
       to 3 in the last burst, [31:16] HOP, the low 16 bits of HOPS
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] BURST (a burst ended), [1] READY (READY rose)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [1:0] enables of IRQ_STATUS bits; ``irq`` is high while any enabled
       bit is set
   * - 0x014
     - MU
     - RW
     - 0x0000_0800
     - [15:0] step size, ``mu = MU / 65536``
   * - 0x018
     - DELTA
     - RW
     - 0x0000_0400
     - [31:0] regularization added to the reference power
   * - 0x01C
     - SMOOTH
     - RW
     - 0x0000_0205
     - [3:0] PSHIFT, reference power smoothing; [11:8] SSHIFT, spectra
       smoothing
   * - 0x020
     - DTD
     - RW
     - 0x0202_0080
     - [8:0] DTD_THRESH (256 = 1.0), [19:16] DTD_HANG, [31:24] FREEZE_MAX
   * - 0x024
     - REF_MIN
     - RW
     - 0x0000_0010
     - [31:0] reference activity threshold
   * - 0x028
     - SUPP
     - RW
     - 0x1000_0000
     - [15:0] BETA, signed log2 of beta in 8.8; [30:16] FLOOR, gain floor
       (32768 = 1.0)
   * - 0x02C
     - HOPS
     - RO
     - 0x0000_0000
     - [31:0] hops processed since the last core reset or clear; after
       ``presetn`` alone, 0 until the next burst ends
   * - 0x030
     - ID
     - RO
     - 0x0AEC_0100
     - block identifier

Timing of accesses
~~~~~~~~~~~~~~~~~~

An access completes in its first access-phase cycle (``apb_ready`` high)
unless it is a write while a snapshot holds the register set, in which case
``apb_ready`` stays low until the hold ends. Reads never wait, except an
access whose setup phase falls in the first two ``pclk`` cycles after
``presetn`` is released. It completes with its own address once the APB
reset synchronizer has released, after at most two wait states. While
``presetn`` is low, ``apb_ready`` is low.

Status registers (STATUS.FREEZE, STATUS.HOP, HOPS) are copied from the core
at the end of each burst, and IRQ_STATUS.BURST is set within eight ``pclk``
cycles of that end; a reset of either domain never sets it. STATUS.READY
follows the core through a synchronizer, and IRQ_STATUS.READY is set when it
rises. After ``rst_n`` is released, READY rises and IRQ_STATUS.READY is set
10,752 to 10,764 ``clk`` cycles later.

Snapshot hold
~~~~~~~~~~~~~

Ahead of each burst the core takes a snapshot of the register set, and the
register file holds the set while it does. A write during the hold waits
with ``apb_ready`` low. The hold ends at the ``pclk`` edge at which
``apb_ready`` rises for such a write, and the write completes one ``pclk``
cycle later.

The snapshot is used only if ``presetn`` stays high until the fifth rising
edge of ``clk`` after the ``pclk`` edge that ends the hold. The edges are
counted from 1, the first rising edge of ``clk`` after that ``pclk`` edge.
Otherwise the snapshot is taken again once ``presetn`` is released, and the
burst uses the registers as they are then, which are the reset values unless
they have been written since.

.. list-table::
   :header-rows: 1

   * - ``presetn`` asserted
     - The burst uses
   * - before the hold or inside it
     - the repeated snapshot
   * - after the hold ends, before ``clk`` edge 5
     - the repeated snapshot
   * - after ``clk`` edge 5
     - the snapshot taken in the hold

The boundary is exact in simulation. In silicon the synchronizers may see a
``presetn`` that falls within a setup or hold time of ``clk`` edge 5, or a
hold end within one of ``clk`` edge 1, one cycle later, so either outcome can
occur there.

Memory activity
---------------

The memories are the kit's single-port SRAMs, one instance each under the
names that the specification gives them (Control, Memory priorities). An SRAM is enabled (``A_MEN`` high) only in a cycle
in which it is read or written. The spectra memory ``u_spec`` is written by
the memory clear, and in each burst the echo power pass and the step and
suppression pass of each channel read and write each of its 512 words once:
exactly 1,024 reads and 1,024 writes a burst. It is idle between bursts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write during a burst
     - The running burst keeps the configuration of its snapshot. The write
       applies from the first burst whose snapshot hold starts after the
       write completes. A write that arrives during a hold waits for the hold
       to end and applies from the next burst.
   * - Clear request during traffic
     - The request is taken when no burst runs. Buffered samples and frames
       not yet sent are dropped, the streams stop while the clear runs, and
       positions restart at zero.
   * - ``rst_n`` in any cycle of a snapshot, from the request until the
       core accepts the snapshot
     - The core half returns to idle, and the register file sees the
       request fall and ends its hold. A write stalled by the hold completes
       at the latest at the fourth rising ``pclk`` edge after ``rst_n`` is
       asserted. The registers keep their values. After the memory clear the
       next burst takes a new snapshot.
   * - ``presetn`` during a snapshot
     - The register half returns to idle and its registers to their
       defaults. Whether the burst keeps the snapshot follows Snapshot hold.
       A snapshot taken again waits for ``presetn`` to be released, and the
       burst waits for it.
   * - ``rst_n`` in any cycle of a clear request, from the write to CLEAR to
       the end of its handshake
     - The memory clear that follows the reset serves the request. READY
       rises once, at the time given in Timing of accesses, CLEAR reads 0
       from then on, and no second clear follows.
   * - ``rst_n`` in any cycle around the end of a burst, while its status
       crosses
     - IRQ_STATUS.BURST is set for that burst if the register file saw its
       status before the reset, and not set otherwise. A bit already set
       stays set. HOPS, STATUS.HOP and STATUS.FREEZE read 0 from the fall of
       READY on, and the next burst sets IRQ_STATUS.BURST again.
   * - ``presetn`` in any cycle of a clear request, from the write to CLEAR
       to the end of its handshake
     - The clear runs once or not at all. CLEAR reads 0 after the reset, and
       a request written after the reset runs one clear.
   * - Both resets together
     - Each domain resets; the first burst after the clear uses the register
       defaults, or the values written before its snapshot.
   * - Output stall across a hop boundary
     - Frames stay in order; the beams stall once both hop buffers are
       taken; no frame is lost.
   * - Reference leading or trailing the beams
     - Each stream is stored independently; the burst of hop ``h`` waits for
       both. See Buffering and flow.
   * - Two lanes or the engine on one memory
     - Each memory has a fixed priority order (lanes before the engine on the
       work memories, lane 0 on even and lane 1 on odd cycles at the ring);
       the results do not depend on it.
