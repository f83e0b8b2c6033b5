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
