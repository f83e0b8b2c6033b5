Verification
============

The top-level testbench ``mcr_tb`` drives ``mcr_top`` through its ports alone and treats it as a black box. It was
written from the specification and the interface document, and it checks every output against a reference model of
the block and a model of the eight link layers. A run is chosen with ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL``, and is stopped by a watchdog that prints the state of every port. Sign-off allows twelve runs, so the
seven tests added last run in two simulations, named with commas (``+test=test_pins,access_waiting,reset_edge,read_waits``). Each of them can
also run alone, and one that follows another reloads the block with a core reset first. The twelve runs take about
6 s together with Verilator.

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
the first reset on. ``scan_en`` and ``test_mode`` are pulsed inside the first reset, and the run ``test_pins`` moves
them under traffic. ``test_mode`` moves there only while both resets have been released for more than four cycles,
so that its bypass passes the same released reset, and it is held high across whole resets. ``scan_en`` moves under
traffic only when ``scan_out`` stayed low while it was high in the first reset. That is the case in the RTL and in the
synthesized netlist, where it only opens the clock gates. A netlist with its chains stitched shows them on
``scan_out``, and there ``scan_en`` shifts them and scrambles the flip-flops, so that no functional run can survive it.

Monitors
~~~~~~~~

The monitors run in every run. Reset timing is taken from the reset latency table of the specification (Resets),
with ``clk`` edges counted from the change of ``rst_n``. While ``test_mode`` is high the synchronizers and the delay
are bypassed, and the monitors then take the reset pins as the reset of the logic.

================================  =====================================================================================
Monitor                           Fails when
================================  =====================================================================================
Egress hold                       An offered beat changes, or ``eg_valid`` falls, before ``eg_ready`` takes it.
Core reset outputs                ``in_ready`` or ``eg_valid`` is high after the fourth ``clk`` edge after ``rst_n``
                                  falls, the edge at which the reset reaches the logic, and up to the fourth edge after
                                  it rises; with ``test_mode``, after an edge that samples ``rst_n`` low.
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
   * - ``load_fit``
     - On every port, a TLP waits in the credit check for the port to be loaded, and the shared-pool load reaches it
       with one data credit less than the TLP needs, or exactly enough (below).
     -
     -
   * - ``buffer_stall``
     - The buffers of ``u_port5`` and ``u_port0`` filled to one free beat and then freed one beat at a time by single
       cycles of ``eg_ready``.
     - 3
     - 7
   * - ``launch_together``
     - TLPs for two idle ports that wait for the link credit of one of them, and a TLP that waits for the full buffer
       of ``u_port5``.
     -
     - 8
   * - ``test_pins``
     - ``scan_en`` and ``test_mode`` moved under traffic, and a core reset and an AXI reset alone, each with and
       without ``test_mode`` (below).
     -
     -
   * - ``access_waiting``
     - A write and a read held by the AXI4-Lite slave as a core reset alone asserts, and an access presented in the first
       cycle after that reset (below).
     - 7
     -
   * - ``reset_edge``
     - A core reset on a 1028-dword TLP taken at every edge, and on every port sending three broadcast 1028-dword TLPs
       (below).
     -
     -
   * - ``read_waits``
     - A read of ``ID`` among a stream of writes that the master keeps one to four deep (below).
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
   * - 7
     - ``buffer_stall``
     - The buffer of ``u_port5``, and then of ``u_port0``, is filled to one free beat with its egress stopped, and a
       1028-dword TLP takes that beat. The ingress must then take no beat, and ``PORT_STATUS`` must read 0 free beats.
       Each single cycle of ``eg_ready`` moves the egress by one beat and frees at most one buffer beat, which must
       launch exactly one beat. Every beat that the ingress takes must follow a single cycle of ``eg_ready`` by one
       constant delay (the first take measures it). Twelve single cycles come alone, twelve pairs two cycles apart,
       where the count falls to zero after the first launch and the ingress must show a one-cycle stall, and twelve
       pairs in consecutive cycles, where the second free meets the first launch at one free beat and both beats must
       be taken in consecutive cycles. Each kind of pair must occur at least once with both frees. A flit carries 59
       TLP dwords in eight beats, so the beats launched must reach 59/64 of the single cycles, less four for the
       beats that the partition holds, and ``PORT_STATUS`` must still read 0 at the end. The egress is then released as
       in ``backpressure``.
   * - 8
     - ``backpressure``
     - With the buffer of ``u_port5`` full, a TLP for ``u_port2`` and ``u_port5`` must leave no beat at ``u_port2`` and
       no debit in any of its pools for 120 cycles, and must reach both ports once the buffer drains.
   * - 8
     - ``launch_together``
     - Pairs of ports (``u_port2`` and ``u_port5``, ``u_port1`` and ``u_port6``, ``u_port0`` and ``u_port4``,
       ``u_port7`` and ``u_port3``), idle and at the start of a flit after a core reset. The second port is loaded with
       no credit, and a TLP of 120 to 300 dwords for both must leave no beat at either port and no debit at the first
       for 120 cycles. A VC0 increment for the second port then releases it, and both copies must leave beat for beat
       in the same cycles, apart only by the difference of the two ports' lane registers from the middle (one a
       partition), 0 or 3 cycles here. Then the buffer of ``u_port5`` is filled, a 520-dword TLP for ``u_port2`` and
       ``u_port5`` waits as in ``backpressure``, and 24 single cycles of ``eg_ready`` at ``u_port5`` free its buffer
       one beat at a time. The copy at ``u_port2`` is unmarked and its partition holds fewer than eight dwords, so
       after n beats taken by the ingress since the wait, ``u_port2`` must have sent more than 8n - 8 and at most 8n
       dwords of the TLP.

Further sequences answer mutants that survived earlier draws, a branch that no run reached, and the test pins.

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
   * - Shared-pool load at a waiting TLP
     - ``load_fit``
     - After a core reset the link layer of one port holds its loads back for 200 cycles, and a 20-dword TLP for that
       port alone (4 data credits) waits in the credit check meanwhile. Its dedicated pool is loaded with 2 header and
       3 data credits, and the shared pool with 1 and 3. The TLP must still wait 100 cycles later, with
       ``PORT_CREDIT_SHARED`` at 1 and 3, and leave without a marker after an increment of one data credit. With a
       shared load of exactly 4 it must leave without an increment. Every port is tried with each outcome, VC0 and VC1
       alternating.
   * - Access held across a core reset
     - ``access_waiting``
     - ``rst_n`` falls 0 to 5 ``clk`` edges after the ``axi_clk`` edge that takes a write of 0x5A, or a read, of
       ``GROUP[20]`` (holding 0x33). At 0 the core logic enters reset at the edge at which the slave passes the access
       on, so that the slave holds it through the reset. The access must be answered once with OKAY. An access of the
       other kind to the same entry (a read, or a write of 0x66) is presented in the ``axi_clk`` cycle in which the
       readies return and must be taken at the first edge, and both responses are held off for two cycles and must
       stay as offered. After a write the read and a later read must agree on 0 or 0x5A. A read must return 0x33, 0 or
       0x66, and the entry must then read 0x66. At least one write and one read must execute after the reset, which
       shows that the sweep held an access through it.
   * - Test pins
     - ``test_pins``
     - Traffic with 85% egress ready runs while ``scan_en`` toggles at random (unless the chains are stitched, see
       Drivers), then also ``test_mode`` for 800 cycles with both resets released. No port may raise ``cr_init``, and
       the counters and credit registers must match the model. A core reset alone is then taken with ``test_mode``
       low and again with it held high from 8 cycles before until 40 after. ``in_ready`` must fall after ``clk`` edge
       4 and edge 1 (the bypass acts directly), and every ``cr_init`` and the AXI readies must rise exactly 4 cycles
       earlier with the bypass. An AXI reset alone is taken the same way, and the readies must fall and return at the
       third ``axi_clk`` edge after ``axi_rst_n`` changes, and at the first with the bypass. ``test_mode`` then moves
       again for 600 cycles under traffic.
   * - Core reset on a stream
     - ``reset_edge``
     - With ``GROUP[0]`` at 0xFF, every port loaded and ``eg_ready`` high, ``rst_n`` falls in the low phase of a
       ``clk`` cycle while the ingress takes a 1028-dword TLP with ``in_valid`` high in every cycle, from its third
       beat on. A beat must be taken at each of ``clk`` edges 1 to 4 after the fall and at none of edges 5 to 8. The
       same reset then falls while every port sends three broadcast 1028-dword TLPs: every port must send a beat at
       each of edges 1 to 4 and none at edges 5 to 8. The ingress case runs again after the egress one.
   * - Read among writes
     - ``read_waits``
     - A master keeps one to four writes to ``GROUP[0..15]`` unanswered, with ``s_axi_bready`` high, presenting the
       next write (``awvalid`` and ``wvalid`` together) as soon as the last one is taken, 60 writes a stream. After 3
       to 5 writes have been answered it presents one read of ``ID`` with ``s_axi_rready`` high. The read must return
       the ID with OKAY after at most two write responses counted from the edge that takes its address (the
       specification, Registers), and the group table must then match the model.


Every check above was seen to fail once on a bad input. The pacing and load sweeps failed on the mutants that they
answer (below). The ``cr_init`` fall check, the reset monitors, the first-access check and case 1 failed on copies of
the bench with the expected cycle moved by one, and case 2 and the load sweeps failed with the monitor's count
removed. The later checks failed on copies of the RTL or the bench with one fault each, outside the repository:

================================  =====================================================================================
Check                             Fault, and what failed
================================  =====================================================================================
Shared-pool load (``load_fit``)   Mutant 99: the copy leaves on the short load, overruns the partner's shared pool,
                                  and ``PORT_CREDIT_SHARED[0]`` reads 0xFFF00.
Case 7 (``buffer_stall``)         A ``buf_free`` lost in the cycle of a launch: no back-to-back launches, 45 beats on
                                  60 single cycles, and ``PORT_STATUS`` reads 0x12F at the end.
Case 8 (``launch_together``)      The bench's lane offset one cycle too large, and each beat counted as eight dwords:
                                  every pair and every step of the buffer sequence fail.
Test pins, ``scan_en``            The buffer's read register loaded on every clock of its gate: beats corrupted at
                                  every port.
Test pins, ``test_mode``          The synchronizer's bypass removed (the delay's left): ``in_ready`` falls after edge
                                  3, the readies return 2 cycles earlier instead of 4, and the reset monitors fire.
Access held (``access_waiting``)  The slave's return from waiting to armed in a core reset removed: no write executes
                                  after the reset.
Core reset on a stream            The RTL of release 1.0 (``in_ready`` and ``eg_valid`` cleared at edge 5): a beat
(``reset_edge``)                  taken at edge 5 at the ingress and every port sending at edge 5, and the core reset
                                  monitor fires.
Read among writes                 The RTL of release 1.0 (a waiting write always first): with two to four writes
(``read_waits``)                  unanswered the read is answered after 55 to 57 writes, when the stream ends.
================================  =====================================================================================

Results
-------

The figures of the first ten runs come from the sign-off runs ``tbplus/bench``, ``tbplus/mutants`` and
``tbplus/coverage``, all at the default seed, and ``tbplus/mutants2`` with ``--seed 2``. The draw before that work is
the run ``mcr_top.mutants``. The five tests added last were judged in the sign-off runs ``tb/final`` (bench and
coverage, default seed), ``tb/mut_default`` (mutants, default seed) and ``tb/mut`` (mutants, ``--seed 2``).

Runs
~~~~

Every run passes, and the slowest port sends a flit every 8.0 cycles in ``workload``. The twelve runs take 5.3 s of
simulation together in ``tb/final``, of which the first ten take 4.3 s (2.1 s before the sequences above were added).
The column of cycles before gives each run as it stood before those sequences.

============================================  ===========  ======  ======  ==============  ==========
Run                                           Cycles       TLPs    Flits   Cycles before   Time (s)
============================================  ===========  ======  ======  ==============  ==========
``traffic``                                   6,294        354     2,338   6,294           0.19
``latency``                                   26,564       821     2,388   21,196          0.98
``groups``                                    3,514        330     1,133   3,514           0.15
``credits``                                   34,580       1,199   1,484   4,786           1.29
``backpressure``                              8,668        310     1,524   4,184           0.38
``core_reset``                                16,638       513     2,556   4,086           0.69
``axi_reset``                                 2,604        320     1,212   2,604           0.11
``counters``                                  4,528        377     1,149   4,528           0.19
``enables``                                   4,142        584     780     4,142           0.10
``workload``                                  3,577        34      3,424   3,577           0.25
``load_fit,buffer_stall,launch_together``     19,234       74      157                     0.61
``test_pins,access_waiting,reset_edge,``     17,788       733     3,271                   1.35
``read_waits``
============================================  ===========  ======  ======  ==============  ==========

The last run took its two later tests at commit 431d3da, and its row, like the rows of those two tests below, was
measured then with a Verilator 5.046 build of the bench on this machine, each run alone, not in ``tb/final``.

Each of the seven later tests, run alone with the same build and seed, takes the following.

=====================  ===========  ======  ======  ==========
Test                   Cycles       TLPs    Flits   Time (s)
=====================  ===========  ======  ======  ==========
``load_fit``           7,606        16      16      0.38
``buffer_stall``       6,942        36      72      0.26
``launch_together``    4,658        22      73      0.27
``test_pins``          5,514        564     2,305   0.27
``access_waiting``     2,946        160     410     0.11
``reset_edge``         1,190        5       24      0.07
``read_waits``         8,004        162     421     0.42
=====================  ===========  ======  ======  ==========

The pacing trials measured 3 beats between the ingress and the launch on every port, and all 64 trials followed the
formula cycle by cycle. Over the load sweeps the number of marked copies changes between the 3rd and the 7th step of
16, depending on how far the port is from the middle, which shows that the sweeps cross the credit check.

In ``buffer_stall``, 55 of the 60 single cycles of ``eg_ready`` freed a buffer beat at each port, and each free
launched one beat, taken by the ingress 6 cycles (``u_port5``) and 8 cycles (``u_port0``) after the ``eg_ready``
cycle. Nine pairs two cycles apart showed the one-cycle stall, and ten pairs in consecutive cycles two launches in
consecutive cycles. In ``launch_together`` every pair left beat for beat, 0 or 3 cycles apart as the lane gives, and
``u_port2`` received 22 beats on 24 single frees at ``u_port5``. In ``test_pins`` ``in_ready`` fell after ``clk``
edge 4, or 1 with ``test_mode`` (at commit 431d3da; edge 5 before it), every ``cr_init`` rose 5 cycles after ``rst_n``, or 1, and the AXI readies returned
after 7 cycles, or 3. Around an AXI reset the readies fell and returned at the third ``axi_clk`` edge, or the first.
In ``access_waiting`` one write and one read of the six offsets were held through the reset and executed after it.
In ``reset_edge`` the ingress took a beat at ``clk`` edges 1 to 4 after ``rst_n`` fell and none at 5 to 8, and every
port sent a beat at edges 1 to 4 and none after. In ``read_waits`` the read of ``ID`` was answered after one write with
one write unanswered and after two with two to four, at every delay (``FIGURE read_behind_writes 2``).

Coverage
~~~~~~~~

All twelve runs together reach 100% of the RTL's lines (586 of 586) and 99.4% of its branches (329 of 331) in
``tb/final``. The first ten reached 99.7% of the lines (584 of 586) and 98.5% of the branches (326 of 331) in
``tb/before``, because none of their accesses across a core reset was held by the AXI4-Lite slave when the core logic
entered reset. In the run ``core_reset`` ``rst_n`` falls after a ``clk`` edge between two ``axi_clk`` edges, so the
core logic enters reset one core cycle after the edge at which the slave passes an access on, and the access has
already been executed. ``access_waiting`` lets ``rst_n`` fall after the ``axi_clk`` edge that takes the access, and
reaches the return from waiting to armed, the wait in armed and a response held off in the slave.

At commit 431d3da, with ``reset_edge`` and ``read_waits``, the runs reach 100% of the lines (597 of 597) and 99.4% of
the branches (338 of 340) in ``make bench-top``, and 100% of both (204 and 120) in the partition's ``make bench-port``.

Two branches are still not reached:

* The slave waiting for an acknowledge with the core logic running (the ``else`` of ``if (!core_rst_n)`` while
  waiting). The core acknowledges at the ``clk`` edge after the request unless it is in reset, and a reset that
  begins there lasts at least until the next ``axi_clk`` edge. Only a pulse of ``rst_n`` shorter than two ``clk``
  periods, against the three that the specification requires, could end before it.
* The arm of the data-credit compare in ``mcr_credit`` for a pool and increment that carry out of 12 bits, as
  before.

Mutants
~~~~~~~

The sign-off draws 30 mutants over all modules and 20 in control logic, and needs 26 and 14 of them caught.

=============================  =================  =================  ==============================================
Run                            All modules        Control logic      Survivors
=============================  =================  =================  ==============================================
``mcr_top.mutants`` (before)   28 of 30           19 of 20           10, 30, 100
``tbplus/mutants``             29 of 30           20 of 20           10
``tbplus/mutants2`` (seed 2)   26 of 30           18 of 20           4, 7, 8, 23, 99, 107
``tb/mut_default``             29 of 30           20 of 20           10
``tb/mut`` (seed 2)            27 of 30           20 of 20           4, 7, 8
``make bench-top``, 431d3da    29 of 30           20 of 20           10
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
  and every transferred beat is checked there. Mutant 10 was also run against the unmutated design, on the mutated
  design that sign-off built for release 1.0, in a scratch copy of the bench that writes every output of the block at every
  rising edge of ``clk``: in all twelve runs the two output streams are identical, cycle by cycle, ``eg_data``
  while ``eg_valid`` is low included. The same comparison shows mutant 0 (caught) differing from line 3,464 of the
  run ``enables``. So the mutant changes no output at all under the bench's stimulus, and what it can change is the
  registers that no output reads while they are idle and the SRAM pins while idle, which the specification does not
  give.
* Mutant 7 of seed 2 (the address decode of sideband group 10 of ``u_port6``'s buffer stuck at 1). It drives the
  enable of that group's clock gate, so the group is clocked on every buffer write. The buffer sequences and the run
  with every port stopped fill and wrap every buffer, and all beats still arrive intact, so the entries keep their own
  write enables behind the gate.
* Mutant 4 of seed 2 (the register block executes a pending access while the core is in reset). The specification lets
  an access in flight across a core reset execute before or after it. A write executed in the reset is cleared with
  the register, which is the outcome of a write before the reset, and a read returns the reset value, which is the
  outcome of a read after it.

Mutant 99 of seed 2 (``message_same_ok`` of ``u_port0`` in the credit stage inverted) is caught by ``load_fit``. The
signal is the fit of a load message for the beat that stays in the credit check, and it is used only when a load
reaches the credit stage while a first beat for the port waits there and is not launched. A pool's fit is computed
again from the registers in every cycle, and a port is loaded from its shared-pool load on, so only the shared-pool
load of a port with a TLP waiting for it matters, and only for one cycle. With loads that cover the TLP, as in every
earlier run, the fault delays it by that cycle and nothing else. In ``load_fit`` the shared-pool load is one data
credit short, and the mutant launches the copy at once. The link model flags the overrun of the partner's shared pool,
the TLP does not wait, and ``PORT_CREDIT_SHARED[0]`` reads the wrapped 0xFFF00 (``tb/mut``, mutant 99, caught in the
run ``load_fit,buffer_stall,launch_together``). Mutants 23 and 107 are caught there by the pool boundaries in
``credits``, as expected, and mutants 4, 7 and 8 remain for the reasons above.
