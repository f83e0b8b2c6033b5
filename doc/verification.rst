Verification
============

The top-level testbench ``mcr_tb`` drives ``mcr_top`` through its ports alone and treats it as a black box. It was
written from the specification and the interface document, and it checks every output against a reference model of
the block and a model of the eight link layers. A run is chosen with ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL``, and is stopped by a watchdog that prints the state of every port. The ten runs take about 4 s together
with Verilator.

Structure
---------

Reference model
~~~~~~~~~~~~~~~

The package ``mcr_model`` holds the block's register state (the group table, ``PORT_ENABLE``, ``GROUP_ENTRIES`` and
the counters) and, for each port, the queue of TLPs that the port must still send. A TLP is entered when its first beat
is taken on the ingress, with the mask of its group ANDed with ``PORT_ENABLE`` at that cycle, so that a later write to
either does not move it. The package also builds the expected flit from its TLP region and sequence number: data-link
bytes, CRC-64 and the three Reed-Solomon groups, as the specification gives them (Flit format).

Link-layer model
~~~~~~~~~~~~~~~~

Each port has its own ``receiver``, which is the link layer and the link partner together. It collects egress beats
into flits, compares the bytes from 236 upwards with the expected flit, and parses the TLP region against the port's
queue: NOPs only between TLPs, a marker only directly ahead of a TLP, and every dword of every copy in order. Each copy
is charged to the pool that its marker names, and an overrun of that pool fails the run. The credits return as
increments after a random delay, and the latency of every TLP is measured from its last ingress beat.

The receiver answers each rise of ``cr_init`` with the three loads, shared pool last, each set to the pool's free
credits, and the shared-pool load carries its next sequence number. It drops an answer in progress when ``cr_init``
falls. Directed sequences can add a gap between the loads, send an increment of VC0 between the VC0 load and the
others, make the receiver answer for as long as ``cr_init`` is high (a faulty link layer), and send a message at a
given cycle whatever the protocol says.

Drivers
~~~~~~~

Every input is driven at the falling edge of ``clk``. The ingress driver sends queued TLPs with optional gaps and
bubbles, and fills every field that the interface says is ignored with random values. The register tasks start the
address, data and response handshakes after independent random waits. ``scan_in`` takes random values from the end of
the first reset on. ``scan_en`` and ``test_mode`` are pulsed only inside the first reset: in the netlist ``scan_en``
shifts the chains and scrambles the flip-flops, and ``test_mode`` bypasses the reset synchronizers.

Monitors
~~~~~~~~

The monitors run in every run. Reset timing is taken from the reset latency table of the specification (Resets),
with ``clk`` edges counted from the change of ``rst_n``.

================================  =====================================================================================
Monitor                           Fails when
================================  =====================================================================================
Egress hold                       An offered beat changes, or ``eg_valid`` falls, before ``eg_ready`` takes it.
Core reset outputs                ``in_ready`` or ``eg_valid`` is high after the fifth ``clk`` edge after ``rst_n``
                                  falls and up to the fifth edge after it rises.
AXI readies in a core reset       ``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready`` is high at an ``axi_clk``
                                  edge after the first one that follows the second ``clk`` edge after ``rst_n`` falls,
                                  up to and including the first ``axi_clk`` edge after the fourth ``clk`` edge after
                                  ``rst_n`` rises.
AXI readies in an AXI reset       One of the readies is high from the fourth ``axi_clk`` edge after ``axi_rst_n``
                                  falls up to the second edge after it rises.
Dropped response                  A response appears to an access cut by an AXI reset.
Link protocol                     A load arrives while ``cr_init`` is low, a pool is loaded twice for one rise of
                                  ``cr_init``, or the shared-pool load comes ahead of a dedicated one.
``cr_init`` fall                  ``cr_init`` is not high in the cycle after the shared-pool load is on ``cr_*``, or
                                  not low in the second cycle after it.
================================  =====================================================================================

A load that reaches the pins within three cycles of a core reset is not flagged, because a link layer that registers
its answer cannot see ``cr_init`` fall in time. The ``cr_init`` fall check is skipped when a reset falls in the same
cycles. Both protocol monitors can be told to count instead of fail on one port, which the sequences below use to check
that they catch a faulty link layer.

Runs
----

The review findings are numbered as in the design review, and the model cases as below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Run
     - Covers
     - Findings
     - Model cases
   * - ``traffic``
     - Random groups and lengths from 1 to 1028 dwords, gaps and bubbles, 90% egress ready, half the ports with pools
       small enough to run dry and the others near the counter widths.
     - 9
     -
   * - ``latency``
     - Every length from 1 to 64 dwords and the lengths around each flit boundary up to 1028 on ``u_port0`` and
       ``u_port7``, then short TLPs with gaps of 0 to 8 cycles, each held to 24 cycles. Pacing of every port, cycle by
       cycle (below).
     - 1, 2
     -
   * - ``groups``
     - Group entries rewritten and swapped under traffic, a write and a read of one address waiting together, groups
       at and above ``GROUP_ENTRIES``.
     -
     -
   * - ``credits``
     - Pool choice and waiting with empty and nearly empty pools, a port loaded with nothing, a reload with small
       pools under a trickle of increments, then the credit sequences below.
     - 9
     - 1, 3, 5, 6
   * - ``backpressure``
     - Each port's ``eg_ready`` at a different random rate, ``u_port5`` stopped for hundreds of cycles at a time, then
       every port stopped at once until every buffer is full, and the buffer sequences below.
     - 3
     - 7, 8
   * - ``core_reset``
     - Two core resets under traffic with ``CLOCK_GATE_OVERRIDE`` set, the second with the loads held back while
       increments arrive, register accesses in flight across a core reset, a faulty link layer and three short
       resets.
     - 6, 7, 10
     - 2, 4
   * - ``axi_reset``
     - A group write and a read cut by an AXI reset, and the first access after it.
     - 7, 11
     -
   * - ``counters``
     - Every counter against the model, misaligned and unused addresses, read-only fields and write strobes.
     - 5
     -
   * - ``enables``
     - ``PORT_ENABLE`` patterns under traffic, and a write during a 1028-dword TLP.
     -
     -
   * - ``workload``
     - Broadcast of TLPs of 513 to 1028 dwords with the clock gates open; prints the mean flit interval of the slowest
       port (``FIGURE flit_cycles``).
     -
     -

Findings 4 and 8 are covered by the floorplan and structure checks, not by the testbench.

Directed sequences
~~~~~~~~~~~~~~~~~~

The credit protocol models gave eight cases (the Models document, Cases, describes the first six). Each one that needs
particular pools starts with a core reset, so that the link layer loads them.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Case
     - Run
     - Sequence and check
   * - 1
     - ``credits``
     - ``u_port5`` is loaded with one VC0 credit, and a VC0 copy takes it and stays with the partner across a core
       reset. The answer loads VC0 with nothing, returns the copy's credit as an increment, then loads VC1 and the
       shared pool with no shared credit. ``PORT_CREDIT_VC0[5]`` must read the increment, and a VC0 TLP that needs it
       must leave with a marker.
   * - 2
     - ``core_reset``
     - After a core reset the link layer of ``u_port2`` answers for as long as it sees ``cr_init`` high. The protocol
       monitor must flag it. The fall of ``cr_init`` is checked after every shared-pool load of every run.
   * - 3
     - ``credits``
     - The link layer of ``u_port6`` leaves 12 cycles between its loads, and a second core reset lands after the VC0
       load. After the release all three pools must read their loads, and VC0 and VC1 TLPs must leave with markers.
   * - 4
     - ``core_reset``
     - Three pulses of ``rst_n`` exactly three ``clk`` periods long, each at a random phase of the clock, under
       traffic. Every port must raise ``cr_init`` exactly once and take its loads, and every ``PORT_STATUS`` must read
       128 free beats and loaded.
   * - 5
     - ``credits``
     - ``u_port1`` holds one VC0 and one shared credit (header and data). Three one-beat VC0 TLPs are sent back to back.
       The first two must be taken in consecutive cycles, the first with a marker and the second without, and the third
       must wait with both pools at zero until a VC0 increment. Then, on every port, one dedicated pool holds two
       header credits and the other two data credits, and three one-beat TLPs of each VC in consecutive cycles must
       leave with a marker, a marker and none.
   * - 6
     - ``credits``
     - A one-beat TLP debits the shared pool of ``u_port3``, the VC0 pool of ``u_port4`` and each pool of ``u_port0``,
       while an increment of the same pool is sent from 8 cycles before to 9 cycles after the TLP's first beat. The
       pool must read its old value less the TLP plus the increment each time.
   * - 7
     - ``backpressure``
     - The buffer of ``u_port5`` is filled with its egress stopped until exactly one beat is free, and a 400-dword TLP
       takes it. With the egress released, frees and launches meet at one free beat. ``PORT_STATUS[5]`` must read 0
       free beats before the release and 128 at the end, and the port must send a flit every 8 cycles meanwhile.
   * - 8
     - ``backpressure``
     - With the buffer of ``u_port5`` full, a TLP for ``u_port2`` and ``u_port5`` must leave no beat at ``u_port2`` and
       no debit in any of its pools for 120 cycles, and must reach both ports once the buffer drains.

Further sequences answer mutants that survived earlier draws.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Sequence
     - Run
     - Check
   * - Pacing
     - ``latency``
     - Eight trials on each idle port: a long TLP with and without a marker, short TLPs that bring the allowance to
       exactly 130 before the 2C cap with a last launch with and without a marker, short TLPs that reach the cap, and
       three random mixes, each followed by a TLP of 300 to 500 dwords. The ingress must take the beats cycle by cycle
       as the allowance formula launches them (specification, Pacing), shifted by a constant number of beats that the
       first trial measures (3 beats held in the ingress pipeline).
   * - VC0 load while loaded
     - ``credits``
     - On each port, a VC0 load that empties a pool holding exactly two TLPs' credits is swept from 6 cycles before to
       9 after three one-beat VC0 TLPs in consecutive cycles, and on ``u_port4`` a load that fills an empty pool with
       exactly one TLP's credits. The load replaces the pool (specification, Collisions), so the pool must read 0
       afterwards, or one TLP's credits less any marked copy, and only copies checked before the load may carry a
       marker. The shared pool must lose what the unmarked copies take, the count of marked copies must change over
       the sweep, and the monitor must flag every one of these loads.
   * - First access after a core reset
     - ``core_reset``
     - A read, and after the second reset a write, presented in the ``axi_clk`` cycle in which the readies return must
       be taken at the first edge and answered with OKAY. The same read follows each short reset.
   * - Access across a core reset
     - ``core_reset``
     - A write and a read of ``GROUP[20]`` are taken by the slave, and ``rst_n`` falls 0 to 3 ``axi_clk`` cycles later.
       Each must be answered with OKAY, the read with the old value or 0, and the entry must then read 0 or the
       written value.


Every check above was seen to fail once on a bad input. The pacing and load sweeps failed on the mutants that they
answer (below). The ``cr_init`` fall check, the reset monitors, the first-access check and case 1 failed on copies of
the bench with the expected cycle moved by one, and case 2 and the load sweeps failed with the monitor's count
removed.

Results
-------

The figures come from the sign-off runs ``tbplus/bench``, ``tbplus/mutants`` and ``tbplus/coverage``, all at the
default seed, and ``tbplus/mutants2`` with ``--seed 2``. The draw before this work is the run ``mcr_top.mutants``.

Runs
~~~~

Every run passes, and the slowest port sends a flit every 8.0 cycles in ``workload``. The ten runs take 4.1 s of
simulation together (2.1 s before the sequences above were added).

==================  ===========  ======  ======  ==============  ==========
Run                 Cycles       TLPs    Flits   Cycles before   Time (s)
==================  ===========  ======  ======  ==============  ==========
``traffic``         6,294        354     2,338   6,294           0.27
``latency``         26,564       821     2,388   21,196          0.98
``groups``          3,514        330     1,133   3,514           0.10
``credits``         34,580       1,199   1,484   4,786           1.18
``backpressure``    8,170        235     1,159   4,184           0.30
``core_reset``      16,638       513     2,556   4,086           0.63
``axi_reset``       2,604        320     1,212   2,604           0.11
``counters``        4,528        377     1,149   4,528           0.18
``enables``         4,142        584     780     4,142           0.11
``workload``        3,577        34      3,424   3,577           0.23
==================  ===========  ======  ======  ==============  ==========

The pacing trials measured 3 beats between the ingress and the launch on every port, and all 64 trials followed the
formula cycle by cycle. Over the load sweeps the number of marked copies changes between the 3rd and the 7th step of
16, depending on how far the port is from the middle, which shows that the sweeps cross the credit check.

Coverage
~~~~~~~~

All runs together reach 99.7% of the RTL's lines (584 of 586) and 98.5% of its branches (326 of 331), as before this
work. The lines and branches not reached are in the AXI4-Lite slave's handling of a core reset while an access waits
(the branch on ``core_rst_n``), which the accesses across a core reset did not reach in any of their four offsets, and
one arm of the wrapped data-credit compare in ``mcr_credit``.

Mutants
~~~~~~~

The sign-off draws 30 mutants over all modules and 20 in control logic, and needs 26 and 14 of them caught.

=============================  =================  =================  ==============================================
Run                            All modules        Control logic      Survivors
=============================  =================  =================  ==============================================
``mcr_top.mutants`` (before)   28 of 30           19 of 20           10, 30, 100
``tbplus/mutants``             29 of 30           20 of 20           10
``tbplus/mutants2`` (seed 2)   26 of 30           18 of 20           4, 7, 8, 23, 99, 107
=============================  =================  =================  ==============================================

Mutant 30 (bit 1 of the cap constant in the marked allowance of ``u_port3``, 128 read as 130) is caught by the pacing
trials in ``latency``: after short TLPs that bring the allowance to exactly 130 it lets one beat more through before the
first stall. Mutant 100 (the VC0 load of ``u_port4`` ignored in the fit computed for the cycle after a launch) is caught
by the load sweep in ``credits``: a copy checked in the cycle after the load is charged to the emptied pool, which wraps
to 0xFFFFF. In the draw of seed 2, which was run before the pool boundaries were added, mutants 23 and 107 (the
data-credit and header-credit fits of a dedicated pool after a debit) are caught by them in ``credits``, checked on
that draw's mutated netlist.

The partition's own draw (``dut.u_port0``, configuration ``mcr_port``) left mutants 96 and 108. Mutant 96
(``u_fec.finish`` stuck at 1 as the load condition of the FEC remainder) changes the check bytes only when the remainder
register is clocked in idle cycles, which happens under ``CLOCK_GATE_OVERRIDE`` while the egress stalls. The run
``backpressure`` now holds the override set for 600 cycles of random ``eg_ready`` stalls, and catches it. Mutant 108 is
of the kind of mutant 10 below (``u_lane.fan_out_cg_open`` of ``u_port0`` stuck at 0).

Survivors
~~~~~~~~~

Five survivors cannot be caught by a test written from the specification, because no output that it defines changes.

* Mutant 10 (``u_port6.u_lane.fan_out_cg_open`` stuck at 1) and mutant 8 of seed 2 (``u_port4.u_lane.fan_out_cg_open``
  inverted). The signal only carries ``CLOCK_GATE_OVERRIDE`` outwards, so the fault opens every clock gate of the
  partitions beyond it (``u_port7``, or ``u_port5`` to ``u_port7`` while the override is clear). An open gate makes
  the lane and buffer registers load in idle cycles, but their contents reach the outputs only through beats marked
  valid. The runs ``core_reset`` and ``workload`` set the override, which opens the same gates in every partition,
  and every transferred beat is checked there. What can differ is ``eg_data`` while ``eg_valid`` is low and the SRAM
  pins while idle, and the specification gives neither.
* Mutant 7 of seed 2 (the address decode of sideband group 10 of ``u_port6``'s buffer stuck at 1). It drives the
  enable of that group's clock gate, so the group is clocked on every buffer write. The buffer sequences and the run
  with every port stopped fill and wrap every buffer, and all beats still arrive intact, so the entries keep their own
  write enables behind the gate.
* Mutant 4 of seed 2 (the register block executes a pending access while the core is in reset). The specification lets
  an access in flight across a core reset execute before or after it. A write executed in the reset is cleared with
  the register, which is the outcome of a write before the reset, and a read returns the reset value, which is the
  outcome of a read after it.

Mutant 99 of seed 2 (``message_same_ok`` of ``u_port0`` in the credit stage inverted) survives every run, including
increments swept across debits of each pool of ``u_port0``. No test answers it yet.
