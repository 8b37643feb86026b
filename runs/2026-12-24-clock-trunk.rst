Clock trunk and clock ECO
=========================

The stock tree from one root buffer gave 0.714 ns of skew over every clk sink
at the slow corner in the last sign-off build, and no SRAM had every own
register 0.2 to 0.4 ns behind its clock pin. The SRAM buffers were chosen on
placement estimates of long leaf wires (up to 1,280 um), and the tree
builder spread the registers by 0.28 ns.

The clock stage now builds a balanced trunk along the channel (physical
design document, Clock tree), gives each SRAM a leaf of its own, and a clock
ECO after routing sizes the leaves again on extracted parasitics. The runs
were made in a build folder of their own from the placed database of the
sign-off build.

Trunk as first built, placement estimates: the leaves' subtrees differ from
0.27 ns (23 registers) to 0.65 ns (147 registers over 7.5 mm of wire), so the
leaves are evened after the tree. Delay cells chosen to the nearest miss
overshot, and the leaf buffers were then sized three times round, since
sizing one leaf moves its siblings.

Clock ECO, flow extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Register spread
     - SRAMs within 0.2 to 0.4 ns
   * - after routing, before the ECO
     - 0.227 ns
     - 9 of 14
   * - ECO sizing SRAM leaves only
     - 0.235 ns
     - 11 of 14
   * - ECO with delay cells at the leaves
     - 0.286 ns
     - 7 of 14
   * - ECO sizing leaf buffers twice round and the SRAM leaves (kept)
     - 0.150 ns
     - 14 of 14

Delay cells added on extracted parasitics were timed without wires on their
new nets and overshot, so the kept ECO only sizes cells. With it, the clock
check on the flow's extraction gave clk skew 0.402 ns (limit 0.6) and
insertion 2.562 ns (limit 3.0) at the slow corner in every mode, and 0.191
and 1.146 ns at the fast corner.

Sign-off on that build (``--only parasitics,slack,clocks,electrical,routing,antenna``)
failed two checks: two trunk nodes above the leaves drove 10 and 11 leaf
buffers (fanout limit 8), and one SRAM address input missed hold by 0.011 ns
at the fast corner::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_trunk_u_engine_gate_u_cell_w_e_e_1/X 11 (at most 8)
    fail hold/func/fast_1p32V_m40C: -0.011017 ns (at least 0), g_lane[0].u_lane.work_addr[4]$_DFF_PP0_/Q to u_work0.u_macro/A_ADDR[4]

The node above the leaves now has one buffer a side, and hold is repaired
with a 0.16 ns margin. On the rebuilt layout (commit fb73f8b) the ECO gave a
register spread of 0.186 ns and every SRAM 0.244 to 0.379 ns ahead of its own
registers, and sign-off's slack and electrical checks passed::

    PASS  electrical
    PASS  slack        57 of 57 items passed, 1013 s
    figures: period_ns=10.85 setup_slack_ns=0.31617 hold_slack_ns=0.013946

Not run on that build: the clock and SRAM lead checks on sign-off's
extraction, routing, antenna, DRC and LVS, and a whole ``make signoff``.

Weakness found after these runs: the flow's extraction reads layer and via
resistances that the platform's wire estimate writes into the database
(Metal1 1.37 ohm a square against the kit's 0.135, vias 2 ohm against 20).
Its SPEF carries about a quarter of the resistance of sign-off's extraction.
The clock ECO and the flow-extraction figures above rest on it, so the SRAM
leads and the register spread must be measured again on sign-off's
extraction before they are trusted. Sign-off's slack and electrical results
come from its own extraction and are not affected.
