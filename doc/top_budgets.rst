Top budgets
===========

The top ``mcr_top`` is a strip of two bump rows. Its eight partitions stand in one row over a band of top-level wires
along the south edge, four on each side of a centre region that holds the top's own logic: the ingress pipeline, the
group table, the credit counters, the register block, the AXI4-Lite slave, the reset synchronizers and the lane launch.
Signals of the top route on M2 to M7, and M8 and M9 carry power only.

Outline
-------

The bump pitch is 50 um and the strip holds two rows, at y = 25 um and y = 75 um, so the die is 100 um tall. The
partition is 105.192 x 90.18 um, the outline fixed at RTL freeze. The die is as wide as the partition row and a margin
of 7.344 um at each end:

    8 x 105.192 + 6 x 4.104 + 90.072 + 2 x 7.344 = 970.92 um

Every partition origin is a multiple of 0.432 um, the least common multiple of the site width (0.054 um) and the M4
and M5 track pitch (0.048 um), so that the pins of the R0 and MY copies fall on the top's tracks. The pitch of the
copies, 105.192 + 4.104 = 109.296 um, is 253 such steps, and the centre region and the channel beside it together,
90.072 - 4.104 = 85.968 um, are 199. The partitions stand at y = 8.64 um, which is on a row and on the M4 and M6
tracks. The flow reads the partition's width from its abstract.

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Die                                    970.92 x 100 um (97,092 um2)
Core (rows)                            0.54 to 970.38 um by 0.54 to 99.9 um
Partition row                          y = 8.64 um to 98.82 um
``u_port0`` to ``u_port3``             R0, west edges at 7.344, 116.640, 225.936, 335.232 um
``u_port4`` to ``u_port7``             MY, west edges at 530.496, 639.792, 749.088, 858.384 um
Channels                               4.104 um
Centre region                          x = 440.424 um to 530.496 um (90.072 um)
=====================================  ================================================

The top's cells take 4,641 um2 routed in the first full pass (mcr_top-08). The centre region holds 90.072 x 99.36 um
of rows, about 8,950 um2, so they fill about 52% of it, against 86% of the old centre region of 60 um. Soft placement
blockages cover the band outside the centre region and the margins, so that global placement keeps the synthesized
cells in the centre region, while repeaters, port buffers and clock buffers added later may be legalized in the band.

Global placement does not keep every cell out of the soft blockages. In mcr_top-09 it left 264 of the 444 cells of the
AXI4-Lite slave in the band by the AXI4-Lite pins, and the core reset synchronizer and its delay registers under
``u_port2``, by the partitions' reset pins. The clock trees then reached those registers late and with slow edges. The
slave's cells are therefore moved 12 um east of ``u_port3`` at the middle height of the core, and the two
synchronizers, the core reset's delay registers and the gates that select the core reset in ``test_mode`` to the
``rst_n`` pin, 1.08 um above the core's south edge, right after global placement. The repeaters that timing-driven
placement had put on their wires outside the centre region are taken out, and the repair after placement then buffers
the long wires again. Moved after the clock tree instead, they left setup 1.1 ns short on the AXI4-Lite wires, which
only the repair after placement buffers (mcr_top-10). With the select left behind at x = 252 um, by the partitions'
reset pins, the reset reached the top's registers 82.5 ps late at placement, and with every repeater of the reset tree
taken out, 308 ps late (mcr_top-11).

Band and north strip
--------------------

The band below the partitions holds the 30 rows from 0.54 um to 8.64 um, of which the highest is the partitions'
row halo, so 29 rows up to 8.37 um are usable. It carries the clock trunk to the partitions' clock pins, the resets,
``scan_en`` and ``test_mode``, and the AXI4-Lite wires from the west edge to the middle, with their repeaters. Those are
about 85 wires east and west (79 used AXI4-Lite wires, the trunk, two resets and two test controls). Over 7.83 um the
band has 163 M4 tracks and 122 M6 tracks, less two VDD and VSS pairs of M6 straps (about 24 tracks), so about 260
tracks are free for them. The trunk and the copies of its path take more than one track each, because they are routed
at double spacing.

The north strip above the partitions holds three rows, from 99.09 um to 99.9 um, above a halo row. Every egress and
credit port gets a buffer there, 293 a partition. After placement in mcr_top-09 the strip held 2,356 cells of
171.4 um2 in 785.6 um2 of rows, about 22%. Each of these ports sits straight above the partition pin that it serves,
so its wire only crosses the 1.18 um between the partition's north edge and the die edge.

The channels between partitions hold no rows, since the 2 um row halo on each side of a partition covers them. A lane
hop crosses a channel on one M4 track.

Pins
----

==========================================================  =====  =============================================
Ports                                                       Edge   Placement
==========================================================  =====  =============================================
``in_*``                                                    South  Spread over the centre region
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``              South  Middle of the centre region
``scan_en``, ``test_mode``                                  South  Middle of the centre region
``scan_in[35:32]``, ``scan_out[35:32]``                     South  West and east ends of the centre region
``eg_*``, ``cr_*`` of port p                                North  Above the pin of ``u_port<p>`` that it meets
``scan_in``, ``scan_out`` of chains 4p to 4p + 3            South  Below the pin of ``u_port<p>`` that it meets
``s_axi_*``                                                 West   y = 1.02 um to 7.60 um
==========================================================  =====  =============================================

The pins of the centre region are spread over the M5 tracks from 1 um inside its west edge to 1 um inside its east
edge, in this order: ``scan_in[35:32]``, the first half of the ingress bits, the two resets, the two clocks,
``scan_en`` and ``test_mode``, the second half of the ingress bits and ``scan_out[35:32]``. The 106 AXI4-Lite pins are
spread over the M4 tracks from 1 um to 1 um under the partitions, level with the band that carries their wires. Pins on
the north and south edges are on M5 and those on the west edge on M4.

Port budgets
------------

The top's port budgets are those of the specification's interface, counted from the mean clock arrival at the top's
registers. Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. Cells and nets take a derate of
5% early and late, and clocks have 28 ps of setup and 8 ps of hold uncertainty.

=====================================  ==============  ==============  ==============
Ports                                  Clock           Input (ps)      Output (ps)
=====================================  ==============  ==============  ==============
``in_*``                               ``clk``         0 to 380        0 to 380
``eg_*``, ``cr_*``                     ``clk``         0 to 425        0 to 425
``s_axi_*``                            ``axi_clk``     0 to 940        0 to 940
``scan_in``, ``scan_out``              ``clk``         0 to 380        0 to 380
``scan_en``, ``test_mode``             ``clk``         0               none
Every port, mode ``shift``             10 ns clocks    0 to 4000       0 to 4000
=====================================  ==============  ==============  ==============

The specification gives the scan ports no budget in mode ``func``. They take that of the ingress, whose pins share the
south edge with them.

An egress or credit port reaches a partition pin through one buffer and the 1.18 um of the north strip. The partition's
budget on those pins is 460 ps, so the top's share of the path is the remaining 35 ps.

The resets are asynchronous. In mode ``func`` only the two-flop synchronizers of the top and of the partitions sample
them, and each path there, to the top's synchronizers and to the partitions' ``rst_n`` pins, is bounded to one core
cycle (941 ps) from the pin. In mode ``shift`` the tester holds both resets released and ``scan_en`` and ``test_mode``
at 1. In the implementation flow, which has no mode, ``scan_en`` and ``test_mode`` are left free so that the scan paths
are repaired too. ``scan_en`` changes only between shift cycles, so the flow bounds it to 6 ns instead of one core
cycle. ``test_mode`` is static in operation, so no path starts at it there, and the reset bypass that it opens is not
timed to the outputs.

The partition is read from views written from its routed database and its extracted parasitics: its LEF, and one
Liberty view for each of the slow, typical and fast corners, each from a session with that corner alone
(``flow/views.tcl``). The partition's clock port is left undriven in that session, and its ``test_mode`` is held at 0,
because the top never toggles a reset through the bypass. The views state the partition's own clock tree as a minimum
and a maximum clock tree path on ``clk``. The slow views of mcr_port-09 give a mean of the two of 248.9 ps, as read in
mcr_top-09. A view of a partition without a tree states no latency, since its unbuffered clock net would appear as
1.2 ns of latency and 358 fF on the clock pin.

Clock trees
-----------

``clk`` reaches the eight partitions over a trunk that ``flow/mcr_top/clock_trunk.tcl`` draws in the band after the
tree builder has run. Before the builder runs, the partitions' clock pins are taken off the clock net
(``flow/mcr_top/cts_pre.tcl``), so that the builder builds only the top's own register trees. The trunk is a
one-dimensional H-tree. Each node lies midway between the two that it drives, and the partitions' clock pins lie at the
middle of their south edges, mirrored about the die's centre, so every path from the root to a pin has the same length
(425.592 um in mcr_top-09) and the same cells.

=========  ==========================================  =========================================
Level      Nodes                                       Repeaters on each branch
=========  ==========================================  =========================================
Root       the die's centre                            none
1          midway between the level-2 nodes of a side  four, at equal spans of about 52 um
2          midway between two partition pins           one, at the middle of the span
Leaf       under each partition's clock pin            none (one span of about 55 um)
=========  ==========================================  =========================================

Every node, repeater and leaf is a BUFx12f_ASAP7_75t_L, 27 in all, and a path from the root to a pin passes nine of
them and eight spans of wire. The trunk runs on the band's middle row, and the leaves sit three rows under the
partitions. Every trunk net has double spacing, because the band's other wires otherwise couple to it unevenly.
Routed without that rule in mcr_top-09, the trunk's west half, which shares the band with the AXI4-Lite wires, reached
its pins 38 ps after the east half. Double width as well left 63 Rect Only violations on M4 and M5 where the wide wires
meet the pins, which the detailed router could not remove (first routing of mcr_top-11).

The top's own trees, for ``clk`` and ``axi_clk`` alike, hang from their ports behind a copy of one root-to-pin path of
the trunk: the same nine cells driving the same eight spans of wire, folded along the band two rows under the trunk,
``clk`` to the east and ``axi_clk`` to the west, so that the copy tracks the trunk at every corner. Buffers of the same
cell beside the port then stand for the partitions' own latency. The partitions' registers are taken to arrive at SS
at the mean arrival on their eight clock pins plus the mean of the slow view's minimum and maximum clock tree path.
That target is measured only once both copies are in place, with each clock port loaded as it stays. Measured with the
root of the top's own tree still on the port beside the trunk, as in mcr_top-09, the pins read 44 to 84 ps late, and
the top's registers ended about 85 ps behind the partitions'. The delay buffers are added one at a time until the top's
registers' mean arrival at SS is no more than 10 ps before the target, and are routed with the same rule as the trunk.
The constraints are then read again, so that the port budgets count from the new mean arrival, and timing is repaired.
Clock wires are estimated as M5 during the tree stage at both levels.

The skew target of the specification (Clock tree) covers every register of both levels, ``clk`` and ``axi_clk``
together, at SS and FF, and is measured by the project's own flat timing. Sign-off's own limit on the registers at the
ports is 5% of each period (47.1 ps for ``clk`` and 94.1 ps for ``axi_clk``).

Routing
-------

The top routes on M2 to M7 with the flow's own global routing, its reserve of 25% of each layer, and the repair that
follows it. The repair aims 30% under the Liberty slew limit and 15 ps above setup (``flow/mcr_top/layout.mk``). With
no slew margin the band's long AXI4-Lite wires came out of extraction in mcr_top-09 at up to 0.42 ns against the
0.32 ns limit, and with 20% a partition input net came out at 0.326 ns (mcr_top-11). Detailed routing took up to
10.6 ps of setup from paths that met at global route (mcr_top-11). In mcr_top-13 the worst slew after extraction was
0.244 ns and setup +25.0 ps at SS. The partitions' views block M2 to M6 over them, so every east-west wire of the top
runs in the band or in the centre region.

Power grid and IR drop
----------------------

The drop limit of the specification (Power grid) is 21 mV per rail for both levels stacked at 1.25 times the
power-virus power, and sign-off's share for the top is 12.6 mV at the virus power itself. The own IR map of
mcr_top-13 took each partition at 80.2 mW and the top's own cells at 22.3 mW at the virus power (664.1 mW). At 1.25
times that power a partition draws about 100 mW, and the block 1.19 A at 0.7 V, so each of the 20 VDD bumps feeds
about 59 mA. The design was sized on mcr_top-08's map (79.3 mW a partition, 23.9 mW of top cells), within 1% of it. The layers, widths and pitches of the grid are given in the specification (Power grid).

M8 and M9 carry no signal. Their straps stay under 0.5 um wide, where the spacing may be 0.04 um, so each net covers
46% of both layers. A grid study of the placed top at 1.25 times the virus power, with the partitions as current sinks,
read 34 mV at the partitions' pins with M7 at 5.4 um and 26 mV with M7 at 2.7 um (the run was not recorded). Over the
partitions M7 is free of signals, so the closer pitch costs no routing.

The north strip's port buffers are fed from its own M5 and M6 straps. The M5 straps are left out where they would cross
the straight wire between a partition pin and the die pin that faces it. Those wires run every 0.336 um (seven M5
tracks) over a partition, so the grid's 1.8 um pitch falls clear of them only now and then, and it kept one to nine
straps a net over each partition (mcr_top-11). ``flow/mcr_top/strip_supply.tcl`` therefore adds a copy of a strip strap,
0.12 um wide with its via stacks, in the middle of every sixth gap between two pin wires, VDD and VSS in turn (189 VDD
and 181 VSS straps in mcr_top-13). Each takes three to five of the six free M5 tracks of its gap and one M3 and M4 via
landing at each rail of its net, in one gap in six, which leaves the strip's buffers five gaps in six untouched. The M6
offset places one VDD and VSS pair over the strip's three rows, because the grid generator keeps core straps only over
rows. It still drops that pair's VDD strap over every partition and keeps it only between the partitions, so the same
script draws it again along the whole core after the grid is built. In mcr_top-09, without that strap, the strip's VDD
rails were fed along M1 and M2 from the channels.

The vias from M6 to M7 and from M7 to M8 have a cut pitch of 0.078 um, and those from M8 to M9 0.114 um, because the
default pitch breaks the V6 and V8 spacing rules of the layout checks.

The bumps stand in as many columns of 50 um as fit a 16 um pad, floor((970.92 - 16) / 50) + 1 = 20, centred on the die,
so column k (k = 0 to 19) lies at x = (970.92 - 19 x 50) / 2 + 50k = 10.46 + 50k um in both rows. The bump at column k
is VDD in the row at 25 um when k is even and in the row at 75 um when k is odd, and VSS in the other row
(``flow/mcr_top/bumps.tcl``). In mcr_top-09, 39 pads held 15 strap pieces of 0.48 um and one held 14.
