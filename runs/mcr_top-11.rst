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
