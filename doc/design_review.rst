Design review
=============

The plan was reviewed against the requirements alone before design work started, and again when further cases were
raised. Each row gives a case that failed on the plan as it stood, its severity, the change that was made, and the test
or run that covers it. Run names are those of the top-level testbench (``+test=NAME``) and of the flow checks.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A flit carries 236 TLP bytes per 8 cycles and the ingress 256, so a long TLP builds its own backlog. A
       1,184-byte TLP to an idle outermost port took 25 cycles and a 4,016-byte one 32. The first latency table also
       counted 7 closing beats where a flit edge needs 8.
     - serious
     - ``mcr_credit`` paces each port to 59 dwords per 8 cycles with a one-beat allowance (specification, Pacing). The
       launch register is merged into the credit stage, and the closing term is 8 beats.
     - ``latency`` (lengths 1 to 1028 dwords on ``u_port0`` and ``u_port7``, at most 24 cycles)
   * - 2
     - Closing a whole flit with NOPs delays the next short TLP. With an 8-dword TLP at cycle 0 and the next at cycle 3,
       the second went into the next flit and took 26 cycles.
     - serious
     - Padding is decided one beat at a time, and later beats of the flit stay open (specification, Packing).
     - ``latency`` (short TLPs with gaps of 0 to 8 cycles)
   * - 3
     - NOP padding inside a TLP corrupts it. A broadcast TLP of 16 beats with 3 free beats at port 7 stalls the ingress
       after beat 2, and ports 0 to 6 would pad in the middle of the TLP.
     - serious
     - Padding only between TLPs. Inside a TLP the beat is held with ``eg_valid`` low, and the link layer accepts gaps
       inside a flit.
     - ``backpressure``
   * - 4
     - Four 128 x 64 SRAMs rotated to face north need 134 um of width in a 105 um partition, and a 2 x 2 stack buries
       the lower pins.
     - serious
     - Unrotated, as two back-to-back pairs (R0 beside MY) along the south side, inner pins facing across a 10 um
       channel.
     - Floorplan check in CI (macro orientation and pin edges), congestion map of the placed partition
   * - 5
     - Counters on ``axi_clk`` fed by one-cycle core pulses sample every second edge, so a port's flit counter read
       either its true count or 0.
     - serious
     - Every register, counter and table runs on ``clk``. Only the AXI4-Lite slave runs on ``axi_clk``.
     - ``counters`` (TLPs of odd and even beat counts, every port)
   * - 6
     - A core reset alone clears the credit counters while the link layers keep theirs, and nothing sends them again.
       A port with 32 idle credits stalls the block for good.
     - serious
     - Each partition raises ``cr_init`` after its reset, the link layer answers with an absolute load, and a port
       takes no TLP until it is loaded.
     - ``core_reset``
   * - 7
     - The AXI port accepts accesses to core logic held in reset. A credit-status read during a core reset alone, or in
       the two cycles of the synchronizer after ``rst_n`` rises, returns a reset value.
     - serious
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while either synchronized reset is asserted.
     - ``core_reset``, ``axi_reset`` (accesses during and in the first cycle after each reset)
   * - 8
     - Lane mask bit 3 is undriven on ``u_port1``, ``u_port2``, ``u_port5`` and ``u_port6``, since each partition
       forwards 3 mask bits and takes 4.
     - minor
     - The top ties ``fan_in_mask[3]`` and ``fan_in_ded[3]`` to 0 on every partition but ``u_port3`` and ``u_port4``.
     - Four-state simulation after reset, structure check at the top
   * - 9
     - Nothing tells the receiver which credit pool a TLP used. A TLP charged to port 0's dedicated VC0 pool is charged
       by the receiver to its shared pool, which returns the credits as shared. The top then counts 0 dedicated and 12
       shared credits where the receiver has room for 8, and the next 12 credits of traffic overrun it by 4.
     - serious
     - Each TLP is charged wholly to one pool a port, the choice goes down the lane as ``fan_in_ded``, and the
       partition puts the dedicated-credit marker dword ahead of such a copy. Pacing and packing count the marker.
     - ``credits`` (the link model charges marked and unmarked TLPs as a receiver does and fails on an overrun)
   * - 10
     - A core reset alone in the middle of a flit leaves the link layer at beat 4 of flit 57 while the partition starts
       again at beat 0 with its reset sequence number, so every later flit is split and rejected.
     - serious
     - ``cr_init`` makes the link layer discard a partial flit and expect beat 0, and the shared-pool load carries the
       sequence number of the next flit, which the partition loads before sending.
     - ``core_reset`` (reset in mid-flit, link model keeps its own sequence number)
   * - 11
     - An asynchronous reset assertion reaches the synchronous-reset inputs of the AXI slave's flip-flops at different
       times. A write to group entry 18 in flight could be half reset and land in entry 0.
     - serious
     - ``mcr_reset_sync`` synchronizes assertion as well as release with two plain flip-flops, and its output is timed
       to every flip-flop as an ordinary path.
     - ``axi_reset`` (write in flight as ``axi_rst_n`` falls), timing of the synchronizer output in sign-off
   * - 12
     - The top's logic does not fit its centre region. 29,830 cells, 4,641 um2 routed, in 60 x 90 um fill about 86% of
       its rows, so the group table and the AXI4-Lite slave spill into the 7.6 um band, where global routing overflows
       by 569 at x = 450 to 500 um and 425 router violations and 53 shorts are left (mcr_top-08).
     - serious
     - Centre region of 90.072 um at about 55% of its rows, die 970.92 x 100 um. Soft blockages keep global placement
       out of the band beside the centre and out of the margins, so the band holds only wires and repeaters.
     - Global route of the top without overflow (mcr_top-09, mcr_top-11 and mcr_top-13: 0, against 569), sign-off
       ``routing`` and ``lvs`` of the top (mcr_top-09, mcr_top-11 and mcr_top-13: pass)
   * - 13
     - The north strip is unfed. The 2,344 port buffers above the partitions sit on rails whose M5 straps were all
       left out for the pin wires across whole partitions, so sign-off read 85 mV on VDD and 120 mV on VSS there.
     - serious
     - M5 straps at 1.8 um, many of which fit between the pin wires, and a VDD and VSS pair of M6 over the strip that
       meets the M7 straps.
     - Sign-off ``ir`` of the top (mcr_top-13: VDD 0.50% and VSS 0.51% against 1.8%, pass; the strip's worst point went
       from 83.1 to 22.8 mV once its VDD strap was drawn after pdngen, mcr_top-11, and below the centre region's 3.5 mV
       with M5 straps between the pin wires), own IR map (mcr_top-13: 16.8 mV stacked)
   * - 14
     - The clock is unbalanced along the strip. Skew across the hierarchy is 243.6 ps at SS, the top's registers sit at
       705 ps, and ``axi_clk`` is delayed by 18 BUFx24 at its root (129 ps of clock-pin slew at TT).
     - serious
     - A one-dimensional H-tree drawn by script to the eight partition clock pins, the top's own trees for ``clk`` and
       ``axi_clk`` behind a folded copy of one trunk path and a few buffers of the same cell for the partitions' own
       latency.
     - Own skew script at SS and FF (mcr_top-13: ``clk`` 77.4 ps at SS and 61.0 ps at FF, ``axi_clk`` 5.1 ps, pass),
       sign-off ``clocks`` (mcr_top-13: pass)
   * - 15
     - Both power grids are light for about 7 W/mm2. The partition read VDD 1.07% and VSS 1.82% against 0.6%, the
       top 12.1% and 17.2% against 1.8%. The partition's worst points are rails with no via to a strap: the row above
       the SRAMs, whose rail the core straps missed by the SRAM grid's halo, and the channel between SRAM pairs.
     - serious
     - Partition: SRAM grid halo of 1 um, M5 at 3.6 um. Top: M7 at 2.7 um, M8 and M9 of 0.48 um at 1.04 um, both nets
       on every layer, bump pads drawn as strap pieces under 2 um wide.
     - Sign-off ``ir`` at both levels (partition, mcr_port-09 and mcr_port-11: 0.49% against 0.6%, pass; top,
       mcr_top-13: 0.50% and 0.51%, pass), own IR map stacked at 1.25 times the virus power (mcr_top-13: 16.8 mV, pass)
   * - 16
     - The partition's ECO stage stops in detailed routing on DRT-1231 in every round (mcr_port-08).
     - serious
     - A working ECO stage on the routed database at both levels.
     - ``make port-eco`` (mcr_port-10: routed clean) and ``make top-eco``; neither is part of ``make signoff`` yet
   * - 17
     - Without port buffers the top fails sign-off's port buffer rule, since a port net that meets a partition pin
       counts as unbuffered. The 2,344 egress and credit ports would need buffers where no row was left above the
       partitions.
     - serious
     - Port buffers kept. The partitions stand at y = 8.64 um with the core up to 99.9 um and a row halo of 0.27 um,
       which leaves three rows above them for the buffers, under a pair of M6 straps.
     - Sign-off ``electrical`` of the top (mcr_top-13: pass, with the SDC's 320 ps limit on ports and partition pins)
   * - 18
     - Partition origins off the routing grid. At y = 9.18 um the lane pins of all eight partitions miss the top's M4
       tracks by 12 nm, and a partition pitch of 109.192 um puts six of the eight copies off the M5 tracks.
     - serious
     - Origins on a 0.432 um grid: channels of 4.104 um, a centre region of 90.072 um, margins of 7.344 um, and
       y = 8.64 um, which is on a row and on the M4 and M6 tracks.
     - Floorplan check of the top (mcr_top-09 and mcr_top-11: pass), sign-off ``routing`` (mcr_top-11: pass)
   * - 19
     - The IR shares hold at the workload's power, while the limit of 21 mV holds at 1.25 times the virus power. At
       99.1 mW a partition, a grid that meets 1.8% at the top reads 13 to 15 mV there, and a partition at 0.6% reads
       7.2 mV, which stack to about 21 to 22 mV.
     - serious
     - The grids are designed against the stacked figure at 1.25 times the virus power, and the own map of both levels
       is the judge of the 21 mV limit.
     - Own IR map stacked at 1.25 times the virus power (mcr_top-13: 16.8 mV, pass)
   * - 20
     - The delay line of the top's own trees does not track the trunk at FF. A line of BUFx12f sized at SS arrives 15
       to 25 ps early at FF against a trunk that is partly wire, and a partition view that counted a driving cell
       would make it 25 ps too long.
     - serious
     - The line is a folded copy of one trunk path (the same cells driving the same spans of wire), and the partition's
       views are written without a driving cell on the clock, one corner a session.
     - Own skew script at SS and FF (mcr_top-13: ``clk`` 77.4 ps at SS, 61.0 ps at FF, pass)
   * - 21
     - M8 and M9 straps of 1.6 um at 0.4 um spacing break the LEF's spacing of 1.0 um for wires of 1 um and more.
     - minor
     - Straps of 0.48 um, under the 0.5 um width at which the spacing stays 0.04 um.
     - Sign-off ``drc`` of the top (mcr_top-11 and mcr_top-13: pass, on the 196 windows of 980 that the deck draws)
   * - 22
     - The partition's utilization is misstated: 3,631.6 + 43.0 + 1,123.6 um2 is 50.6% of 9,486.2 um2.
     - minor
     - No change. The 53% is of the core, 103.032 x 88.02 um (9,068.9 um2) inside the 1.08 um margins, and
       4,798.2 um2 is 52.9% of it.
     - mcr_port-09 record (utilization of the routed partition)
   * - 23
     - The via cut pitches of the upper grid are not stated.
     - minor
     - M6 to M7 and M7 to M8 at 0.078 um, M8 to M9 at 0.114 um (flow/mcr_top/pdn.tcl).
     - Sign-off ``drc`` of the top (mcr_top-11 and mcr_top-13: pass, on the 196 windows of 980 that the deck draws)
   * - 24
     - The timing views carry no derate. ``write_timing_model`` does not apply the constraints' 5% (10% on the SRAM):
       the FF view of each level written with every derate at 1.0 is byte-identical. The top's sign-off, which reads
       the partitions through their views, therefore leaves the variation inside the partitions out.
     - serious
     - The view script adds each input's loss under the derate to its setup and hold values, and writes every view
       with the inputs undriven, since the writer also counts a driving cell into the arcs (Integration notes,
       Timing views).
     - Flat timing (mcr_top-13: setup -8.4 ps at SS and hold -8.3 ps at FF derated, open; mcr_top-16, on views that
       carry the derate: setup +0.8 ps at SS and hold +1.7 ps at FF, passing)
