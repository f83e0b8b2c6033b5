mcr_top-11: the top with its clocks and resets placed for balance
=================================================================

The top was built again from synthesis at 8 threads on the views of the partition that sign-off passed (mcr_port-09,
rebuilt as mcr_port-11 with the same figures), with the fixes that mcr_top-09 and the trials of mcr_top-10 called for:
the delay lines sized after both trunk copies are drawn, the trunk at double spacing, the AXI4-Lite slave and the reset
synchronizers moved into the centre region after global placement, the north strip's VDD strap and VSS vias drawn
after pdngen, and a slew margin of 20% after global routing. The top's placement started while the partition was still
routing, on the partition's committed views. The abstract built afterwards from the routed partition, as ``make``
builds it, is identical to them byte for byte (LEF and the three Liberty views).

Placement
---------

The first start took out every repeater that timing-driven placement had put on the moved cells' wires, the reset tree
included, and the repair after placement rebuilt it for slew alone: setup at placement was -308 ps on the reset's
fanout. The second start took out only the 172 of 436 repeaters that stood outside the centre region, and read::

    worst slack max -82.5
    setup endpoints failing: 627
    -82.5 core_reset_delay2$_DFF_P_/QN -> u_credit/port[3].shared_hdr[3]$_SDFF_PN0_/D

Every failing endpoint was on the core reset. The gates that select it in ``test_mode`` (``_06_``, ``_07_``, ``_08_``)
had stayed where global placement put them, at x = 252 um by the partitions' reset pins, so the reset ran from the
synchronizer at x = 485 um out to them and back over 2 x 200 um of repeated wire. ``flow/mcr_top/place_post.tcl`` now
finds that select by walking back from the net ``core_rst_n`` and moves it with the synchronizer. The third start::

    place_post.tcl: core reset select _06_ _07_ _08_
    place_post.tcl: 250 cells of the slave and the reset synchronizers moved into the centre region
    place_post.tcl: 172 of the 436 repeaters on their wires removed, outside the centre region
    worst slack max 62.4
    setup endpoints failing: 0

Clock tree
----------

::

    clock_trunk.tcl: partition registers at 605.5 ps with the tree's root on the port
    clock_trunk.tcl: partition registers at 560.4 ps (view latency 248.9 ps)
    clock_trunk.tcl: clk behind a copy of 9 trunk buffers and 3 delay buffers, registers at 555.1 ps against 560.4 ps
    clock_trunk.tcl: axi_clk behind a copy of 9 trunk buffers and 13 delay buffers, registers at 555.1 ps against 560.4 ps
    cts_post.tcl: after the tree, before repair
    worst slack max -47.30
    worst slack min -74.69
    [INFO RSZ-0032] Inserted 2008 hold buffers.
    cts_post.tcl: after repair
    worst slack max 13.46
    worst slack min 9.75

The delay lines are now sized against the partitions' registers as the trunk leaves them (560.4 ps, not 605.5 ps), and
the hold repair after the tree needed 2,008 buffers, against 3,896 in mcr_top-09.

Global routing
--------------

Global routing ended without overflow (usage 15.21%). The repair after it started from nine setup misses on the
AXI4-Lite outputs, which now run from the centre region to the west pins, and ended clean with 155 hold buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -79.449 |   -41451.0 |     -262.9 |      9 | s_axi_rdata[10]
    final |       0 |      15 |        3 |      0 |     0 |    +0.0% |    0.343 |   -41221.2 |        0.0 |      0 | s_axi_rdata[10]

The clocks read again on the global route's parasitics in a separate session (SS, the flow's RC):

===========================  =======================  ================================================
Sinks                        mcr_top-09               mcr_top-11
===========================  =======================  ================================================
Partition clock pins         384.3 to 389.5 ps        321.4 to 327.8 ps
Top ``clk`` registers        704 to 864 ps, mean 746  563.4 to 597.5 ps, mean 584.5
Top ``axi_clk`` registers    mean 819 ps              583.2 to 589.0 ps, mean 586.5
Partitions' registers, mean  635 ps                   about 574 ps (pins and 248.9 ps of view latency)
===========================  =======================  ================================================

The top's own registers now sit about 11 ps after the partitions' mean, against 111 ps, and spread over 34 ps, against
160 ps.

Detailed routing, first attempt
-------------------------------

The first detailed routing, at 8 threads beside the partition's, went from 14,018 violations after its first pass to
2,428, 1,791, 134, 83 and then stayed at 63 for the next passes. All 63 were Rect Only violations on M4 and M5 on trunk
nets, three at each of 21 spots where the wide trunk wire met a partition's clock pin or a trunk buffer's pin::

    violation type: Rect Only
        srcs: net:clktrunk_net_13
        bbox = (387.7650, 8.4840) - (387.7890, 8.5200) on Layer M4

The double width of the trunk's rule makes the joint at each pin a step in the wire, which the layer's Rect Only rule
forbids and the router could not remove. The run was stopped in its 7th pass. The rule now doubles the spacing alone,
and the top was run again from the clock tree, with the routing stages at 12 threads.

Second attempt
--------------

From the tree on, the routing stages ran at 12 threads with the trunk at double spacing alone. The trunk and the delay
lines came out as before. The repair after the tree needed 2,209 hold buffers (before repair -49.29 ps setup and
-81.59 ps hold, after it +11.61 and +9.72 ps), and the one after global routing 223, ending at +0.116 ps of setup on
``s_axi_rdata[10]`` from -79.677 ps. Global routing again had no overflow (usage 15.22%). On its parasitics the trunk
reached the partition pins at 351.5 to 359.8 ps, the top's ``clk`` registers at 596.9 to 631.2 ps (mean 616.0) and
its ``axi_clk`` registers at 619.8 to 625.6 ps (mean 623.1), against about 605 ps for the partitions' registers. The
single-width trunk is 31 ps slower than the double-width one, and the copies in front of the top's trees follow it.

Detailed routing went from 12,869 violations after its first pass to 2,306, 1,631, 33, 2, 1, 1 and none, in 1 h 15 min
at 12 threads (22.8 GB), with 245,492 um of wire and 368,280 vias.

Sign-off
--------

Sign-off ran on the routed database in parts: every check but ``drc`` and ``rebuilt`` at 8 threads (22 min),
``drc`` alone at 5 beside it (89 min, on 196 of the die's 980 windows), and ``rebuilt`` once ``make views-commit``
had written the top's views. 24 checks passed in the first part, and ``drc`` and ``rebuilt`` in theirs; ``clocks`` and
``drc`` failed only on their stale pending rows, which are gone. These stayed open:

==================  ======================================================  ===================================
Check               mcr_top-11                                              mcr_top-09
==================  ======================================================  ===================================
slack               setup at SS -87.5 ps on ``s_axi_rdata[24]`` and         setup -81.9 ps (13 endpoints), hold
                    -10.6 ps on a clock-gate enable, TT -13.9 ps on the     -18.1 ps at FF
                    same output; hold met (+4.8 ps at FF)
electrical          slew 0.3261 ns against 0.32 on one pin                  0.4215 ns on 6 pins
clocks              pass: port-register skew 17.8 ps (47.1), clock-pin      76.7 ps, 112.9 ps on 51 pins
                    slew 21.8 ps
ir                  VDD 3.26% (22.8 mV), VSS 2.12% (14.8 mV), against 1.8%  VDD 11.9%, VSS 2.4%
routing, lvs        pass                                                    pass
==================  ======================================================  ===================================

The output miss is one wire. ``place6604``, a BUFx4 in the centre region, drives the 106 fF wire to the west pin
``s_axi_rdata[24]`` with no repeater, so the pin sees 2.54 ns of slew and 0.85 ns of wire delay, while the other 31
data outputs kept theirs. The port has no slew limit in the SDC, so neither the repair after placement nor sign-off's
``electrical`` flags the slew, and the repair after global routing sized gates only. The partitions' reset pins are
fed the same way: their timing views carry no transition limit, and ``rst_n`` reaches ``u_port7`` with 0.95 ns of
slew, within its ``set_max_delay`` of one cycle.

The VDD drop moved from 83.1 mV to 22.8 mV, and its worst point is still in the north strip, at the port buffer
``output2460`` over ``u_port2`` (x = 269 um, y = 99.09 um). The VSS drop sits at ``u_port3``'s supply pins, which the
solver feeds as the middle of each M6 pin shape (Power integrity, Stacked drop of the two levels).

Own checks
----------

==============================================  ==================================================================
Check                                           mcr_top-11
==============================================  ==================================================================
Flat timing, SS                                 setup -87.5 ps (308 endpoints, ``s_axi_rdata[24]``, then -18.0 ps
                                                on ``eg_ready`` into ``u_port0`` and ``u_port1``), hold +21.4 ps
Flat timing, FF                                 hold -2.6 ps (4 endpoints, ``scan_in`` and ``cr_valid`` inputs
                                                into ``u_port1`` to ``u_port3``)
Skew, ``clk`` and ``axi_clk`` together          71.5 ps at SS (488.8 to 560.3 ps), 57.4 ps at FF, against 100 ps
SLVT share, top                                 22.5% of cells
Stacked IR drop at 1.25 times the virus power   16.8 mV (VSS; VDD 15.0 mV), against 21 mV
==============================================  ==================================================================

The skew across the hierarchy is now within its limit at both corners: the top's own ``clk`` registers arrive at 489.3
to 516.6 ps and its ``axi_clk`` registers at 518.1 to 522.6 ps, inside the partitions' 488.8 to 560.3 ps (mcr_top-09:
208.4 ps).
