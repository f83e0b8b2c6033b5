mcr_top-13: the top's IR closed at its causes, and its output ports buffered at their pins
==========================================================================================

The top was built again from synthesis at 8 threads (12 from the clock tree) on the partition of mcr_port-11, with
the fixes that mcr_top-11's open items called for: the partition's supply pins written as pieces in its LEF, M5 straps
between the north strip's pin wires, a 320 ps transition limit on the whole design in the SDC, and the repair after
global routing aimed 15 ps above setup with a slew margin of 30%. The abstract that ``make`` built from the routed
partition differs from mcr_top-11's only in the supply pins' shapes.

Placement, three starts
-----------------------

The first start went through the tree to global routing, where the repair could not close setup on the AXI4-Lite read
outputs::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -106.701 |   -42583.4 |     -445.2 |     10 | s_axi_rdata[2]
    final |       0 |      30 |        6 |      0 |     0 |    +0.0% |  -52.738 |   -42231.6 |      -93.4 |      2 | s_axi_rdata[16]

On the global route's parasitics 34 output ports were over the new 320 ps limit, the 32 read-data bits at up to
2.40 ns (``s_axi_rdata[3]``). Timing-driven placement had buffered those wires afresh in the centre region and taken
out their port buffers, so each 460 um wire to the west pins had a buffer at neither end. None of the repairs buffered the
wires again, although the SDC now states the limit on the ports. ``flow/mcr_top/place_post.tcl`` now puts a buffer at the pin of each output port that no cell
drives from within 20 um. The second start showed the two constant outputs (``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, 1.66 ns) left over, since no repair buffers a tie cell's wire, and such a port now gets a tie cell
of its own at its pin. The third start, kept::

    place_post.tcl: 247 cells of the slave and the reset synchronizers moved into the centre region
    place_post.tcl: 183 of the 443 repeaters on their wires removed, outside the centre region
    place_post.tcl: 34 output ports buffered at their pins again, 2 tied at their pins
    [INFO RSZ-0034] Found 87 slew violations.
    [INFO RSZ-0038] Inserted 405 buffers in 87 nets.

At placement no pin was over a slew or capacitance limit and setup was +95.8 ps with ideal clocks.

Clock tree and global routing
-----------------------------

::

    clock_trunk.tcl: partition registers at 560.8 ps (view latency 248.9 ps)
    cts_post.tcl: after the tree, before repair
    worst slack max -18.38
    worst slack min -76.53
    [INFO RSZ-0032] Inserted 2218 hold buffers.
    cts_post.tcl: after repair
    worst slack max 16.74
    worst slack min 9.95

Global routing ended without overflow (usage 15.13%), and its repair closed setup from six misses with a margin of
15 ps, ending at +23.1 ps on the clock-gate enable ``u_ingress/slot[1].u_gate/u_icg/ENA``, with 169 hold buffers and
13 buffers on 10 nets for slew. Read again in a session of its own on the global route's parasitics, the worst setup
was +17.3 ps (``u_ingress/u_skid_gate/u_icg/ENA``), the AXI4-Lite outputs passed with 72 ps or more, and no pin was
over a slew or capacitance limit.

Detailed routing
----------------

Detailed routing went from 12,634 violations after its first pass to 2,229, 1,658, 56 and none, in 1 h 16 min at 12
threads (22.3 GB), with 242,154 um of wire and 367,381 vias (mcr_top-11: 245,492 um and 368,280 vias).

Hold at FF on the routed database
---------------------------------

Sign-off's slack on the routed database passed setup (+25.0 ps at SS) but found 19 hold misses at FF, in both modes::

    fail hold/func/FF: -0.003755 ns (at least 0), u_regs/read_data[28]$_DFFE_PP_/QN to u_axil/rdata[28]$_SDFFCE_PP0P_/D;
      19 of 10450 endpoints miss, by 0.03241 ns in all

They were paths from the register file's read data into the AXI4-Lite slave (``clk`` to ``axi_clk``) and the inputs
``scan_in[3]``, ``scan_in[7]``, ``scan_in[11]``, ``scan_in[15]`` and ``eg_ready[0]`` into the partitions. The flow's
repair had left every one of them above its 10 ps margin, in a session that holds both corners, where the generated
``axi_clk`` and the input budgets take the slow corner's clock latency at the fast one too. ``flow/hold_swap.tcl``,
now the last step of ``make top-route``, times FF alone on the routed database and its SPEF, and moves one cell a
round on each path under 3 ps to the next slower threshold voltage, nearest the endpoint first. The three flavours
share one layout, so no wire changes, and the GDS is streamed again from the new DEF::

    hold_swap.tcl: round 0, 41 endpoints under 3.0 ps, worst -3.76 ps
    hold_swap.tcl: round 1, 30 endpoints under 3.0 ps, worst -2.44 ps
    hold_swap.tcl: round 2, 20 endpoints under 3.0 ps, worst -0.34 ps
    hold_swap.tcl: round 3, 10 endpoints under 3.0 ps, worst -0.64 ps
    hold_swap.tcl: left at -0.64 ps, scan_in[3] to u_port0/scan_in[3]
    hold_swap.tcl: 51 cells moved to a slower flavour
    worst slack max 24.99
    hold_swap.tcl: 51 of 51 swaps kept

The session's worst hold before the swaps, -3.76 ps, matches sign-off's -3.755 ps. Sign-off then left one endpoint::

    fail hold/func/FF: -0.000644 ns (at least 0), scan_in[3] to u_port0/scan_in[3]; 1 of 10450 endpoints miss

The path is the port, its input buffer ``input806`` (now RVT, the slowest flavour) and its wire to the
partition's pin. A hold buffer there needs a new net, and a trial of ``detailed_route`` on the routed database with
that one buffer added started over on every net from the guides (track assignment of all 346,882 guides), which
takes as long as the first routing. It was stopped.

Sign-off by make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 8de2347, with ``build/`` linked to the folder
that holds the routed layouts, so that ``make`` rebuilt nothing (every stamp matched) and went straight to the views
and sign-off, in 52 min. That recipe ran the partition's sign-off beside the top's. The top's ``power`` then took
0 mW for every partition, because a partition's power comes from the partition's own sign-off report, which its run
empties first, and the top's ``levels`` failed because no run of the partition had yet judged its GDS. The top's
``power``, ``ir`` and ``levels`` were therefore run again on their own after the partition's run had ended, with
``--record``, and the recipe now runs the partition first. Every other check of the top is from the ``make signoff``
run, whose own checks ran beside it.

==================  ====================================================  ====================================
Check               mcr_top-13                                            mcr_top-11
==================  ====================================================  ====================================
slack               setup +25.0 ps at SS; hold +26.4 ps at SS and         setup -87.5 ps at SS, hold +4.8 ps
                    -0.64 ps at FF on ``scan_in[3]`` (open)               at FF
electrical          pass, 0.244 ns at worst against 0.32 ns, ports        0.3261 ns on one pin, ports and
                    and partition pins judged                             partition pins not judged
clocks              pass, port-register skew 17.7 ps, clock-pin           pass, port-register skew 17.8 ps
                    slew 24.2 ps
ir                  VDD 0.50% (3.52 mV), VSS 0.51% (3.54 mV) at           VDD 3.26%, VSS 2.12%
                    489.2 mW (run of its own)
levels              pass (run of its own)                                 pass
routing, lvs        pass                                                  pass
drc                 pass, 196 of 980 windows (52 min)                     pass (run of its own)
==================  ====================================================  ====================================

The IR fixes were judged before the run on mcr_top-11's layout (Power integrity, After the hot-spot fixes), and the
routed layout of mcr_top-13 confirms them: the worst point of both rails is now the ingress clock buffers of the
centre region, and the partitions' pins read at most 1.4 mV.

The last miss, at the capture
-----------------------------

``flow/hold_swap.tcl`` now mends a path into a partition that has nothing left to slow at its capture: the trunk
buffer that drives that partition's clock pin alone moves to the next faster flavour, and the slow session checks the
setup that this takes from the partition's inputs. Run again on the routed database as it came from the flow::

    hold_swap.tcl: round 3, 10 endpoints under 3.0 ps, worst -0.64 ps
    hold_swap.tcl: clktrunk_8 to BUFx12f_ASAP7_75t_SL, the clock of u_port0
    worst slack min 0.57
    hold_swap.tcl: 52 cells moved to another flavour
    worst slack max 24.99
    hold_swap.tcl: 52 of 52 swaps kept

``u_port0`` is clocked 2.0 ps earlier at FF (192.9 ps at its pin, against 194.8 ps), ``scan_in[3]`` reads +1.3 ps of
hold, and the partition's outputs keep 76 ps or more of hold at the top's capture.

``signoff run signoff/mcr_top.toml`` on that database (commit dcabe2e, 12 threads) ends in SIGNOFF PASS (31 checks)::

    SIGNOFF PASS mcr_top: 31 passed; not applicable: frozen, antenna, faults

==================  ====================================================
Check               mcr_top-13, after the swap of ``clktrunk_8``
==================  ====================================================
slack               setup +25.0 ps at SS, hold +26.4 ps at SS and
                    +0.57 ps at FF (``scan_in[7]`` into ``u_port1``)
electrical          pass, 0.244 ns at worst (``input768/A``) against
                    0.32 ns
clocks              pass, port-register skew 17.7 ps, clock-pin slew
                    24.2 ps
ir                  VDD 0.50% (3.52 mV), VSS 0.51% (3.54 mV) at
                    489.2 mW
drc                 pass, 196 of 980 windows (40 min)
record              pass, within 2% of ``runs/signoff.csv``
==================  ====================================================


Own checks
----------

==============================================  ==================================================================
Check                                           mcr_top-13
==============================================  ==================================================================
Flat timing, SS                                 setup -8.4 ps (142 endpoints, ``eg_ready[6..7]`` into ``u_port6``
                                                and ``u_port7``), hold +15.4 ps
Flat timing, FF                                 hold -8.3 ps (64 endpoints, ``scan_in`` and ``cr_valid`` into the
                                                partitions)
Skew, ``clk`` and ``axi_clk``                   ``clk`` 77.4 ps at SS, 61.0 ps at FF; ``axi_clk`` 5.1 ps; against
                                                100 ps
SLVT share, top                                 22.3% of cells
Stacked IR drop at 1.25 times the virus power   16.8 mV (VSS; VDD 15.0 mV), against 21 mV (before the trunk swap)
Scan shift, reset four-state simulation         36 chains, 38,352 bits, pass; reset pass (before the trunk swap)
==============================================  ==================================================================

Flat timing, skew and the cell report were run again on the final database. The IR map, the scan shift and the reset
simulation were not, and stand from the ``make signoff`` run on the database before ``clktrunk_8`` changed flavour,
which changed no connection and no wire.

Flat timing still reads the inputs into the partitions short where sign-off, which times the partitions through their
views, passes both setup and hold.

Cause of the difference (found after the run, on the same final database):

* The partition's Liberty views carry no derate. ``flow/views.tcl`` reads the partition's constraints, with their 5%
  on cells and nets and 10% on the SRAM, before ``write_timing_model``. The partition's FF view written again with
  every derate set to 1.0 after the constraints was byte-identical to the committed one, and so was the top's FF view,
  so OpenSTA's model writer does not apply ``set_timing_derate``. Sign-off at the top therefore derates only the top's own cells and nets.
* ``FLAT_PARTITION_DERATE=none scripts/flat_timing.sh`` times the same flat netlists with the partitions' own cells
  and nets underated (217,928 cells and 221,656 nets). It gives setup +25.0 ps and hold +26.4 ps at SS, the figures of
  sign-off to the tenth, and hold +3.1 ps at FF on a path of the top (``u_regs`` into ``u_axil``), with no miss.
* Path by path: ``eg_ready[6]`` into ``u_flit_out.eg_data[27]`` of ``u_port6`` has -7.8 ps derated, +33.7 ps
  underated and +35.5 ps in sign-off. About 17 ps of the 41.5 ps come from the 366 ps of logic inside the partition,
  and most of the rest from the capture clock's 250 ps inside it. ``scan_in[7]`` into ``u_port1`` has -8.3 ps
  derated, +8.7 ps underated and +0.57 ps in sign-off. The last 8 ps come from the port budget's reference register.
  The flat design's register nearest the mean arrival lies in a partition (``u_port4``). Sign-off, which sees no
  register inside a view, takes one of the top's (``u_regs``), 5.8 ps earlier at FF.

So the misses are real under the constraints' variation model. Sign-off passes them because the views lose the
partitions' share of that model. Nothing was changed on the layout for them.

Where they fall (a session of the flat script's set-up that lists every endpoint within 10 ps, on the same database):
setup at SS misses only in ``u_port4`` to ``u_port7`` (28, 25, 43 and 45 endpoints, worst -5.5, -5.2, -7.8 and
-8.4 ps), and hold at FF only in ``u_port0`` to ``u_port3`` (16, 17, 16 and 15, worst -7.7 to -8.3 ps). The west
half's trunk arrives about 22 ps later than the east half's at SS and 16 ps at FF (flat timing's trunk figures). A
shift of the trunk alone does not mend both: the west partitions keep only 4.8 ps of setup at SS, while an earlier
clock that gains 8.3 ps of hold at FF takes about 1.6 times as much at SS, the ratio of the trunk's own delays at the
two corners (283.7 and 178.7 ps late to ``u_port4``). Hold buffers on the west partitions' inputs
and a later clock for the east half would, and both need the top's routing.
