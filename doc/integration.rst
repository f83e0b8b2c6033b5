Integration notes
=================

Rowanberry-MCR sits in a strip of the switch between the central buffer along its south edge and the eight x4 egress
port tiles along its north edge. The block is 970.92 x 100 um. Its eight partitions stand in one row, ``u_port0`` to
``u_port3`` west of a centre region in orientation R0 and ``u_port4`` to ``u_port7`` east of it mirrored (MY), over a
band of wires along the south edge. The block routes signals on M1 to M7 and power on every layer up to M9 over its
whole area, and the switch routes nothing across it. Signal names are those of the interface document.

Every figure below names the run that made it. The clock arrivals come from the present layouts, mcr_port-14 and
mcr_top-16; the pin map, the power and the scan table from mcr_port-11 and mcr_top-13, the layouts of release 1.0,
and they were not read again on the present layouts.

Pins
----

Signal pins are rectangles of 0.024 x 0.24 um at the die edge, on the routing tracks. Each egress, credit and
partition scan port lies straight above or below the partition pin that it serves, and its wire inside the block only
crosses the strip between the partition and the die edge. The counts and places are those of the routed top of
mcr_top-13, the layout of release 1.0; they are the same in mcr_top-09.

==================  =================================================  =====  =====  ==========================
Edge                Ports                                              Pins   Layer  Place (um)
==================  =================================================  =====  =====  ==========================
West                ``s_axi_*``                                        106    M4     y = 1.02 to 7.60
South, middle       ``in_*``                                           280    M5     x = 442.67 to 528.25
South, middle       ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,    6      M5     x = 484.72 to 486.20
                    ``scan_en``, ``test_mode``
South, middle       ``scan_in[35:32]``, ``scan_out[35:32]``            8      M5     x = 441.47 to 442.38 and
                                                                                     528.54 to 529.45
South, partitions   ``scan_in``, ``scan_out`` of chains 4p to 4p + 3   64     M5     below ``u_port<p>``
North               ``eg_valid``, ``eg_ready``, ``eg_data`` of port p  2064   M5     above ``u_port<p>``
North               ``cr_*`` of port p                                 280    M5     above ``u_port<p>``
==================  =================================================  =====  =====  ==========================

The block has 2,808 signal pins and no pin on the east edge. The AXI4-Lite pins lie level with the band that carries
their wires to the middle. The ingress pins are split about the clock pins.
``in_data[139:0]`` lie to the west of them, and ``in_data[255:140]`` with the other ``in_*`` fields to the east. The
six single pins in the middle of the south edge are, from west to east:

=================  ==========
Port               x (um)
=================  ==========
``axi_rst_n``      484.716
``rst_n``          485.004
``axi_clk``        485.292
``clk``            485.628
``scan_en``        485.916
``test_mode``      486.204
=================  ==========

Above and below each partition, the pins lie in these ranges. Every port has 258 egress pins and 35 credit pins, and
its credit pins are always at the end nearer the middle.

===========  ===========  ==================  ==================  ==================  ==================
Partition    Orientation  ``eg_*`` x (um)     ``cr_*`` x (um)     ``scan_in`` x (um)  ``scan_out`` x (um)
===========  ===========  ==================  ==================  ==================  ==================
``u_port0``  R0           9.372 to 98.364     98.748 to 110.508   30.204 to 34.188    85.692 to 93.660
``u_port1``  R0           118.668 to 207.660  208.044 to 219.804  139.500 to 143.484  194.988 to 202.956
``u_port2``  R0           227.964 to 316.956  317.340 to 329.100  248.796 to 252.780  304.284 to 312.252
``u_port3``  R0           337.260 to 426.252  426.636 to 438.396  358.092 to 362.076  413.580 to 421.548
``u_port4``  MY           544.668 to 633.660  532.524 to 544.284  608.844 to 612.828  549.372 to 557.340
``u_port5``  MY           653.964 to 742.956  641.820 to 653.580  718.140 to 722.124  658.668 to 666.636
``u_port6``  MY           763.260 to 852.252  751.116 to 762.876  827.436 to 831.420  767.964 to 775.932
``u_port7``  MY           872.556 to 961.548  860.412 to 872.172  936.732 to 940.716  877.260 to 885.228
===========  ===========  ==================  ==================  ==================  ==================

The pin map of mcr_top-13, with the partitions in grey, the bumps as squares and each pin as a tick outside the die
edge. The two details below it show the west edge up to the corner of ``u_port0`` and the middle of the south edge
between ``u_port3`` and ``u_port4``:

.. image:: images/pin_map.png

The picture is generated from the routed top database. ``scripts/pin_map_dump.tcl`` writes the die, the partitions
and every block terminal with its box and layer to a text file, and ``scripts/pin_map_picture.py`` draws that file and
prints the pin counts of the first table by group, edge and layer::

    PIN_MAP_ODB=build/flow/mcr_top/results/asap7/mcr_top/base/6_final.odb PIN_MAP_DUMP=build/pinmap/mcr_top.txt \
      openroad -no_init -exit scripts/pin_map_dump.tcl
    ${PYTHON_EXE:-python3} scripts/pin_map_picture.py build/pinmap/mcr_top.txt doc/images/pin_map.png --label mcr_top-13

The script needs only numpy. It stops on a port that belongs to no group, on a pin that is not on one die edge, and on
a dump without partitions or bumps.

Clocks
------

==============  ===========  =======================================================================
Clock           Period       Source
==============  ===========  =======================================================================
``clk``         941 ps       The switch's core clock, 1.0625 GHz.
``axi_clk``     1882 ps      ``clk`` divided by two, with its rising edges aligned to rising edges of
                             ``clk`` at the block's pins.
both, shift     10 ns        The tester, both clocks with the same waveform.
==============  ===========  =======================================================================

The constraints define ``axi_clk`` as generated from ``clk`` on its own pin, so the paths between the AXI4-Lite slave
and the core registers are timed as single-cycle synchronous paths. Any offset between the two clock pins adds
directly to those paths, which have no margin for it beyond the clock uncertainty. Both clocks take 28 ps of setup and
8 ps of hold uncertainty at both levels, and cells and nets take a derate of 5% early and late.

Inside the block, ``clk`` runs from its pin to the eight partitions' clock pins over a trunk of 27 BUFx12f buffers,
about 425.6 um to each pin. Drawn symmetric, the routed trunk's west half reaches its partitions about 20 ps after the
east half reaches theirs at SS, from 1 to 2 fF more on each of its 52 um spans. After routing, the flow therefore moves
buffers that one half's four partitions share to another flavour, in turn the later half's to a faster one and the
earlier half's to a slower one, while each swap narrows the gap (``flow/hold_swap.tcl``, step ``balance``). In
mcr_top-16 it moved ``clktrunk_1`` and ``clktrunk_2`` (west) to SLVT and ``clktrunk_14`` (east) to RVT, which took
the gap from 18.5 ps to 2.7 ps. The hold step then moved the trunk buffers that drive ``u_port0`` to ``u_port3`` alone
(``clktrunk_8``, ``_9``, ``_12`` and ``_13``) to SLVT as well, for the egress inputs into those partitions.

Each partition then has its own tree, which its timing view states as a minimum and a maximum clock tree path on
``clk``. The top's own registers of both clocks hang behind a copy of one trunk path and a few
delay buffers, sized so that their mean arrival at SS matches that of the partitions' registers.

The arrivals below were read on the routed layout of mcr_top-16 (on mcr_port-14), timed flat through the partitions'
netlists with the constraints' derate. Each is the mean of the early and the late arrival at a pin, as the port budgets
take it. The trunk is read at the nearest cell input behind each partition's clock pin (``delaybuf_7_clk``).

===============================================  ======  =============================  ===========
Quantity                                         Corner  Value                          Run
===============================================  ======  =============================  ===========
Partition view, minimum clock tree path          SS      219.9 ps rise, 237.9 ps fall   mcr_port-14
Partition view, maximum clock tree path          SS      269.6 ps rise, 299.0 ps fall   mcr_port-14
Partition view, minimum clock tree path          FF      139.4 ps rise, 142.7 ps fall   mcr_port-14
Partition view, maximum clock tree path          FF      179.6 ps rise, 189.8 ps fall   mcr_port-14
Trunk, ``u_port0`` to ``u_port3``                SS      264.2 to 267.5 ps              mcr_top-16
Trunk, ``u_port4`` to ``u_port7``                SS      265.9 to 268.7 ps              mcr_top-16
Partition registers, ``u_port0`` to ``u_port3``  SS      mean 507.1 to 510.3 ps         mcr_top-16
Partition registers, ``u_port4`` to ``u_port7``  SS      mean 509.2 to 512.0 ps         mcr_top-16
Top ``clk`` registers                            SS      483.7 to 519.7 ps, mean 506.6  mcr_top-16
Top ``axi_clk`` registers                        SS      529.2 to 537.5 ps, mean 534.8  mcr_top-16
Trunk, ``u_port0`` to ``u_port3``                FF      170.5 to 173.2 ps              mcr_top-16
Trunk, ``u_port4`` to ``u_port7``                FF      165.5 to 168.1 ps              mcr_top-16
Partition registers, ``u_port0`` to ``u_port3``  FF      mean 323.7 to 326.3 ps         mcr_top-16
Partition registers, ``u_port4`` to ``u_port7``  FF      mean 318.8 to 321.4 ps         mcr_top-16
Top ``clk`` registers                            FF      303.0 to 332.6 ps, mean 322.0  mcr_top-16
Top ``axi_clk`` registers                        FF      338.0 to 346.5 ps, mean 343.8  mcr_top-16
===============================================  ======  =============================  ===========

The register figures come from the project's flat timing (``scripts/flat_timing.sh``, run on the layouts before
``make signoff``): the registers from its clock arrival table, and the trunk from its ``clk_u_port<p>_trunk_ps``
figures. The trunk's halves are within 5 ps of each other at SS, the corner at which the balance step measures them;
at FF the west half still arrives 2 to 8 ps after the east half. The spread over every ``clk`` register is 47.6 ps
at SS and 46.3 ps at FF, within the block's 100 ps.

Every port budget of the top counts from the mean clock arrival at the top's registers. The switch's registers that
face the block must therefore see ``clk`` at that same arrival, or the difference must come out of the switch's share
of the budget.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both are active low and asynchronous to the
block, and either can be asserted and released at any time while the clocks run. Each must stay low for at least three
periods of its own clock. A shorter ``rst_n`` pulse can reset the top and not a partition, or the reverse, because
each level synchronizes ``rst_n`` in its own two-flop synchronizer.

A normal start runs the two clocks, holds both resets low, and releases them in either order. The block then does
the following, counted in rising edges of ``clk`` after ``rst_n`` changes, or of ``axi_clk`` after ``axi_rst_n``
changes for the last two rows:

============================================  ========================================  ================================
Signal                                        Asserted                                  Released
============================================  ========================================  ================================
Core synchronizer output, seen by the slave   edge 2                                    edge 2
Core logic, top and every partition           edge 4                                    edge 4
``s_axi_awready``, ``wready``, ``arready``    low from the ``axi_clk`` edge after 2     high from the ``axi_clk`` edge
                                                                                        after 4
``in_ready``, ``eg_valid``                    low from edge 4                           as the logic allows after 4
``axi_rst_n`` synchronizer output             ``axi_clk`` edge 2                        ``axi_clk`` edge 2
``s_axi_bvalid``, ``s_axi_rvalid``            low from ``axi_clk`` edge 3
============================================  ========================================  ================================

After the core reset ends, every link layer loads its port's credits in answer to ``cr_init``, and software writes
the group table. ``PORT_ENABLE`` comes out of reset at 0xFF and every group entry at 0, so until the table is written
every multicast TLP has an empty mask and is dropped and counted in ``DROP_COUNT``. An access presented in the first
cycle after both resets have ended is served normally.

Each reset can also be asserted alone:

=============  ====================================================  ============================================
Reset alone    Core domain                                           AXI4-Lite slave
=============  ====================================================  ============================================
``rst_n``      Clears every register, counter, group table entry     Keeps running. Its readies are low while the core
               and credit pool, and discards every beat in flight.   is in reset. An access in flight is executed once,
               ``in_ready`` and ``eg_valid`` are low and credit      before or after the reset, and answered with OKAY.
               messages are ignored. Each partition raises
               ``cr_init`` when its reset ends.
``axi_rst_n``  Keeps running, traffic included.                      Clears its own state and sends no response to an
                                                                     access in progress. That access is dropped, or
                                                                     completed whole in the core if it had already been
                                                                     passed on.
=============  ====================================================  ============================================

Software must therefore expect every register at its reset value after a core reset, and write the group table again.

Port budgets
------------

The budgets below are the external delays of the block's constraints, counted from the mean clock arrival at the
top's registers. An input delay is the time that the switch takes to bring a signal to the block's pin, and an output
delay the time that it needs from the pin to its own register. Every input is driven by a BUFx2_ASAP7_75t_R and every
output drives 5 fF.

=========================================  ========  =============  ===============  ===============
Ports                                      Mode      Clock          Input (ps)       Output (ps)
=========================================  ========  =============  ===============  ===============
``in_*``                                   func      ``clk``        0 to 380         0 to 380
``eg_*``, ``cr_*``                         func      ``clk``        0 to 425         0 to 425
``s_axi_*``                                func      ``axi_clk``    0 to 940         0 to 940
``scan_in``, ``scan_out``                  func      ``clk``        0 to 380         0 to 380
``scan_en``, ``test_mode``                 func      held at 0
``rst_n``, ``axi_rst_n``                   func      none           asynchronous
Every port                                 shift     10 ns clocks   0 to 4000        0 to 4000
=========================================  ========  =============  ===============  ===============

The resets are taken only by the two-flop synchronizers of the top and of the partitions. Their input delay counts
from the ideal clock edge, the wire from the pin to each synchronizer is bounded to one core cycle (941 ps), and they
have no hold requirement. In mode ``shift`` the tester holds both resets released and ``scan_en`` and ``test_mode``
at 1. Both test pins change only between shift cycles, up to 4 ns into a 10 ns cycle, and the implementation flow gives
``scan_en`` the remaining 6 ns to its registers. The partitions' own budgets, which the top meets inside the block, are
given in the partition budgets document (Port budgets).

Central buffer
--------------

The central buffer sends each multicast TLP as beats of eight dwords, starting at dword 0 of the first beat. It gives
the group, the VC and the TLP's data credits (``in_data_fc``, one for every four payload dwords) with the first beat,
and ``in_end_dw`` with the last. A beat is transferred in a cycle in which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` comes from a register, so it never depends on ``in_valid`` in the same cycle. TLPs of 1 to 1028 dwords
are supported.

A TLP waits at the credit check until every destination port holds its credits, and the TLPs behind it wait as well.
A port that is not loaded holds no credits, so a port whose link is down must be cleared in ``PORT_ENABLE``, or any
TLP for it stops the ingress. A TLP that already waits for the port keeps waiting, so the link layer of a port whose
link is down must return the credits that the link partner held and those of every flit that it discards.

Link layers
-----------

Each port offers flit beats on ``eg_*`` and takes credit messages on ``cr_*``, at most one message a cycle. Each
port's link layer must:

- Accept beats with gaps, because ``eg_valid`` can fall inside a flit while a TLP waits for its next dwords, and count
  flit beats by transfers, not by cycles.
- Answer each rise of ``cr_init`` with exactly one set of three loads (``cr_load`` high), one for each dedicated pool
  and the shared pool last. Each load gives the credits free at the link partner, net of the flits that the link layer
  has already taken.
- Give on ``cr_seq``, with the shared-pool load, the sequence number of the next flit that it expects. The port puts
  it in its first flit after the load.
- Send a load only in a cycle in which ``cr_init`` is high.
- Discard a partly received flit, and a TLP or marker that it leaves incomplete, when ``cr_init`` rises, and expect
  beat 0 of a new flit next.
- Return every other credit as an increment (``cr_load`` low) to the pool that the receiver charged.
- Keep every pool within 255 header and 4095 data credits, the width of the block's counters.

``cr_init`` falls in the second cycle after the shared-pool load is on ``cr_*``. A load that reaches a partition in
reset is lost. When ``cr_init`` falls with a reset before the shared-pool load was sent, the link layer must answer
the next rise with all three loads again.

A copy charged to a dedicated pool is preceded in the flit by the dedicated-credit marker dword 0x0000008D (byte 0 is
0x8D). The link partner must charge the TLP that follows a marker to the dedicated pool of its VC and any other TLP to
the shared pool, and must pass the marker to its flow-control logic rather than to its transaction layer. The marker
carries no data credit.

Power
-----

The block is fed from 40 bumps on a 50 um grid in two rows, at y = 25 um and y = 75 um. Column k (k = 0 to 19) lies
at x = 10.46 + 50k um, and VDD and VSS alternate in a checkerboard. The bump at column k is VDD in the row at 25 um
when k is even and in the row at 75 um when k is odd, and VSS in the other row. Each bump is a 16 um square window of
M9 that holds only its own net's straps, and those strap pieces form the block's supply pin.

=======  ======  ===================  =====================================================
Net      Bumps   Layer                Positions (um)
=======  ======  ===================  =====================================================
VDD      20      M9, 16 x 16 um pad   (10.46 + 100j, 25) and (60.46 + 100j, 75), j = 0 to 9
VSS      20      M9, 16 x 16 um pad   (60.46 + 100j, 25) and (10.46 + 100j, 75), j = 0 to 9
=======  ======  ===================  =====================================================

The project's own IR map of the top of release 1.0, mcr_top-13, reads 664.1 mW at the power-virus workload: eight
partitions at 80.2 mW each (the partition's own map of mcr_port-11) and 22.3 mW of the top's own cells. At 0.7 V that
is 949 mA, so each VDD bump carries about 47 mA, and about 59 mA at 1.25 times the virus power. Sign-off's power of the
same layout on the same workload is lower, 489.2 mW, with each partition at the 58.67 mW of its own sign-off run, or
about 35 mA a bump. Both figures are estimates. The SRAM has a typical-only model, and the own map takes each of the
32 SRAMs at the 3 mW that the specification sets. At the 8.9 mW of its Liberty power (Power integrity, Before the
hot-spot fixes), they would add about 189 mW, or about 14 mA a bump.

The static drop limit is 3% of 0.7 V on each rail at 1.25 times the virus power, 21 mV, for the two levels stacked.
It is shared as 0.6% inside the partition and 1.8% at the top, from the bumps to the partitions' pins and the top's
cells, both at the virus power itself. The block assumes ideal bumps at 0.7 V, because sign-off feeds each net at its
M9 supply pins, and so does the project's own map. Whatever the switch's grid, bumps and package drop above the pads is
not inside that budget, and the switch must hold it in a budget of its own.

Scan
----

The block has 36 scan chains. Chain 4p + c runs from ``scan_in[4p + c]`` through chain c of ``u_port<p>`` to
``scan_out[4p + c]``, and chains 32 to 35 hold the top's own flip-flops. Every flip-flop is on a chain except the first
stage of each reset synchronizer. The kit's scan flip-flop has only an inverting output, so a chain of odd length
returns the pattern inverted.

================  ================  ========  ==============================
Chains            Scan flip-flops   Inverted  Run
================  ================  ========  ==============================
4p, 4p + 1        791 each          yes       routed netlist of mcr_port-11
4p + 2, 4p + 3    790 each          no        routed netlist of mcr_port-11
32 to 35          936 each          no        routed netlist of mcr_top-13
================  ================  ========  ==============================

A partition holds 3,162 scan flip-flops and the top 3,744. The longest chain, 936 flip-flops, sets the shift of one
pattern at 9.36 us with 10 ns clocks. The counts were traced from the routed netlists by the chain tracer of the
project's scan shift check.

The top's chains 32 to 34 hold only ``clk`` flip-flops. Chain 35 holds the 80 ``axi_clk`` flip-flops of the slave
first and then 856 ``clk`` flip-flops, and changes domain once. No lockup latch is placed there, because
``axi_clk`` is ``clk`` divided by two with aligned edges, both clocks run the same 10 ns waveform in shift, and the
crossing is timed and repaired like any other scan path.

``scan_en`` switches every chain to shift and opens every clock gate through the test enable of its ICG.
``test_mode`` bypasses the reset synchronizers and their delay stages, so that the reset pins drive the reset of the
logic directly. Both must be 0 in functional use. Capture is not a mode of its own in the constraints. Mode ``func``
times the data paths at 941 ps with ``test_mode`` at 0, and mode ``shift`` times the chains at 10 ns.

Timing views
------------

The Liberty views of both levels are written by OpenSTA's ``write_timing_model`` from the extracted layout, one corner a
session, with every input undriven. The writer counts a port's driving cell into every arc of the port, and the
constraints' BUFx2 put the hold constraints of mcr_port-14's FF view 2.3 to 17.7 ps (6.2 ps on the mean) too low.

The writer also applies no ``set_timing_derate``. The view script therefore times each input from an ideal edge of its
own clock, with and without the constraints' derate (5% on cells and nets, 10% on the SRAM), and adds the difference
in worst slack to the pin's setup and hold values, per edge. On mcr_port-14 this raised the FF view's hold
constraints by 10.0 to 14.7 ps (11.5 ps on the mean), 10.8 ps on ``eg_ready``. A timer that reads a view then derates
what lies outside it and finds the constraints of the inside as flat timing does. The clock-to-output arcs need no
such step, because a timer derates them as delays of the view's cell.

SRAM macro
----------

Each partition holds four ``fakeregfile_128x64``, 32 in the block. Its Liberty view is typical only. Sign-off
times its arcs with a derate of 10% early and late at every corner, against 5% for the cells, and every figure that
rests on the SRAM's timing or power is an estimate. The macro has no layout in the kit. It is a black box in LVS and in
the block's GDS, which has no layout for it, and the switch must merge the real macro's layout.

Open items
----------

Both levels give SIGNOFF PASS from one ``make signoff`` on the present layouts (mcr_port-14 and mcr_top-16), and
the project's own checks pass. Flat timing passes with setup +0.8 ps at SS (``eg_ready[1]`` into the clock gate of
``u_port1``'s egress) and hold +1.7 ps at FF, the thinnest margins of the block. The egress inputs' window is narrow
at both levels, so an integrator who retimes them should keep their budgets. What stays open stands in
``signoff/pending``.

==================  ==============================================  ================  =====================================
Item                Figure                                          Run               Reason
==================  ==============================================  ================  =====================================
Clock gate mutants  enables stuck open change no output that the    sign-off mutants  an open clock gate costs only power,
                    specification defines                                             which no functional output shows
==================  ==============================================  ================  =====================================
