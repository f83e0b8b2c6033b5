Partition budgets
=================

The partition ``mcr_port`` is hardened once and placed eight times in one row, so its outline, pin positions and port
budgets are shared by all copies. The west four stand in orientation R0 and the east four are mirrored (MY), so that
the inner edge of every copy faces the top's centre region.

Outline
-------

The strip is 100 um tall, and the top keeps a band of 8.64 um along its south edge and a strip of 1.18 um for port
buffers along its north edge, which leaves 90.18 um, 334 placement rows of 0.27 um, for the partition row. A margin of
1.08 um (four rows) is left between the die edge and the core on every side for pin access.

The width follows from a utilization of 53% of the core, counted as cells, tap cells and SRAMs over the core area. It
was fixed at RTL freeze from the routed areas of mcr_port-07, in which the scan flip-flops, the clock tree and the hold
buffers are already counted. The die width is rounded up to 0.216 + 0.432 k um, so that it is a whole number of
placement sites (0.054 um) and so that a mirrored copy keeps its north and south pins on the M5 grid (pitch 0.048 um,
offset 0.012 um).

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Cells, routed (mcr_port-07)            3,631.6 um2
Tap and end cells (mcr_port-07)        43.0 um2
Four SRAMs (8.36 x 33.6 um)            1,123.6 um2
Core width at 53%                      4,798.2 / 0.53 / 88.02 = 102.85 um
Die                                    105.192 x 90.18 um (k = 243)
Core                                   103.032 x 88.02 um, 52.9% used
=====================================  ================================================

The result is entered as ``DIE_AREA`` and ``CORE_AREA`` in the flow configuration. ``flow/mcr_port/outline.tcl`` makes
the same calculation from a synthesized database, where it adds the area that the scan swap will add (SDFH in place of
DFFHQN, 0.073 um2 a flop at drive 1) and an estimate of the tap cells. The routed partition of mcr_port-09 uses 53.1% of
the core. The floorplan check accepts 48% to 60%, which leaves room for the clock tree and timing repair.

SRAM row
--------

The four SRAMs lie unrotated along the south edge of the core, as two pairs that stand back to back. ``u_sram0`` and
``u_sram2`` are placed R0 with their pins on the west edge, and ``u_sram1`` and ``u_sram3`` are mirrored (MY) with
their pins on the east edge. The outer pins face the logic at the two ends of the row, and the inner pair's pins face
each other across a channel of 10 um, which also holds their hold buffers. The row is 4 x 8.36 + 10 = 43.44 um wide and
33.6 um tall, and is centred on the partition. The SRAMs sit on the core's south edge, since a row under 14 um would get
no tap cell, and a halo of 2 um around each is kept free of rows and cells.

Pins
----

Signal pins are on M4 on the east and west edges and on M5 on the north and south edges. Supply pins are the M6 straps
of the power grid, on which the top lands its M7 straps.

=============================================  =========  =================================================
Ports                                          Edge       Placement
=============================================  =========  =================================================
``fan_in_*``, ``ret_out_*``                    East       38 um to 88.18 um, outward lane above inward lane
``fan_out_*``, ``ret_in_*``                    West       At the height of the ``fan_in`` or ``ret_out`` twin
``eg_*``, ``cr_*``                             North      ``eg_data`` from the west end, credits at the east end
``clk``                                        South      Middle of the channel between the inner SRAM pair
``rst_n``, ``test_mode``, ``scan_en``,         South      4 um to 12 um west of the SRAM row
``scan_in``
``scan_out``                                   South      4 um to 12 um east of the SRAM row
=============================================  =========  =================================================

A lane hop from one partition to the next therefore crosses only the 4.104 um channel between them, on one M4 track. The
twinless bits (``fan_in_mask[3]``, ``fan_in_ded[3]`` and ret_out slot 3) leave their west track empty.

Port budgets
------------

Every budget counts from the mean clock arrival at the partition's registers, and the top balances the partitions'
clock pins to its own registers, so that a path between two levels sees the sum of both sides' budgets and no skew.
The period is 941 ps, with 28 ps of setup uncertainty and 8 ps of hold uncertainty on each side.

A lane hop runs from a register in one partition to a register in the next, with no logic on the sending side and
only a clock-gate enable on the receiving side. The period is split in half, so the outside delay on ``fan_*`` and
``ret_*`` is 470 ps. The sending side must reach its pin by 941 - 470 - 28 = 443 ps, and the receiving side must get
from its pin to the register in the same time.

The egress and credit pins face the top's north pins, which have a budget of 425 ps. The top adds an input or output
buffer and 1.18 um of wire between the partition's north edge and its own, which takes 35 ps, so the partition's
outside delay on ``eg_*`` and ``cr_*`` is 460 ps.

For hold, every output must change no earlier than 10 ps after the clock (an output delay of -10 ps), and every input
may therefore assume 10 ps.

=====================================  ==============  ==============  ==============
Ports                                  Mode            Input (ps)      Output (ps)
=====================================  ==============  ==============  ==============
``fan_*``, ``ret_*``                   func            10 to 470       -10 to 470
``eg_*``, ``cr_*``                     func            10 to 460       -10 to 460
``scan_in``, ``scan_out``              func            10 to 470       -10 to 470
``rst_n``                              func            0, bound 470
Every port                             shift           0 to 4000       0 to 4000
=====================================  ==============  ==============  ==============

``rst_n`` is asynchronous in mode ``func``. Only the reset synchronizer's first stage samples it, and its path there is
bounded to 470 ps with no hold check. In mode ``shift`` the synchronizer is bypassed and ``rst_n`` is timed like every
other input.

Each input is driven by a BUFx2_ASAP7_75t_R and each output has a load of 5 fF. Cells and nets take a derate of 5%
early and late, and the SRAM, whose model is typical only, takes 10%. Figures that rest on the SRAM's timing are
estimates.

The implementation flow uses a third set of constraints, without a mode. It is ``func`` with ``scan_en`` and
``test_mode`` left free, so that one run repairs the shift paths as well. Every input takes the minimum delay of mode
``shift``, 0 ps, so that one hold repair covers both modes. ``scan_en`` and ``test_mode`` are static in functional use
and change only between shift cycles, 4 ns into a 10 ns cycle, so in that set they take an input delay of 0 and a
bound of 6 ns, the rest of the shift cycle. ``rst_n`` takes an input delay of 0 there, with no bound of its own.
