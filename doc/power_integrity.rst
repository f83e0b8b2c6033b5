Power integrity
===============

Both levels are fed by one power grid. Inside a partition, M1 and M2 followpin rails under every row meet M5 vertical
straps through stacked vias, and the M5 straps meet the M6 horizontal straps that are the partition's supply pins. The
SRAMs have a grid of their own, M5 straps over their M4 supply pins that meet the core M6 straps. The top repeats the
followpin rails and M5 and M6 straps in its own rows, and adds M7 vertical straps that land on the partitions' M6 pins,
M8 horizontal and M9 vertical straps, and the bumps on M9. The layers, widths and pitches are given in the
specification (Power grid), and the shares of the drop in the top budgets (Power grid and IR drop).

The static drop of each rail is limited to 0.6% of 0.7 V (4.2 mV) inside the partition, from its supply pins to its
cells, and to 1.8% (12.6 mV) at the top, from the bumps to the partitions' pins and the top's own cells. Sign-off
solves each rail of each level with the power of the workload and reports the worst and average drop.

Maps and breakdown
------------------

``scripts/ir_picture.py`` draws sign-off's drop at every instance pin of one rail, binned to a 1 um grid, with the
worst pin of each bin shown. Each level has one fixed colour scale, 16 mV for the partition and 128 mV for the top,
so that maps of later runs compare with these. A block that the solver sees as one node (each partition at the top,
each SRAM in the partition) is filled with that node's colour. Black squares mark the rail's own bumps, which are the
top's M9 supply pins, and the black ring is the worst pin. Bins without a pin are grey.

``scripts/ir_breakdown.py`` finds where the worst drop accrues. Sign-off writes the current in every resistor of the
grid and the voltage at every instance pin, but not the voltage of the grid's own nodes. The script takes the
resistance of each resistor from a netlist of the same grid written by the solver from the same layout, and rebuilds
the drop at every node from the sources outwards. The rebuilt drop must agree with sign-off's at every pin within
0.02 mV. From the worst node it then steps to the neighbour with the least drop until it reaches a source, and adds
the drop of each step to the metal or via layer of its resistor (V1 joins M1 and M2). Note that the M1 and M2 rails of
a row are joined by V1 at every node, so the path follows one of them and the rail's drop appears under that layer.
In the tables below the two are given as one row.

Stacked drop of the two levels
------------------------------

The project's own map (``scripts/ir_map.sh``, run by ``make check-ir``) solves the partition from its M6 supply pins
and the top from its M9 supply pins, the bumps. Every supply pin must lie on its level's top layer and on a strap of
its own net, or the map stops. At the top each partition is a current sink at the power of the partition's own run.
The limit in the top budgets (Power grid and IR drop) holds for the two levels stacked, so the top's figure adds the
partition's own worst drop to the drop of the top's grid at the partitions' pins.

The solver joins a partition's whole current to the middle of each of its supply pin shapes. With one shape for each M6
strap, most of the drop that it reported at a partition lay along the pin (see Causes below). Inside the partition the
current enters the same straps over their whole length, and the partition's own run already counts them from ideal
pins. Since mcr_top-13 the partition's LEF writes each strap as pieces between its M5 crossings, which spreads the
sink along the strap (After the hot-spot fixes), and the top is still solved twice. The first analysis, at the platform's resistances, gives the drop at the top's own cells and the maps. The
second sets the M6 resistance to 1.0e-6 per micron, about a ten-thousandth of the platform's 1.186e-2 in the same
units, and only the partitions' nodes are read from it. The figure of each rail is the larger of two drops:

- the worst drop at the top's own cells in the first analysis,
- the worst drop at a partition in the second analysis plus the partition's own worst drop.

The worse rail, times 1.25 for the power virus, is held against 21 mV. Note that the second analysis also makes the
top's own M6 straps in the band, the centre region and the north strip nearly ideal. On the placed top with the bump
pins and without its own cells, taking the top's grid below M7 out of the second analysis moved the partitions' drop
by less than 0.05 mV, and a resistance of 1e-8 per micron lowered it by at most 0.2 mV more.

The summary of the top keeps the figures of both analyses, so that the size of the modelling effect can be seen. Each
key below is written once for ``vdd`` and once for ``vss``.

=====================================  =================================================================
Key                                    Value (mV)
=====================================  =================================================================
``top_cells_<rail>_mv``                worst drop at the top's own cells, first analysis, and the cell
``partition_pins_<rail>_mv``           worst drop at a partition, first analysis, and the partition
``partition_pins_ideal_m6_<rail>_mv``  worst drop at a partition, second analysis, and the partition
``partition_own_<rail>_mv``            worst drop of the partition's own run
``stacked_normal_<rail>_mv``           stacked figure with the first analysis at the partitions
``stacked_<rail>_mv``                  stacked figure
=====================================  =================================================================

``scaled_normal_mv`` and ``scaled_mv`` are the worse rail of each stacked figure times 1.25, and the result follows
``scaled_mv``.

Before the hot-spot fixes
-------------------------

These are the figures of the first full sign-off of each level: mcr_port-07 for the routed partition and mcr_top-08
for the routed top with the partition's views of mcr_port-07.

=========  ============  ============  ===========================================================================
Level      Run           Power         Made up of
=========  ============  ============  ===========================================================================
mcr_port   mcr_port-07   58.2 mW       cells 22.7 mW, four SRAMs 35.5 mW (8.9 mW each, from their Liberty power)
mcr_top    mcr_top-08    486.5 mW      eight partitions at 58.2 mW each, the top's own cells 21.1 mW
=========  ============  ============  ===========================================================================

Sign-off takes the SRAMs at the power of their Liberty model, 8.9 mW each, where the specification sets 3 mW for the
analysis.

=========  =====  ==========  ==========  ============  ==========  ============================================
Level      Rail   Worst (mV)  Worst (%)   Average (mV)  Limit (mV)  Worst pin (x, y in um)
=========  =====  ==========  ==========  ============  ==========  ============================================
mcr_port   VDD    7.47        1.07        0.74          4.2         (46.2, 11.1), channel between SRAM pairs
mcr_port   VSS    12.73       1.82        0.75          4.2         (67.8, 36.7), row rail above the SRAM row
mcr_top    VDD    85.0        12.15       11.5          12.6        (158.8, 98.6), north strip over ``u_port1``
mcr_top    VSS    120.3       17.19       11.6          12.6        (614.9, 98.8), north strip over ``u_port5``
=========  =====  ==========  ==========  ============  ==========  ============================================

Every rail misses its limit. In the partition the drop is below 4 mV nearly everywhere and the misses are local. At
the top the average alone is close to the limit.

The partition's VDD rail (mcr_port-07), with the four SRAMs in the south and the inner pair's channel between them:

.. image:: images/ir_mcr_port_before_VDD.png

The partition's VSS rail (mcr_port-07). The row rail just above the SRAM row stands out over the whole width of the
row:

.. image:: images/ir_mcr_port_before_VSS.png

The top's VDD rail (mcr_top-08), with the partitions as outlined blocks, the band along the south edge and the north
strip along the north edge:

.. image:: images/ir_mcr_top_before_VDD.png

The top's VSS rail (mcr_top-08):

.. image:: images/ir_mcr_top_before_VSS.png

The worst path of each level and rail, by layer (mV, with the share of the worst drop):

================  ================  ================  ================  ================
Layer             mcr_port VDD      mcr_port VSS      mcr_top VDD       mcr_top VSS
================  ================  ================  ================  ================
M1, M2 rails      4.98 (66.7%)      11.92 (93.7%)     68.69 (80.8%)     102.83 (85.5%)
V1                0.14 (1.8%)       0.03 (0.2%)       0.01 (0.0%)       0.00 (0.0%)
V2                0.41 (5.5%)       0.10 (0.8%)       1.00 (1.2%)       0.95 (0.8%)
V3                0.61 (8.2%)       0.14 (1.1%)       1.50 (1.8%)       1.42 (1.2%)
V4                0.42 (5.6%)       0.10 (0.8%)       1.03 (1.2%)       0.97 (0.8%)
M5                0.75 (10.1%)      0.36 (2.8%)       0.00 (0.0%)       0.29 (0.2%)
V5                0.16 (2.2%)       0.08 (0.6%)       0.19 (0.2%)       0.12 (0.1%)
M6                                                    1.91 (2.2%)       1.88 (1.6%)
V6                                                    0.03 (0.0%)       0.03 (0.0%)
M7                                                    0.05 (0.1%)       0.56 (0.5%)
V7                                                    0.05 (0.1%)       0.06 (0.1%)
M8                                                    7.08 (8.3%)       1.11 (0.9%)
V8                                                    0.18 (0.2%)       0.17 (0.1%)
M9                                                    3.30 (3.9%)       9.89 (8.2%)
Total             7.47              12.73             85.01             120.29
================  ================  ================  ================  ================

The rebuilt drops agree with sign-off's at every pin within 0.0014 mV in the partition and 0.0104 mV at the top. At
the top, 98 to 104 short pieces of M9 under the bump pads, which the solver splits at its source points, are not in
the netlist of the layout and take the resistance per micron of their strap or pad.

Causes
~~~~~~

**Partition, VSS: the row rail above the SRAM row.** The SRAM grid keeps a halo of 2 um, and the core M5 straps over
the SRAM row end just above it. Their lowest via is at y = 37.26 um on VSS (36.99 um on VDD). The VSS rail at
y = 36.72 um lies below that, so over the SRAM row it meets M5 only at the straps that run the full height:
x = 49.98 um in the channel and x = 76.98 um east of the row, 27 um apart. The worst pin, the SRAM clock buffer at
x = 67.8 um, is 9 um from the east end of that stretch. The worst path runs 14.5 um along the rail to the stack at
x = 82.4 um and takes 11.9 mV (94%) there. The map shows the rail above 4 mV from x = 28.5 um to 75.8 um (132 pins).

**Partition, VDD: the channel between the SRAM pairs.** The rows in the 10 um channel between the inner pair are
between the two SRAMs' halos, and their rails meet one core strap, at x = 50.17 um. The SRAM grid's own straps at
x = 42.12 um and 54.48 um carry no via to these rails. The channel holds the inner pair's hold buffers and the packer's
clock buffer (``clkbuf_1_0__f_u_packer.held_clock``), whose pin at x = 46.2 um is the worst, 4 um from the strap. Two
thirds of its drop is in the rail, and a fifth in the single via stack from M2 to M5. The channel's VSS rail beside it
reaches 7.4 mV for the same reason. The rows just east of the SRAM row (x = 72 um to 75 um) reach 4.3 to 5.9 mV on
both rails, because their rails end at the SRAM halo and meet M5 only to the east. Apart from these places and the
rail above the SRAM row, no pin of the partition passes 4 mV.

**Top, both rails: the north strip.** The strip above the partitions holds 2,064 output buffers of the egress and
credit ports, and its M5 straps are taken out wherever they would cross the wire from a partition pin to the die pin
above it. Over each partition, only one to three via stacks reach the strip's rails, and the rails run up to 97.2 um
without one: VDD at y = 98.55 um from x = 109.0 um to 206.2 um (over ``u_port1``), VSS at y = 98.82 um from
x = 567.8 um to 665.0 um (over ``u_port5``). The worst pins lie in the middle of those stretches, and 80.8% (VDD) and
85.5% (VSS) of their drop is along the rail. Over the eight partitions the strip reaches 34 to 85 mV on VDD and 45 to
120 mV on VSS, against at most 25 mV in the band and 17 mV in the centre region.

**Top, both rails: the partitions' pins.** The solver takes each partition as one sink joined to the middle of each of
its 17 M6 supply pins, and the pins of the eight partitions sit at 22 to 38 mV on VDD and 25 to 40 mV on VSS, two to
three times the top's whole budget. The paths from the worst two pins show where that drop is:

================  ====================  ====================
Layer             ``u_port6`` VDD       ``u_port2`` VSS
================  ====================  ====================
M6 (pin)          27.30 (72.8%)         31.16 (77.4%)
M7, V6, V7        2.13 (5.7%)           1.55 (3.9%)
M8, V8            3.28 (8.8%)           1.81 (4.5%)
M9                4.78 (12.7%)          5.71 (14.2%)
Total             37.47                 40.23
================  ====================  ====================

Most of it lies along the M6 pin, from the point where the solver injects the partition's whole current to the M7
straps that land on the pin. In the partition itself the current enters its M6 straps along their whole length through
the M5 straps, so this part of the drop is an effect of the model, and it hides how much the top's M7 to M9 grid itself
drops. The remaining 9 to 10 mV from M7 to the bumps is close to the top's budget on its own.

The breakdown follows one path from each node. A neighbouring path with the same end can share the drop differently
between rail and via stack, and the partitions' own drop is not added to the top's figures.

After the hot-spot fixes
------------------------

The partition of run mcr_port-09 has a SRAM grid halo of 1 um, under the rows' halo of 2 um, so that the core M5 straps
reach the rails of the rows beside the SRAMs, and M5 straps at 3.6 um instead of 5.4 um. Sign-off's static drop on the
workload's 58.7 mW is 0.49% (3.43 mV), against 0.6%, with the worst point beside the west SRAM pair. The own map at
1.25 times the virus power (80.2 mW) reads 10.9 mV on VDD and 12.3 mV on VSS before scaling and 15.4 mV scaled, and its
hot spot is now the CRC and FEC logic north-west of the SRAMs, where the densest rows' rails carry most of the drop.

.. image:: images/ir_mcr_port_after_VDD.png

.. image:: images/ir_mcr_port_after_VSS.png

The top of run mcr_top-11 has M7 straps at 2.7 um, M8 and M9 straps of 0.48 um at 1.04 um on both nets, the bump pads
drawn as strap pieces under 2 um wide, M5 straps at 1.8 um between the north strip's pin wires, and over the strip a
VDD strap on M6 that ``flow/mcr_top/strip_supply.tcl`` draws after pdngen, with 91 vias to the strip's M5 straps and
327 to M7, and 65 VSS straps carried up on M5 to the strip's top rail. pdngen itself drew the VDD strap over the
channels alone, which left the port buffers above the partitions on rails fed from their ends (83.1 mV in mcr_top-09).
Global routing still had no overflow with the added straps (usage 15.22%).

Sign-off's static drop on the workload's 489.1 mW read VDD 3.26% (22.8 mV) at the port buffer ``output2460`` of the
north strip over ``u_port2``, and VSS 2.12% (14.8 mV) at ``u_port3``'s supply pins, against the top's share of 1.8%
(12.6 mV). On VDD the partitions' pin points read up to 15.3 mV (``u_port4``), and the north strip up to 22.8 mV, so
the strip's rails remained the top's weak spot even with their own M6 strap.

The top of run mcr_top-13 keeps that grid and adds two fixes, one for each rail's worst point in mcr_top-11. Both were
first judged by running sign-off's own solver scripts on the layout of mcr_top-11, rebuilt from its DEF with the
change (signal wiring as it was):

========================================================  ==============  ==============
Layout of mcr_top-11, sign-off's solver                   VDD             VSS
========================================================  ==============  ==============
As routed                                                 22.8 mV, 3.26%  14.8 mV, 2.12%
Partition supply pins as pieces                           18.9 mV, 2.70%  6.2 mV, 0.88%
Pieces and the strip's added M5 straps                    3.7 mV, 0.52%   3.5 mV, 0.50%
========================================================  ==============  ==============

**Partitions' supply pins.** The solver joins a block's whole current to the middle of each of its supply pin shapes.
With one shape for each of the partition's 17 M6 straps a net, it sank 4.7 mA at a single point of each strap, all
on the partition's centre line, and the worst VSS pin of ``u_port3`` read 14.8 mV, of which 3.3 mV lay in the
0.8 um of M6 between that point and the nearest V6 via. Inside the partition the current enters each M6 strap from
the M5 straps that cross it every 3.6 um. The partition's LEF (``flow/views.tcl``) therefore writes each strap as
pieces that part halfway between two crossings, 1,042 shapes in all, so that the solver sinks the current where the
partition's own grid delivers it. The geometry of the pins is unchanged. pdngen lands one V6 via array on each M7
crossing as before (646 a net over each partition), with a smaller array where an M7 strap straddles the joint of
two pieces.

**North strip.** pdngen keeps an M5 strap only where its 1.8 um pitch falls clear of the pin wires, which run every
0.336 um over the partitions, and left one to nine straps a net over each partition. The port buffers' M1 and M2
rails were fed along the rail for up to 47 um (``output2460``: 12.9 mV of its 22.8 mV in the M1 rail).
``flow/mcr_top/strip_supply.tcl`` now copies a strap of the strip, with its via stacks to both rails of its net and
its via to the net's M6 strap, into every sixth gap between two pin wires, VDD and VSS in turn: 189 VDD and 181 VSS
straps. Each takes three to five of the six free M5 tracks of its gap and a via landing on M3 and M4 at each rail of its net,
in one gap in six. Global routing of mcr_top-13 had no overflow with them (usage 15.13%, against 15.22% in
mcr_top-11), and detailed routing ended clean.

Sign-off's static drop of mcr_top-13 on the workload's 489.2 mW reads VDD 0.50% (3.52 mV) and VSS 0.51% (3.54 mV),
against the top's share of 1.8%. The worst points of both rails are now the ingress clock buffers in the centre region
(``clkbuf_1_0__f_u_ingress/slot_clk[1]`` and ``clkload165``), the partitions' pins read at most 1.4 mV, and the north
strip no longer stands out on the map.

.. image:: images/ir_mcr_top_after_VDD.png

.. image:: images/ir_mcr_top_after_VSS.png

The own map of mcr_top-13 at the virus power (664.1 mW, eight partitions at their own run's power and 22.3 mW of the
top's cells) reads 4.0 mV VDD and 3.9 mV VSS at the top's worst cells, and 1.1 mV at the partition pins with their
M6 ideal (1.9 and 1.8 mV as solved, against 19.1 and 18.5 mV with one point sink a strap in mcr_top-11). Stacked on
the partition's own 10.9 and 12.3 mV and scaled to 1.25 times the virus power, that is 15.0 mV on VDD and 16.8 mV on
VSS, within 21 mV on both rails. The stacked figure hardly moves, because the partition's own drop dominates it.

==============================================  ===========  ===============================================
Timing on the same layouts                      Figure       Run
==============================================  ===========  ===============================================
Partition, setup at SS                          +6.8 ps      sign-off, mcr_port-11
Partition, hold at SS and FF                    +20.1, +4.3  sign-off, mcr_port-11
Top, setup at SS                                +25.0 ps     sign-off, mcr_top-13
Top, hold at SS and FF                          +26.4, +0.6  sign-off, mcr_top-13
Flat, setup at SS                               -8.4 ps      ``scripts/flat_timing.sh``, mcr_top-13 (open)
Flat, hold at SS and FF                         +15.4, -8.3  ``scripts/flat_timing.sh``, mcr_top-13 (open)
Skew over every register, both clocks, SS, FF   77.4, 61.0   ``scripts/flat_timing.sh``, mcr_top-13
==============================================  ===========  ===============================================

The flat figures time the partitions through their netlists with the constraints' derate, and sign-off timed them
through the Liberty views of that run, which carried no derate. The views now carry it (Integration notes, Timing
views). With the partitions' own cells and nets underated, the flat script gives sign-off's +25.0 ps and +26.4 ps
at SS. The figures above were measured
again, unchanged, by the ``make signoff`` run of release 1.0.
