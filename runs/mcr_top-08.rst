mcr_top-08: the top's clock tree and routing on the routed partition's views
============================================================================

The top was built again from synthesis (29,830 cells by sign-off's count) on the views of the routed partition
(mcr_port-07), at 8 threads, with the clock tree hooks of the partition.

Constraints
-----------

A first probe after the tree gave -705 ps from ``rst_n`` to the credit registers. As in the partition, the input delay
of the resets counted from the registers' mean clock arrival (750 ps) while their bound of 941 ps runs from the pin
with ``-ignore_clock_latency``::

     0.0  750.0 v input external delay
          1628.5   data arrival time
          923.5   data required time
          -705.0   slack (VIOLATED)

The resets' input delays now count from the ideal edges in every mode but ``shift``.

Clock tree
----------

The tree builder read the partitions' latency from their views and balanced the two: the top's registers came out at
705 ps at SS (mean), and the partitions' clock pins at 370 to 420 ps, with about 340 ps inside. ``axi_clk``, on its own
pin, came out at 315 ps, and the paths between the two clocks missed by up to 362 ps in setup and 263 ps in hold::

    u_regs/toggle$_DFFE_PP_ -> u_axil/rdata[1]$_SDFFCE_PP0P_       -362.1   setup
    u_axil/aw_addr[8]$_DFFE_PP_ -> u_regs/index[6]$_DFF_P_          -262.9   hold

``flow/cts_post.tcl`` now delays every clock but ``clk`` at its root to the mean arrival of ``clk``::

    cts_post.tcl: axi_clk delayed by 18 buffers, mean arrival 710.9 ps against 709.6 ps of clk
    worst slack max -233.69      (before repair)
    worst slack min -141.66
    worst slack max -178.98      (after repair, 3,012 hold buffers)
    worst slack min 6.81

The setup miss left after the tree is ``scan_en`` into the partitions (``u_port0/scan_en``, -179.8 ps) in the flow's own
mode, where ``scan_en`` is timed at the 941 ps clock from the mean clock arrival. In mode ``shift`` it has a 10 ns
cycle and in mode ``func`` it is held at 0, so sign-off does not see this path; the flow's buffering of it is wasted
effort but harmless.

Routing
-------

With the platform's reserve of 25% of every layer, global routing did not converge. The congestion report put the
overflow at the east side of the centre region and in the band beside it (x = 450 to 500 um, y = 0 to 15 um), where
all east-west wiring of the top must run, because the partitions' views block M2 to M6 over them::

    ('Horizontal', 450, 10) 3653
    ('Vertical', 450, 10) 1222
    ('Vertical', 475, 5) 1012

The router, at 30 congestion iterations, then spent a round of them on each clock net before it dropped that net's
non-default rule. The top now keeps a reserve of 10% (``flow/mcr_top/fastroute.tcl``), drops the clock rules before
global routing (``flow/mcr_top/grt_pre.tcl``), allows the overflow that is left and stops detailed routing after four
passes. Global routing ended with an overflow of 569 (8 horizontal and 3 vertical at most in one cell)::

    Total          2490812        460523           18.49%             8 /  3 / 569

The band's highest row under the partitions is no longer placed (``MACRO_ROWS_HALO_Y = 0.54``), because its VDD rail
had no via to the band's M5 straps, which end at the partitions' halo (85.6 mV at that rail in the IR map of the
placed top).

The first global route of the top's own script (``flow/mcr_top/global_route.tcl``) read, with global-route
parasitics in the flow's mode::

    worst slack max -238.01
    worst slack min -29.94
    tns max -13560.14

Detailed routing ran its four passes (``-droute_end_iter 3``) in 52 minutes at 8 threads and stopped with 425
violations, from 12,312, 2,429 and 1,942 after the first three passes, with 261,724 um of wire and 392,503 vias. Fill,
the final report with extraction, and the GDS with the routed partition merged in followed.

The routed top, with the partitions as grey blocks; the centre region holds most of the top's cells, and the band
beside it is the congested part:

.. image:: ../doc/images/mcr_top_routed.png

=================================  ====================  ========================
Measure                            mcr_top-06 (placed)    mcr_top-08 (routed)
=================================  ====================  ========================
Top cells, synthesized             29,830                29,830
Worst setup, flow's mode, SS       -9.5 ps (ideal)       -179.8 ps after the tree (scan_en only), -238.0 ps at global route
Hold buffers after the tree        not run               3,012
Global route overflow              not run               569
Detailed route violations          not run               425
=================================  ====================  ========================

Sign-off and own checks
-----------------------

``signoff run signoff/mcr_top.toml`` (7 threads, ``patience = 4``, 61 minutes, most of it in drc) on this layout, with the
routed partition's views, ended in SIGNOFF FAIL with 7 checks passed:

==============================  ================================================================================
Check                           Result on the routed top
==============================  ================================================================================
slack                           setup in func at SS -301.9 ps (173 endpoints), hold at FF -33.0 ps (282), output
                                hold at FF -7.2 ps on ``scan_out`` (45)
electrical                      slew up to 0.90 ns against 0.32 on 146 pins at SS
clocks                          port-register skew 79.0 ps against 47.1 (``clk``) and 108.2 against 94.1 (``axi_clk``)
                                at SS; clock-pin slew 129 ps against 60 at TT on 46 ``axi_clk`` pins
routing                         30 of 33 items fail on the 425 violations left by detailed routing
lvs                             53 shorts from those violations
ir                              VDD 12.1% (85 mV), VSS 17.2% (120 mV) against 1.8%, at output buffers of the north strip
structure                       27 unread inputs (``s_axi_wdata[31:8]``, ``s_axi_wstrb[3:1]``), since listed
crossings                       ``rst_n`` into the partitions' pins, since listed as their own synchronizers' crossing
drc                             10 rule items: spacing and bends on M4 to M7 and V4 to V6 at the router's leftovers
                                by the centre region, and M9 wider than 2 um in the 16 um bump pads (21)
==============================  ================================================================================

Every other check that failed in this run failed only because its row in the pending list, written before the layout
existed, named no miss; those rows are gone. A run of ``--only structure,crossings`` with the new entries passed both (7 of 7 and 4 of 4 items).

The project's own checks on the same layout:

=================================  ===============================================================================
Check                              Result
=================================  ===============================================================================
Flat timing (both netlists,        setup -301.1 ps at SS (587 endpoints), hold -38.0 ps at SS and -72.4 ps at FF
each copy's parasitics)
Skew over all 29,114 clock sinks   ``clk`` 243.6 ps at SS (top 677.7 to 865.4, partitions 621.8 to 740.1 ps), 183.6 at
                                   FF; ``axi_clk`` 129.0 and 110.5 ps
SLVT share                         21.1% of the top's cells (partition 17.4%)
Static IR map, 1.25 x virus        67.3 mV against 21 mV (658.2 mW; 53.9 mV VDD and 50.7 mV VSS before scaling)
Scan shift                         36 chains, 38,352 bits, pass
Four-state reset simulation        pass
=================================  ===============================================================================

The top's own register tree spreads over 188 ps at SS after routing, against about 40 ps in the partition, and the
partitions' flops arrive up to 56 ps before the top's earliest, so the skew and most hold misses across the boundary
come from the top's tree over an 870 um strip, not from the partitions.

