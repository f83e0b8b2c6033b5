Top budgets
===========

The top ``mcr_top`` is a strip of two bump rows. Its eight partitions stand in one row on a band of top-level cells
along the south edge, four on each side of a centre region that holds the top's own logic: the ingress pipeline, the
group table, the credit counters, the register block, the AXI4-Lite slave and the lane launch. Signals of the top route
on M1 to M7, and M8 and M9 carry power only.

Outline
-------

The bump pitch is 50 um and the strip holds two rows, at y = 25 um and y = 75 um, so the die is 100 um tall. The die
is as wide as the partition row and a margin of 7.2 um at each end, which holds the input buffers of the AXI4-Lite pins
on the west edge and the end cells of the rows. The partition is 96.552 x 90.18 um, so the row is

    8 x 96.552 + 6 x 4 + 60 = 856.416 um

wide (eight partitions, six channels of 4 um and the centre region of 60 um), and the die is 870.816 um wide. The flow
reads the partition's width from its abstract, so the die follows a new partition outline.

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Die                                    870.816 x 100 um
Core (rows)                            0.54 to 870.276 um by 0.54 to 99.36 um
Partition row                          y = 7.584 um to 97.764 um
``u_port0`` to ``u_port3``             R0, west edges at 7.200, 107.760, 208.320, 308.880 um
``u_port4`` to ``u_port7``             MY, west edges at 465.408, 565.968, 666.528, 767.088 um
Channels                               4.008 um
Centre region                          x = 405.432 um to 465.408 um (59.976 um)
=====================================  ================================================

The partitions are placed by a query for the instances of ``mcr_port`` and are snapped to the routing grid, so that
the pins of the mirrored copies stay on their tracks. This moves them by up to 24 nm from the nominal positions.

Band and north strip
--------------------

The band below the partitions is 7.584 um tall, 28 placement rows less the halo of one row at the partitions. It
carries the clock trunks to the partitions' clock pins, the resets, ``scan_en`` and ``test_mode``, and the AXI4-Lite
wires from the west edge to the middle. Those are about 110 wires, against 150 M4 tracks and 110 M6 tracks in the band,
less two VDD and VSS pairs of M6 straps. The band also holds the input and output buffers of the pins on the south edge.

The strip above the partitions is 2.236 um tall and holds four placement rows. Every egress and credit port gets a
buffer there, 2,344 buffers of 0.075 um2, which fill about 18% of those rows. Each of these ports sits straight above
the partition pin that it serves, so its wire only crosses the strip.

After global placement, the rows of the centre region are 56% full, those of the band 18% and those of the north strip
26%. The placer puts the group table in the band west of the centre region and spreads the AXI4-Lite slave along the
band towards its pins.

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
``scan_in[35:32]``, ``scan_out[35:32]``                     South  Ends of the centre region
``eg_*``, ``cr_*`` of port p                                North  Above the pin of ``u_port<p>`` that it meets
``scan_in``, ``scan_out`` of chains 4p to 4p + 3            South  Below the pin of ``u_port<p>`` that it meets
``s_axi_*``                                                 West   1 um to 15.6 um
==========================================================  =====  =============================================

Pins on the north and south edges are on M5 and those on the west edge on M4.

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

An egress or credit port reaches a partition pin through one buffer and the 2.2 um of the north strip. The partition's
budget on those pins is 460 ps, so the top's share of the path is the remaining 35 ps.

The resets are asynchronous. In mode ``func`` only the two-flop synchronizers of the top and of the partitions sample
them, and each path there is bounded to one core cycle. In mode ``shift`` the tester holds both resets released and
``scan_en`` and ``test_mode`` at 1. In the implementation flow, which has no mode, ``scan_en`` and ``test_mode`` are
left free so that the scan paths are repaired too. ``test_mode`` is static in operation, so no path starts at it there,
and the reset bypass that it opens is not timed to the outputs.

The partition is read from views written from its routed database and its extracted parasitics: its LEF, and one
Liberty view for each of the slow, typical and fast corners, each from a session with that corner alone
(``flow/views.tcl``). The partition's clock port is left undriven in that session, and its ``test_mode`` is held at 0,
because the top never toggles a reset through the bypass. The views state the partition's own clock tree latency
(about 340 ps at SS), and the top's tree builder reads it as the insertion delay of the partition's clock pin. A view of
a partition without a tree states no latency, since its unbuffered clock net would appear as 1.2 ns of latency and
358 fF on the clock pin.

Clock trees
-----------

The top's tree is built by the flow's tree builder, with clock wires estimated on M5, and balanced against the
partitions' insertion delay. At SS the top's registers take about 705 ps of latency, and the partitions' clock pins
370 to 420 ps, which with the partitions' own 340 ps gives the same arrival. ``axi_clk`` enters on its own pin and
reaches only 79 registers, so its tree came out 400 ps ahead of the core clock's, while the constraints time the two as
one synchronous pair. After the tree, a chain of BUFx24 buffers at the ``axi_clk`` root brings its registers' mean
arrival to within 15 ps of that of ``clk`` at the slow corner (``flow/cts_post.tcl``). The constraints are then read
again, so that the port budgets count from the new mean arrival, and timing is repaired.

Routing
-------

The top routes on M2 to M7. The partitions' views block M2 to M6 over them, so every east-west wire of the top runs
in the band (7.6 um) or the north strip, and the band east of the centre region is where global routing overflows.
The top keeps a reserve of 10% of each layer instead of the platform's 25% (``flow/mcr_top/fastroute.tcl``), drops the
clock roots' non-default rules before global routing (``flow/mcr_top/grt_pre.tcl``), and runs its global route as a
script of its own (``flow/mcr_top/global_route.tcl``) that allows the overflow left, because the flow's step follows
the route with incremental routes that stop on it. Detailed routing stops after four passes. The band's capacity is
the open problem of this floorplan.

Power grid and IR drop
----------------------

The limit is 3% of 0.7 V per rail at 1.25 times the power-virus power, which is 2.4% at the virus power itself. The
partition takes 0.6% from its supply pins to its cells, and the top takes 1.8% (12.6 mV) from the bumps to the
partitions' pins and its own cells.

=======  ===========  ============  =========  ==========================================================
Layer    Direction    Width (um)    Pitch      Use
=======  ===========  ============  =========  ==========================================================
M1, M2   horizontal   0.018         0.54 um    followpin rails of the top's rows
M5       vertical     0.12          5.4 um     band, centre region, margins and north strip
M6       horizontal   0.288         5.4 um     two pairs in the band, one in the north strip, centre region
M7       vertical     0.544         10.8 um    whole die, lands on the partitions' M6 supply pins
M8       horizontal   1.6           10 um      whole die
M9       vertical     1.6           8 um       50 um tiles in a checkerboard, one net a tile
=======  ===========  ============  =========  ==========================================================

The band's M5 straps end at the partitions' halo, 0.5 um below the partitions' south edge, which is below the VDD
rail on top of the band's highest row. That rail would be fed only from its ends, so the flow takes the band's highest
row out from under each partition (a row halo of 0.54 um round the partitions).

The pitch is that of one net, and the other net lies half a pitch away. M8 and M9 carry no signal. M5 straps are left
out where they would cross the straight wire between a partition pin and the die pin that faces it, which leaves about
one in three in the north strip. The vias from M6 to M7 and from M7 to M8 have a cut pitch of 0.078 um, and those from
M8 to M9 0.114 um, because the default pitch breaks the V6 and V8 spacing rules of the layout checks.

The bumps stand in 18 columns at x = 10.408 + 50k um (k = 0 to 17) in both rows. The bump at column k is VDD in the row
at 25 um when k is even and in the row at 75 um when k is odd, and VSS in the other row. Each bump is a 16 um square
supply pin on M9 over the M9 straps of its tile, and M9 keeps in each 50 um tile only the straps of the tile's bump. The
flow writes the points on those straps under each pad, which are the power sources for IR analysis at sign-off.