mcr_top-16: the top on views that carry the derate, with hold buffers on the egress inputs
==========================================================================================

The top was built by ``make top-route`` at commit 6bbb3cc on the layout of mcr_port-14, at 8 threads to placement and
12 from the clock tree on. The partition's layout is unchanged. Only its views changed, in two ways (``flow/views.tcl``):

* Every input is undriven while the view is written. The writer counts a port's driving cell into every arc of the
  port, and the constraints' BUFx2 had put the FF view's hold constraints 2.3 to 17.7 ps (6.2 ps on the mean) too low.
* Each input's setup and hold values are raised by what the constraints' derate costs its worst path inside the
  partition. The writer applies no ``set_timing_derate``. The FF view's hold constraints rose by 10.0 to 14.7 ps
  (11.5 ps on the mean), 10.8 ps on ``eg_ready``.

Both came to light while the flat hold miss of mcr_top-15 was traced (-5.9 ps at FF from ``eg_ready[0..3]`` and
``cr_load[2]`` into ``u_port0..3``). For ``eg_ready`` the two came to 16.8 ps, which the top's sign-off had not seen.
From the views to the GDS the flow took 104 min (66 min of detailed routing), and the buffer step below another
46 min.

Flow
----

::

    place_post.tcl: 395 cells of the slave and the reset synchronizers moved into the centre region
    place_post.tcl: 18 output ports buffered at their pins again, 2 tied at their pins
    clock_trunk.tcl: clk behind a copy of 9 trunk buffers and 3 delay buffers, registers at 554.5 ps against 556.6 ps
    clock_trunk.tcl: axi_clk behind a copy of 9 trunk buffers and 12 delay buffers, registers at 559.0 ps against 556.6 ps
    [INFO RSZ-0032] Inserted 2345 hold buffers.
    cts_post.tcl: after repair
    worst slack max 15.12
    worst slack min 1.75

Global routing ended without overflow (usage 15.59%, 309,627 um). Its repair buffered 15 nets for slew and inserted
91 hold buffers. It ended at +9.2 ps of setup, and it left hold at +2.9 ps on ``u_port0/eg_ready``, where more delay
would have cost the 15 ps setup margin. Detailed routing went from 12,996 violations to 2,728, 2,189, 99, 11, 6, 6 and
none, with 249,416 um of wire and 371,349 vias.

Trunk balance and hold swaps
----------------------------

The ``balance`` step found the west half 18.5 ps late at SS and moved three buffers (``clktrunk_1`` and ``clktrunk_2``
to SLVT, ``clktrunk_14`` to RVT), which left a gap of 2.7 ps. The hold step at FF then found ten endpoints under its
3 ps target. It moved ten cells on their paths to RVT or LVT, eight input buffers among them (those of
``eg_ready[0..5]`` included), and the trunk buffers of ``u_port0..3`` to SLVT, and still left three:

::

    hold_swap.tcl: left at -3.04 ps, eg_ready[2] to u_port2/eg_ready
    hold_swap.tcl: left at -1.84 ps, eg_ready[3] to u_port3/eg_ready
    hold_swap.tcl: left at -0.26 ps, eg_ready[0] to u_port0/eg_ready

Hold buffers
------------

The window of these inputs is narrow. In a session of each corner on the routed database after the swaps,
``eg_ready[2]`` had 20.0 ps of setup at SS and -3.04 ps of hold at FF. In the step's first trial, a BUFx2 SLVT at
the partition pin gave 9.4 ps at FF but cost 17.4 ps at SS (setup +2.6 ps), since the cells' delay at SS is about
twice that at FF. The new step ``flow/hold_buffer.tcl`` therefore places a buffer at each
endpoint still under the target and, where a cell drives that endpoint alone, moves the cell to a faster flavour. Of
its options it takes the one of least delay that reaches the target at FF, and the SS session checks setup (margin
5 ps):

::

    hold_buffer.tcl: u_port2/eg_ready from -3.04 to 4.49 ps, buffer BUFx2_ASAP7_75t_SL, driver input456 BUFx6f_ASAP7_75t_SL
    hold_buffer.tcl: u_port3/eg_ready from -1.84 to 5.67 ps, buffer BUFx2_ASAP7_75t_SL, driver input457 BUFx6f_ASAP7_75t_SL
    hold_buffer.tcl: u_port0/eg_ready from -0.26 to 5.77 ps, buffer BUFx2_ASAP7_75t_SL, driver input454 BUFx3_ASAP7_75t_SL
    hold_buffer.tcl: u_port1/eg_ready from 0.64 to 6.70 ps, buffer BUFx2_ASAP7_75t_SL, driver input455 BUFx3_ASAP7_75t_SL
    hold_buffer.tcl: u_port4/eg_ready from 1.76 to 9.26 ps, buffer BUFx2_ASAP7_75t_SL, driver input458 BUFx6f_ASAP7_75t_SL
    hold_buffer.tcl: u_port5/eg_ready from 2.58 to 9.97 ps, buffer BUFx2_ASAP7_75t_SL, driver input459 BUFx6f_ASAP7_75t_SL
    hold_buffer.tcl: u_port1/eg_ready with buffer BUFx2_ASAP7_75t_SL, driver input455 BUFx3_ASAP7_75t_SL, setup 8.42 ps

The six buffers were legalized with every other cell locked (largest move 0.7 um), and only their 12 nets lost their
wires. The router still walks the whole design in its first passes: 134 violations after the first pass and the
second, none after the third, in 43 min at 12 threads. The routed layout then has 249,429 um of wire and 371,448
vias. The SPEF was extracted again in the same session, and the GDS written again.

The three steps and the GDS ran by the make rule's own commands on this run's routed database, after the rule had
been extended (commit e76900d). The stage's stamp was written before they ran, so ``make`` takes the layout as
current. A clean ``make top-route`` runs the same steps in the same order; it was not run from the start here.

A first ``make signoff`` on this layout failed ``lvs``: 41,546 wires, vias and pins of the database were missing from
the GDS. The step had written its DEF after the extraction, and that DEF held 190,000 of the 771,000 lines of
wiring that sign-off's own export of the same database holds. The run was stopped during the top's ``drc``. The step
now writes the DEF first (commit 6eb3f5a). The DEF was written again from the routed database in a session of its own
with the same commands, and the GDS streamed again. The database and SPEF were not touched, and the netlist written
again in that session was byte-identical.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record``, started at commit 6eb3f5a with the views of ``make views-commit`` and the
flat timing row taken out of ``signoff/pending`` in the tree (both committed as 96543c8), took 96 min and exited
with code 0. A start before it, with the DEF mended but without ``make views-commit``, was stopped after the top's ``rebuilt`` check failed on the
views' manifest, whose GDS hash had changed. The partition gave SIGNOFF PASS (29 checks) with the figures of
mcr_port-14, and the top SIGNOFF PASS (30 checks):

=====================  =======================================================================
Item                   Figure
=====================  =======================================================================
Setup at SS            +4.0 ps, ``eg_ready[1]`` into ``u_port1``
Hold at FF, SS         +2.0 ps (``eg_ready[7]`` into ``u_port7``; shift the same), +22.9 ps
Slew                   no pin over 0.32 ns; worst 0.276 ns at FF (``u_ingress/_5990_/A2``)
IR drop, VDD and VSS   0.51% (3.55 mV) and 0.52% (3.62 mV) at 488.4 mW, limit 1.8%
drc                    pass, 3,512 s
lvs                    pass
levels                 pass (the partition at SIGNOFF PASS)
Cell area              4,538.2 um2
=====================  =======================================================================

Own checks (``make -k checks``): flat timing passes, with setup +0.8 ps at SS (``eg_ready[1]`` into the clock gate
of ``u_port1``'s egress, +16.1 ps in mcr_top-15) and hold +1.7 ps at FF (-5.9 ps) and +25.7 ps at SS. Skew over
every register is 47.6 ps at SS and 46.3 ps at FF for ``clk``, 8.4 and 8.5 ps for ``axi_clk``. SLVT is 22.0%
(partition) and 23.9% (top), and the stacked IR at 1.25 times the virus power 18.1 mV (limit 21). Scan shift and the
four-state reset check pass at both levels (3,166 and 38,423 bits shifted).

The flat setup margin on the egress inputs is thinner than the top's sign-off (+0.8 against +4.0 ps). Flat timing
picks its reference register over the flat design (here a partition register at 548.2 ps), and the new buffer
takes 20.5 ps at SS there with its routed load, where the flow's session, without the new net's wire, had less. The
difference between the two timers was not traced further.
