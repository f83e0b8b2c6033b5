Specification
=============

Rowanberry-MCR is the flit-mode multicast replicator of a PCIe 6.0 switch. It takes multicast TLPs from the switch's
central buffer, looks up the group's port mask, checks and debits each destination port's flow-control credits, and
copies the TLP to up to eight x4 egress ports. Each port builds its own flits, with its own sequence number, CRC and
FEC, and sends one 256-byte flit every eight cycles at 1.0625 GHz (272 Gb/s).

The block is built at two levels: the top ``mcr_top`` and eight copies of the hardened partition ``mcr_port``
(``u_port0`` to ``u_port7``, west to east). Ports and registers are listed in the interface document.

Clocks
------

============  ===========  ===========================================================================
Clock         Period       Use
============  ===========  ===========================================================================
``clk``       941 ps       Every register, counter, table, buffer and SRAM, at both levels.
``axi_clk``   1882 ps      The AXI4-Lite slave only. ``clk`` divided by two, rising edges aligned.
scan shift    10 ns        Both clock ports in mode ``shift``.
============  ===========  ===========================================================================

The slave reaches the core-domain registers over synchronous paths of one core cycle. No clock is asynchronous to
another, and no signal is synchronized between ``clk`` and ``axi_clk``.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each level passes the reset it uses through
``mcr_reset_sync``, two flip-flops in series clocked by the domain's clock, with no asynchronous clear, so that
assertion and release are both synchronous. The core logic of both levels takes its reset through two more flip-flops
behind the synchronizer, and uses it as an ordinary synchronous reset. The AXI4-Lite slave sees the synchronizer's own
output as well, so it learns of a core reset two cycles before the core logic enters it and of the release no earlier
than the core logic leaves it. In ``test_mode`` the synchronizers and the delay are bypassed, and the reset port drives
the reset directly.

==============================================  =====================================  ===============================
Signal                                          Asserted (``clk`` edge after change)   Released
==============================================  =====================================  ===============================
Core synchronizer output, seen by the slave     2                                      2
Core logic reset, top and every partition       4                                      4
``s_axi_awready``, ``wready``, ``arready``      low from the ``axi_clk`` edge after 2  high from the ``axi_clk`` edge
                                                                                       after 4
``in_ready``, ``eg_valid``                      low from 4                             as the logic allows after 4
``axi_rst_n`` synchronizer output               2 (``axi_clk`` edges)                  2 (``axi_clk`` edges)
``s_axi_bvalid``, ``s_axi_rvalid``              low from ``axi_clk`` edge 3 after
                                                ``axi_rst_n`` falls
==============================================  =====================================  ===============================

A domain is *in reset* while its reset is asserted at the logic.

Because the top and each partition synchronize ``rst_n`` separately, their resets can start and end one cycle apart.
Every exchange between the levels that follows a reset tolerates that cycle (see Credits). ``rst_n`` must be held low
for at least three ``clk`` periods, so that every synchronizer sees it. A shorter pulse can reset one level and not
another.

A core reset alone clears every core-domain register, counter, table entry and credit, discards every beat in flight,
and leaves the AXI slave running. While the core is in reset, ``in_ready`` and ``eg_valid`` are low and credit messages
are ignored. An AXI reset alone clears the slave's own state and sends no response to an access in progress. Such an
access is either dropped or, if the slave has already passed it to the core, completed there whole, so that a register
is written with all of its address, data and strobes or not at all. A core reset alone with an access in flight
executes the access once, before or after the reset, and the slave answers it with OKAY. While either domain is in reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low.
An access presented in the first cycle after both resets have ended is served normally.

Data path
---------

A TLP enters as beats of eight dwords. The top registers the beat (``mcr_ingress``), looks up the group's mask in
``mcr_group_table`` and ANDs it with ``PORT_ENABLE``, then checks credits for every destination port in one cycle
(``mcr_credit``). A TLP whose mask is empty, because its group is unused or at or above ``GROUP_ENTRIES``, is taken at
full rate, counted in ``DROP_COUNT``, and sent nowhere.

``mcr_lane_launch`` drives the beat into two outward lanes, west to ``u_port3`` and east to ``u_port4``. Bit i of a lane's
mask belongs to the i-th partition from the middle. Each partition registers the lane, keeps the beat when bit 0 of the
mask is set, and forwards the registered beat with the mask shifted down by one. The lanes have no back-pressure: the top
launches a beat only when every destination has buffer space for it.

In the partition, ``mcr_buffer`` writes kept beats into four ``mcr_sram_2p`` (one 256-bit beat at each of 128 addresses)
and keeps each beat's TLP boundaries in flip-flops. ``mcr_packer`` reads beats in order and fills the TLP region of the
port's flits. ``mcr_crc64`` and ``mcr_fec`` compute the check bytes as the flit goes out, and ``mcr_flit_out`` adds the
data-link bytes and drives the egress through a skid buffer.

Credits
-------

Link credits
~~~~~~~~~~~~

Each port has three pools of posted credits: a dedicated pool for VC0, a dedicated pool for VC1, and a shared pool. Each
pool holds header credits (8 bits) and data credits (12 bits). All pools are zero after a core reset, and the port is
*not loaded*.

After its reset ends, each partition raises ``cr_init``. The link layer answers with one load message for each pool, the
shared pool last, and each load sets the pool to the credits that the link partner has free, net of flits that the link
layer has already taken. The shared-pool load also carries, on ``cr_seq``, the sequence number of the next flit that the
link layer expects. The port is loaded from the shared-pool load on, and ``cr_init`` falls in the second cycle after
that load is on ``cr_*``. Each pool keeps its own loaded flag, and an increment is ignored unless its pool has been
loaded since the reset, because that pool's load counts it. The link layer answers each rise of ``cr_init`` with exactly
one set of loads and sends a load only in a cycle in which ``cr_init`` is high. A load that reaches a partition in reset
is lost, so when ``cr_init`` falls with a reset before the shared-pool load was sent, the link layer answers the next
rise with all three loads.

A TLP needs one header credit and ``in_data_fc`` data credits at each destination port. It is charged wholly to one pool
a port: the dedicated pool of its VC if that pool holds both amounts, else the shared pool if it holds both, else the TLP
waits. A port that is not loaded holds no credits, so a TLP for it waits. The check and the debit for all destinations
take one cycle, so the first beat of the next TLP sees the debited pools.

The receiver of a flit charges an unmarked TLP to its shared pool. A copy charged to a dedicated pool is therefore
preceded in the flit by one marker dword, 0x0000008D (byte 0 is 0x8D, the other bytes zero), which the link partner reads
as the dedicated-credit marker of the TLP that follows. The marker carries no data credit. It takes a dword of the flit,
so pacing and packing count it.

Buffer credits
~~~~~~~~~~~~~~

The top counts the free beats of each partition's buffer. The count is zero after reset. The partition sends
``buf_init`` in the first cycle after its reset ends, which sets the count to 128, and ``buf_free`` for each beat that it
reads out of the buffer. A beat is launched to a port only when the count is at least one.

Pacing
~~~~~~

A flit carries 59 TLP dwords in eight cycles, and a beat carries eight dwords a cycle. To keep a long TLP from building
a backlog in the partition, the top paces each port with an allowance A, counted in eighths of a dword, signed, and set
to C = 64 (eight dwords, one beat) by reset. In a cycle in which n dwords are launched to the port

    A' = min(A + 59 - 8 n, 2 C)

and in a cycle with no launch to the port A' = min(A + 59, C). n is eight on a full beat, ``in_end_dw`` + 1 on a last
beat, and one more for a marker. A beat is launched to a port only when A is not negative, so A stays between -13 and
128. In steady state the port receives 59 dwords every eight cycles, exactly its flit rate.

The cap is applied after the debit. Applied before it, as min(A + 59, C) - 8 n, it lets a port refill only to C, and a
run of full beats then gets two beats in three cycles (5.3 dwords a cycle, a flit every 11 cycles). The higher cap in a
cycle with a launch lets the port keep the allowance that a short last beat leaves unused.

From an idle port, A falls by 5 with each full beat, so the first 13 beats of a TLP pass back to back. The allowance sets
how far a TLP can run ahead of its port's flits. A TLP of n dwords leaves the ingress about (n - 8) / 7.375 cycles after
its first beat, while its closing flit ends 8 ceil(n/59) cycles after the first flit starts. The latency then peaks at
n = 59k + 1, where 8 ceil(n/59) - n / 7.375 approaches 7.9 cycles, and the run-ahead adds (C + 64) / 59 = 2.2 cycles.
With the 13 cycles of pipeline in the first six rows of the latency table, the worst case is 13 + 7.9 + 2.2 = 23.1
cycles, inside the bound of 24.

Collisions
~~~~~~~~~~

=====================================================  ===================================================================
Event                                                  Outcome
=====================================================  ===================================================================
Credit increment in the cycle of a debit of the pool   Both apply.
Buffer ``buf_free`` in the cycle of a launch           Both apply.
Increment to a pool not loaded since the reset         Ignored.
Load while loaded                                      Replaces the pool. Never sent by a conforming link layer.
=====================================================  ===================================================================

Packing
-------

Each port's flits carry a stream of dwords in its 59-dword TLP region (bytes 0 to 235). The stream holds, for each copy in
the order the port received them, the marker if the copy is charged to a dedicated pool, and then every dword of the TLP.
NOP dwords (0x00000000) may stand between TLPs, never inside a TLP and never between a marker and its TLP.

Padding is decided one beat at a time. A flit starts when a dword of a TLP is ready. Each beat then carries the dwords
that have reached the packer, and when no TLP is in progress the rest of the beat is filled with NOPs, while later beats
of the same flit stay open for new TLPs. Inside a TLP the packer never pads. If the next dwords of a TLP are late, the
beat is held with ``eg_valid`` low until they arrive, so the link layer must accept gaps inside a flit. Once offered, a
beat stays on ``eg_data`` with ``eg_valid`` high until ``eg_ready`` takes it.

Flit format
-----------

=============  ===========================================================================================
Bytes          Content
=============  ===========================================================================================
0 to 235       TLP region: 59 dwords. Dword j is bytes 4j to 4j+3, and byte 4j is bits [7:0] of the dword.
236 to 241     Data-link bytes: byte 236 is {6'b0, seq[9:8]}, byte 237 is seq[7:0], bytes 238 to 241 are zero.
242 to 249     CRC-64 over bytes 0 to 241, most significant byte first.
250 to 255     Reed-Solomon check bytes, two for each of three interleaved groups.
=============  ===========================================================================================

The sequence number is that of the shared-pool load for the first flit after a load, and increases by one, modulo 1024,
for each later flit.

The CRC uses the polynomial 0x42F0E1EBA9EA3693 (x^64 + x^62 + x^57 + ... + x + 1, the ECMA-182 polynomial). The register
starts at all ones, bytes 0 to 241 enter in order with bit 7 of each byte first, nothing is reflected, and the result is
not inverted. Byte 242 holds bits [63:56] of the result and byte 249 bits [7:0].

The FEC is a shortened Reed-Solomon code over GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D),
alpha = 0x02, and the generator g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02. Byte i of the flit belongs to group
i mod 3. Group k's data are the bytes i < 250 of that group in increasing order, the first as the highest power. Its check
bytes are the remainder r1 x + r0 of d(x) x^2 divided by g(x): r1 goes in the group's lower-numbered check byte and r0 in
the higher (group 0: bytes 252 and 255, group 1: bytes 250 and 253, group 2: bytes 251 and 254). The remainder is what
this register computes, starting from zero, for each data byte d in order:

    f = d ^ r1,  r1 = r0 ^ (f * 0x03),  r0 = f * 0x02

These choices follow the flit layout of the PCI Express Base Specification, Revision 6.0 (Physical Layer, Flit Mode):
byte positions, a CRC of 8 bytes over 242 bytes, and three interleaved two-byte Reed-Solomon codes. The polynomial values
and the data-link byte contents above are this block's own, and the reference model implements exactly them.

Latency
-------

The latency of a TLP at a port runs from the cycle in which its last beat is taken on the ingress to the cycle in which
the port transfers the last beat of the flit that holds the TLP's last dword. With ``eg_ready`` high, no earlier TLP
waiting at the credit check and the port's credits available, it is at most 24 cycles, for every TLP length from 1 to 1028
dwords.

=====================================================  ==========  ======
Stage                                                  Where       Cycles
=====================================================  ==========  ======
Ingress register and skid buffer, header fields        top         1
Group table lookup, credit amounts                     top         1
Credit check, debit and pacing, into the lane launch   top         1
One lane register a partition, to the outermost        partitions  4
Buffer write, buffer read, read register               partition   3
Packer, CRC and FEC, egress register                   partition   3
Closing flit, worst case                               partition   8
Total, worst port                                                  21
=====================================================  ==========  ======

Registers
---------

The AXI4-Lite slave serves one access at a time. When a write (address and data) and a read are both waiting at the
same ``axi_clk`` edge, the write is served first, unless a write has already been served while that read waited: then
the read is served first. A read that the slave has taken is therefore answered after at most two writes, the one in
progress and one more, whatever the write channel does. Each access reads or writes its register in one core cycle.

=====================================================  ===================================================================
Event                                                  Outcome
=====================================================  ===================================================================
``GROUP[g]`` write in the cycle of a lookup of g       The lookup sees the old mask. The next lookup sees the new one.
``PORT_ENABLE`` write during a TLP                     The TLP keeps the mask it was given at its first beat.
Counter read in the cycle of its increment             The read returns the value before the increment.
Access in the first cycle after a reset ends           Served. A read returns the register's reset value if it has not
                                                       changed since.
Write to an address taken no later than a read of it   The write is served first, and the read returns the new value.
=====================================================  ===================================================================

Size
----

``GROUP_ENTRIES`` sizes the group table, from 32 to 96 entries. Synthesis of the top at 64 entries gave 30,989 cells
beside the partitions (mcr_top-05), against a planned 16,000, so the table was set to 32 entries, the size nearest the
plan.
The top is still about twice the planned size, because the credit stage computes the pool checks of all eight ports and
three pools for both outcomes of the launch, which keeps the one-cycle check and debit within the period. The planned
sizes are corrected to the measured ones.

==========  =============  ==================  ======================================
Level       First plan     Planned (measured)  Run
==========  =============  ==================  ======================================
mcr_port    22,000         22,600              synthesis of mcr_port-04
mcr_top     16,000         29,800              synthesis of mcr_top-06, 32 entries
==========  =============  ==================  ======================================

Floorplan
---------

The switch leaves the block a strip 100 um tall, with the central buffer along its south edge and the eight port tiles
along its north edge. The die is 970.92 x 100 um. The eight partitions stand in one row at y = 8.64 um, ``u_port0`` to
``u_port3`` west of the middle in orientation R0 and ``u_port4`` to ``u_port7`` east of it mirrored (MY), so that every
partition's inner edge faces the middle. Neighbouring partitions are 4.104 um apart, the row ends 7.344 um from each end
of the die, and every partition origin lies on a 0.432 um grid. The sizes are derived in the top budgets document
(Outline).

The centre region, 90.072 um wide between ``u_port3`` and ``u_port4``, holds the top's own logic: the ingress
pipeline, the group table, the credit counters, the register block, the AXI4-Lite slave, the reset synchronizers and
the lane launch. The band below the partitions holds no logic of the top. It carries the clock trunk, the resets, the
test controls and the AXI4-Lite wires with their repeaters. Three rows above the partitions, the north strip, hold the
buffers of the egress and credit ports. Global placement pulls the AXI4-Lite slave, the reset synchronizers and the
core reset's test-mode select towards their pins, so these cells are moved into the centre region after it.

==========================  =======================================================================================
Pins                        Edge
==========================  =======================================================================================
``in_*``, clocks, resets,   middle of the south edge
``scan_en``, ``test_mode``
``eg_*``, ``cr_*`` of p     north edge, above ``u_port<p>``
``s_axi_*``                 west edge, level with the band
``scan_in``, ``scan_out``   south edge, below each partition (chains 32 to 35 at the ends of the centre region)
==========================  =======================================================================================

Inside a partition, ``fan_in_*`` and ``ret_out_*`` are on the inner edge and ``fan_out_*`` and ``ret_in_*`` on the outer
edge at the same heights, so that a lane hop crosses only the channel. ``eg_*`` and ``cr_*`` are on the north edge, and
the clock, reset and scan pins on the south edge. The four SRAMs lie unrotated along the south side as two back-to-back
pairs (R0 beside MY). The outer pairs' pin edges face the logic at either end of the row, and the inner pair's pins face
each other across a 10 um channel that also holds their hold buffers. The packer, CRC and FEC logic sits in the middle of
the partition, between the bump rows and under the egress pins.

Partitions route signals on M2 to M6 and the top on M2 to M7. M7 is vertical, so no top-level signal crosses a partition
horizontally, which is why the wide datapath runs through the partitions' lanes and the global signals run in the band.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk of BUFx12f_ASAP7_75t_L cells, drawn by script along the band
once the tree builder has run, carries it to the clock pins of the eight partitions. The trunk is a one-dimensional
H-tree. Every node lies midway between the two nodes or pins that it drives, so every path from the root to a partition
pin passes the same cells and the same length of wire. The trunk's nets are routed at twice the normal width and
spacing. Each partition builds its own tree from its clock pin.

The top's own registers of ``clk`` and of ``axi_clk`` hang on trees that the tree builder builds for each clock. Each
tree is driven from its port through a copy of one root-to-pin path of the trunk, folded along the band so that it
tracks the trunk at every corner, and a number of delay buffers of the same cell. The copies and the delay buffers are
routed like the trunk. Delay buffers are added until the mean clock arrival of the top's registers at SS matches that
of the partitions' registers. The partitions' registers are taken to arrive at the mean arrival on the partitions'
clock pins plus the mean of the minimum and maximum clock tree path that the partition's slow timing view states.
These arrivals are measured with each clock port loaded as it stays, by the trunk and the copy. The method is derived in
the top budgets document (Clock trees).

Inside a partition, the two clock pins of each SRAM are taken off the clock net before the tree is built. Afterwards
they get a buffer of their own beside the SRAM, in parallel with the leaf buffer of the register tree that lies
nearest.

Skew across all registers of both levels is held to 100 ps, measured by flat timing of both levels' netlists. Clock
gates are ``mcr_clock_gate`` instances on the kit's ICG cell, with the test enable tied to ``scan_en``, on every wide
register group that has an idle state.

Power grid
----------

Both levels are fed by one grid. The partition draws M1 to M6, and its M6 straps are its supply pins. The top draws the
same lower layers in its own rows and M7 to M9 over the whole die, and its M7 straps land on the partitions' M6 pins.
VDD and VSS alternate on every strap layer. The pitch below is that of one net, and the spacing is the gap between a
VDD strap and the VSS strap beside it.

=========  =========================  ==========  ==========  ==========  ===========================================
Level      Layer                      Direction   Width (um)  Pitch (um)  Spacing (um)
=========  =========================  ==========  ==========  ==========  ===========================================
mcr_port   M1, M2 followpin rails     horizontal  0.018       0.54
mcr_port   M5                         vertical    0.12        3.6         0.072
mcr_port   M6, supply pins            horizontal  0.288       5.4         0.096
mcr_port   M5 over each SRAM          vertical    0.12        2.0         0.072, halo of 1 um round the SRAM
mcr_top    M1, M2 followpin rails     horizontal  0.018       0.54
mcr_top    M5                         vertical    0.12        1.8         0.78
mcr_top    M6                         horizontal  0.288       5.4         0.096
mcr_top    M7                         vertical    0.544       2.7         0.806
mcr_top    M8                         horizontal  0.48        1.04        0.04
mcr_top    M9                         vertical    0.48        1.04        0.04
=========  =========================  ==========  ==========  ==========  ===========================================

The SRAM straps cross the SRAM's M4 supply pins and meet the partition's M6 straps. At the top, M1 to M6 cover the band,
the centre region, the margins and the north strip. M6 leaves two VDD and VSS pairs in the band and one over the north
strip. The VDD strap of that pair is drawn whole along the core, with vias to every M5 strap of the strip and to every
M7 strap, and the M7 straps that stop short of it are extended to it. The top's M5 straps are left out wherever they
would cross the straight wire between a partition pin and the die pin that faces it. Over the partitions, where those
wires run every 0.336 um, an M5 strap with its via stacks stands in the middle of every sixth gap between two of them,
VDD and VSS in turn. The partition's LEF gives each M6 supply strap as pieces that part halfway between its crossings
with the partition's M5 straps, so that the top's drop analysis takes the partition's current where it enters.

The block has 40 bumps on a 50 um grid in two rows, at y = 25 um and y = 75 um, VDD and VSS in a checkerboard. Each bump
is a 16 um square window of M9 that holds only its own net's straps. The other net's M9 straps and their vias to M8 are
cut out of the window with a clearance of 0.4 um, and the pieces of the own net's straps inside the window form the
block's supply pin of that net. The columns are placed in the top budgets document (Power grid and IR drop).

The static drop limit is 3% of 0.7 V on each rail at 1.25 times the power-virus power. Drop scales with current, so the
two levels together may drop 2.4% at the virus power itself. It is shared as 0.6% inside the partition (its supply pins
to its cells) and 1.8% at the top (bumps to the partition pins and the top's cells). Each SRAM is taken at 3 mW for the
analysis. The drop of each level is reported in the power integrity document.

Scan
----

Both levels have full scan, with the first stage of each reset synchronizer left out. Each partition has four chains,
chain c running from ``scan_in[c]`` to ``scan_out[c]``, and the top has four of its own. At the top, chain 4p + c runs
through chain c of ``u_port<p>``, and chains 32 to 35 hold the top's own flip-flops. The chains are stitched by
placement. The scan flip-flop of the kit has only an inverting output, so a chain of odd length returns its pattern
inverted. The lengths of the chains are given in the scan document (Chains).
