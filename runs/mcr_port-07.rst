mcr_port-07: clock tree, routing and the first full sign-off of the partition
=============================================================================

The placed database of mcr_port-05 was taken through the clock tree, global and detailed routing, fill and GDS at 8
threads, with the settings that mcr_port-06 called for: clock wires estimated on M5, the SRAMs' clock pins taken off
the tree builder's net, the SDC read again after the tree (``POST_CTS_TCL``, ``SKIP_CTS_REPAIR_TIMING = 1``) and a hold
margin of 10 ps.

Clock tree
----------

A first try hung each SRAM's two clock pins on the nearest leaf net of the register tree. Those pins load 25 fF each,
and the three leaves that took them ran up to 130 ps late::

    LEAF clknet_leaf_2_clk_regs     n=  5 min  337.8 max  466.0
    LEAF clknet_leaf_14_clk_regs    n= 22 min  345.2 max  385.8

Hold repair then stalled at -100.8 ps on a scan input beside them after 2,600 buffers. Each SRAM now has a buffer of
its own, of the leaf's type, driven in parallel with the nearest leaf (``flow/cts_post.tcl``). With that, the gated
and free branches met within about 40 ps at SS (302 to 340 ps of latency, 27 clock gates), and the constraints read
again gave::

    cts_post.tcl: after the tree, before repair
    worst slack max -98.73
    worst slack min -61.14
    cts_post.tcl: after repair
    worst slack max -47.85
    worst slack min 10.00

The repair inserted 1,989 hold buffers (4.2% of area), nearly all on scan inputs between branches. The setup miss left
after hold repair was mended by the repair after global routing, whose worst endpoint is a clock gate's enable::

    final |  1 |  21 |  1 |  0 |  1 | +0.0% |  4.300 |  0.0 |  0.0 |  0 | u_packer.u_beat_gate.u_icg/ENA

Routing
-------

Global routing had no overflow. Detailed routing took 61 minutes at 8 threads and converged from 8,008 violations
after the first pass to none (1,099 and 798 after the next two), with 229,001 um of wire and 291,424 vias on M2 to M6.

Sign-off
--------

The whole of ``signoff run signoff/mcr_port.toml`` ran at 6 threads in 16 minutes. Fifteen checks failed only because
their rows in the pending list named no miss any more. Against the routed layout these items failed:

==============================  ===========================================================  ========================
Item                            Figure                                                       Done about it
==============================  ===========================================================  ========================
electrical, slew at FF          16 pins up to 0.3314 ns against 0.32 (a net of 96 loads)     ECO, mcr_port-08
slack, hold in shift at FF      -3.3 ps, five input ports to lane and egress registers       ECO, mcr_port-08
ir, static drop                 VDD 1.07%, VSS 1.82% (12.7 mV) against 0.6%                  listed, hot-spot work
record                          no row in runs/signoff.csv yet                                recorded later
==============================  ===========================================================  ========================

Its figures: setup slack +9.6 ps, power 58.2 mW on the workload, cell area 3,631.6 um2, 22,563 cells synthesized.

The project's own timing of mode ``func`` showed one more miss that sign-off also timed: ``rst_n`` to the reset
synchronizer at -42.0 ps against its 470 ps bound. The input delay of ``rst_n`` counted from the registers' mean clock
arrival (337 ps), which a bound taken with ``-ignore_clock_latency`` from the pin should not include. In mode ``func``
the input delay of ``rst_n`` now counts from the ideal edge, and the path has 295.1 ps to spare; the flow's own mode
is unchanged.

================================  =================  ====================
Measure                          mcr_port-06        mcr_port-07
===============================  =================  ====================
Worst setup at SS (func)         -150.1 ps          +8.2 ps (own STA)
Worst hold at SS, FF (func)      not repaired       +17.2, +5.1 ps
Clock skew, gated and free       275 ps             about 40 ps
Hold buffers                     none               1,989
Detailed route violations        5,510, stopped     0
===============================  =================  ====================

Not checked here: flat timing with the top, which needs the routed top.

The routed database and its logs were lost afterwards when a stamp of the placement stage changed and the Makefile
emptied the results folder. The database was taken back from sign-off's own copy of it (``layout/final.odb``), which
that check writes unchanged, and its netlist, parasitics (the same 27,024 nets, 267,804 segments and 399,141 coupling
capacitors) and GDS (the same size to the byte) were written again from it. The stamp of the placement stage now names
its files one by one.
