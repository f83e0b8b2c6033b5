mcr_port-13: the partition on the mended RTL, with a slew ECO on the routed layout
==================================================================================

The partition was built from synthesis to GDS on the RTL of commit 431d3da, in which ``eg_valid`` is cleared by the
partition's reset one cycle ahead of the logic's (``mcr_flit_out``), on a machine with an empty build folder. The
flow's thread count was raised from 6 to 12 and pinned there. The flow took 60 min (3,623 s), 43 min of it in detailed
routing, which went from 8,368 violations after its first pass to 1,575, 926, 42, 5, 5 and none, with 250,632 um of
wire and 293,899 vias.

As routed
---------

Sign-off of the routed layout (``signoff run signoff/mcr_port.toml``, run by hand, 27 checks passed) failed
``electrical``, besides ``rebuilt`` (no views built yet) and ``record`` (wire length against release 1.0's):

    slew/func/FF fail 51 pins over; worst _32614_/A1 0.3372 ns (at most 0.32), _32613_/A 0.3372 ns (at most 0.32)

All 51 pins were loads of two nets, ``net4480`` (113 loads) and ``net3534`` (108 loads), each driven by a
BUFx10_ASAP7_75t_L placed by the flow's repair, with about 111 fF of load at FF. Timing passed: setup +0.87 ps at SS
(``u_packer.count[3]`` to ``u_packer.held[148]``), hold +5.33 ps at FF and +20.5 ps at SS. Moving both drivers to
the SLVT flavour, tried in a timing session on the same parasitics, took the worst slew only from 0.337 to 0.334 ns,
so a change that keeps the wires could not mend it.

Slew ECO
--------

``flow/eco.tcl`` got a step ``slew``: at FF, on the routed SPEF, the nets over a slew or capacitance limit are split by
``repair_design`` with a 15 um wire bound and every other net held, as its ``fast`` step already did after its hold
buffers. On this layout it found the two nets and inserted 9 buffers; 11 nets were touched.

Routing only the touched nets, with every other wire kept (``MCR_ECO_WIRES=touched``, 6 threads), stopped in its first
pass with DRT-1231 on ``u_buffer.side_group[6].entry[0][5]$_DFFE_PP_/SE``, an untouched flop, as in mcr_port-08.
Routing every net again from its guides (``MCR_ECO_WIRES=all``, 12 threads) went from 8,653 violations to 1,517, 855,
28, 1, 1 and none in 39 min, the first 18 of them beside the top's detailed routing, with 250,659 um of wire and
293,633 vias. They ran by hand in a variant folder at 12 threads, and ``make port-route`` ran them after the flow's own at commit
1ce905e; the results were copied into the flow's base folder.

Sign-off after the ECO, and why it was not kept
-----------------------------------------------

``signoff run signoff/mcr_port.toml`` by hand on the ECO's layout: 26 checks passed; failed ``slack``, ``electrical``,
``rebuilt`` (the committed views were still release 1.0's) and ``record``.

=====================  ===================================================  ==============================================
Item                   As routed                                            After the slew ECO
=====================  ===================================================  ==============================================
Setup at SS            +0.87 ps                                             -8.28 ps, ``eg_ready`` to
                                                                            ``u_flit_out.eg_data[126]``; 19 of 6,674
                                                                            endpoints, -88.4 ps in all
Hold at FF, SS         +5.33 ps, +20.5 ps                                   +5.75 ps, +21.3 ps
Slew at FF             51 pins, worst 0.3372 ns                             3 pins, worst 0.321 ns (``_24313_/A``)
IR drop, VDD and VSS   (not read)                                           0.36% and 0.42% at 58.51 mW
=====================  ===================================================  ==============================================

The two split nets lie on ``eg_ready``'s path to the egress register's load enable, so the ECO's buffers moved that
path from +0.87 ps to -8.28 ps. The new slew misses lie on other nets, moved by routing every net again. The views of
the partition after the ECO differ from those before it by tenths of a picosecond on many arcs, and one arc of
``eg_ready`` by the ECO's buffers, so the top was placed again on them (mcr_top-14, second start). Its clock tree
repair left setup at -15.7 ps with 2,683 hold buffers, and its global routing ended with 375 overflow (GRT-0116), while
the first start, on the views before the ECO, had routed globally without overflow. The ECO was therefore taken back:
``make port-route`` no longer runs it (the step stays in ``flow/eco.tcl``, as it ran at commit 1ce905e), the layout as
routed was restored to the base folder, and the top was built on its views. The partition's slew misses as routed stand
in ``signoff/pending``.

A trial of the ECO's SS session (``MCR_ECO_STEP=slow``) on the ECO's layout, in a variant folder and not applied, sized 3
cells up and moved 55 to a faster threshold voltage, and took setup at SS from -8.28 ps to +2.39 ps on its own estimate
before routing (``worst slack max 2.39``). It would need the touched nets routed, and the top placed again on the
views that result.
