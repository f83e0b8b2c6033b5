mcr_top-15: the top on the views of mcr_port-14, with the trunk's halves evened after routing
==============================================================================================

The top was built by ``make top-route`` on the views of mcr_port-14, from the synthesis of mcr_top-14 (RTL of commit
431d3da), at 8 threads to placement and 12 from the clock tree on. The flow's own rule synthesized the top again
inside ``top-place``, as the views were newer than its netlist. The only flow change since mcr_top-14 is the
``balance`` step of ``flow/hold_swap.tcl`` (commit fbb3add), the first of the swap steps after the flow's ``finish``.
From the views to the GDS it took 103 min, 62 of them in detailed routing.

Flow
----

::

    place_post.tcl: 380 cells of the slave and the reset synchronizers moved into the centre region
    place_post.tcl: 141 of the 419 repeaters on their wires removed, outside the centre region
    place_post.tcl: 7 output ports buffered at their pins again, 2 tied at their pins
    clock_trunk.tcl: partition registers at 556.6 ps (view latency 244.7 ps)
    clock_trunk.tcl: clk behind a copy of 9 trunk buffers and 3 delay buffers, registers at 554.4 ps against 556.6 ps
    clock_trunk.tcl: axi_clk behind a copy of 9 trunk buffers and 12 delay buffers, registers at 557.5 ps against 556.6 ps
    [INFO RSZ-0032] Inserted 2273 hold buffers.
    cts_post.tcl: after repair
    worst slack max 15.39
    worst slack min 10.00

Global routing ended without overflow (usage 15.53%, 307,953 um). Its repair buffered 12 nets for slew, inserted 102
hold buffers, and ended at +10.5 ps of setup on its own parasitics. Detailed routing went from 12,918 violations after
its first pass to 2,631, 2,191, 218, 114, 48, 16, 15, 14, 13, 8, 8 and none in 62 min at 12 threads (22.4 GB), with
248,405 um of wire and 370,256 vias.

Trunk balance and hold swaps
----------------------------

Routed, the trunk's west half again reached its partitions' clock pins later than the east half reached theirs, by
19.5 ps at SS on the flow's SPEF (west mean 300.6 ps, east 281.1 ps). In mcr_top-14 the same gap was 20.8 ps. Each of
the west half's 52 um spans carried 1 to 2 fF more than the east half's (for instance 6.2 fF against 4.6 fF on
``clktrunk_net_2`` and ``clktrunk_net_15`` in mcr_top-14's sign-off SPEF, at about 1.1 kOhm each), so the west
half's wire delay and input slew are a little larger at every stage. The ``balance`` step moved four of the buffers
that one half's four partitions share, taking the halves in turn:

::

    hold_swap.tcl: clktrunk_1 to BUFx12f_ASAP7_75t_SL, gap 14.9 ps
    hold_swap.tcl: clktrunk_14 to BUFx12f_ASAP7_75t_R, gap 7.1 ps
    hold_swap.tcl: clktrunk_2 to BUFx12f_ASAP7_75t_SL, gap 3.3 ps
    hold_swap.tcl: clktrunk_15 to BUFx12f_ASAP7_75t_R, gap -3.2 ps
    hold_swap.tcl: clktrunk_3 to BUFx12f_ASAP7_75t_SL would leave a gap of -6.9 ps; kept at BUFx12f_ASAP7_75t_L

The partitions' clock pins then lie at 291.2 to 297.0 ps at SS. The hold step at FF found one endpoint under its 3 ps
target (+2.28 ps, ``scan_in[35]`` into ``u_axil/core_running``) and no cell on it with a slower flavour, so no hold
swap was made.

Tried before the run, on mcr_top-14's routed database in a scratch folder, the same step took that layout's gap from
20.8 ps to -2.3 ps with the same four buffers, and setup at SS in the flow's session from -1.72 ps to +10.72 ps
(``eg_ready[6]`` into ``u_port6``), with hold at FF into the west partitions from +3.92 ps to +6.94 ps.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 4d4332e (the top's setup row of mcr_top-14 taken out of
``signoff/pending`` first; a start with the row still in was stopped when ``slack`` asked for its removal), after
``make views-commit``, in 78 min: the partition's run, then the top's with ``make -k checks`` beside it. The partition
gave SIGNOFF PASS (29 checks) with the figures of mcr_port-14, and the top SIGNOFF PASS (30 checks):

=====================  =======================================================================
Item                   Figure
=====================  =======================================================================
Setup at SS            +27.4 ps, ``u_credit/port[1].allowance[8]`` to ``u_ingress/u_check_gate``;
                       ``eg_ready[0]`` into ``u_port0`` at +29.0 ps
Hold at FF, SS         +2.3 ps (``scan_in[35]`` to ``u_axil/core_running``), +21.8 ps
Slew                   no pin over 0.32 ns; worst 0.262 ns at FF (``u_ingress/_6533_/A2``)
Port-register skew     15.8 ps at SS, 14.3 ps at FF (limit 47.05 ps)
IR drop, VDD and VSS   0.55% (3.81 mV) and 0.51% (3.59 mV) at 488.4 mW, limit 1.8%
drc                    pass, 258 rules, 2,895 s
levels                 pass (the partition at SIGNOFF PASS)
Cell area              4,530.3 um2
=====================  =======================================================================

Own checks (``make -k checks``): flat timing fails on hold at FF, -5.9 ps on 22 endpoints (``eg_ready[0..3]`` and
``cr_load[2]`` into ``u_port0..3``), while its setup passes at +16.1 ps at SS (-12.9 ps in mcr_top-14) and hold at SS at
+21.4 ps. The views carry no derate, so only flat timing makes the partitions' own clock trees 5% late, and the trunk's
west half still reaches its partitions 3 to 7 ps after the east half at FF. The other checks pass: skew over every
register 52.6 ps at SS and 48.2 ps at FF for ``clk``, 9.5 and 10.0 ps for ``axi_clk``; SLVT 22.0% (partition) and
24.0% (top); utilization 52.8% (partition); stacked IR at 1.25 times the virus power 18.1 mV (partition alone 16.7 mV,
limit 21); scan shift 3,166 bits (4 chains) and 38,423 bits (36 chains); the four-state reset check at both levels.
``make signoff`` therefore exited with an error.
