mcr_top-09: the top on its closure floorplan, trunk and grid
============================================================

The top was built again from synthesis on the views of the routed partition of mcr_port-09, at 8 threads, with the
floorplan, clock and grid of the plan for closure (doc/top_budgets.rst, reviewed as findings 12 to 23 of the review
table). The plan was first tried up to the tree on the old partition views, which found three faults before this run:
pdngen accepts only the widths of the M5 width table (0.024, 0.12, ... um), it keeps core straps only over rows, so an
M6 pair planned over the strip above the partitions came out as a 32 nm sliver with no via and left the strip's VDD
rail unfed (168.7 mV in the own map of that placement), and a Tcl regular expression over the partition's Liberty ran
for minutes. The strip now has three rows under a full M6 pair, and the view is read line by line.

Floorplan and placement
-----------------------

The die is 970.92 x 100 um (97,092 um2, against the goal of at most 98,000), with the partitions at y = 8.64 um on the
routing grid and the centre region 90.072 um wide. The floorplan check passes (``scripts/check_floorplan_top.tcl``,
updated to the new plan). Global placement put the top's own cells in the centre region: after placement 552 cells
(72 um2) stand in the band outside the centre region, the repeaters of the AXI4-Lite wires and the port buffers of the
scan pins, and 173 in the margins, the input buffers of the AXI4-Lite pins.

The top at global route, the top's own cells in the centre region:

.. image:: ../doc/images/mcr_top_09_global_route.png

Clock
-----

::

    cts_pre.tcl: 8 partition clock pins taken off the tree
    clock_trunk.tcl: 27 trunk buffers, root at 485.460 um, level-1 nodes 223.812 and 747.108 um, 425.592 um to each pin
    clock_trunk.tcl: partition registers at 645.8 ps (view latency 248.9 ps)
    clock_trunk.tcl: clk behind a copy of 9 trunk buffers and 6 delay buffers, registers at 644.3 ps against 645.8 ps
    clock_trunk.tcl: axi_clk behind a copy of 9 trunk buffers and 5 delay buffers, registers at 649.8 ps against 645.8 ps

Both clocks' registers were thus placed within 4 ps of the partitions' at SS with the tree builder's wire estimate (M5).
``axi_clk`` no longer has a chain of 18 BUFx24 at its root. The same database read with the platform's own wire
estimate puts the top's ``clk`` registers at 750 ps (694 to 851 ps) and the ``axi_clk`` ones at 772 ps, against 620 ps
for the partitions' registers (371 ps at their pins), so the balance rests on the clock wires' resistance, and the
top's own tree spreads over 157 ps. The tree builder ran without ``-balance_levels`` at the top, which the partition
showed to keep gated and free branches together.

::

    cts_post.tcl: after the tree, before repair
    worst slack max -65.03
    worst slack min -126.80
    [INFO RSZ-0032] Inserted 3896 hold buffers.
    cts_post.tcl: after repair
    worst slack max -59.74
    worst slack min 9.96

Global routing
--------------

The flow's own global routing, at the platform's reserve of 25%, ended without overflow::

    Total          2777903        408980           14.72%             0 /  0 /  0

against an overflow of 569 in mcr_top-08. The repair that follows it left 16 setup misses, the worst -79.0 ps, on the
partitions' ``eg_ready`` and ``cr_data`` pins::

    final |  2 |  110 |  17 |  1 |  3 | +0.0% |  -79.049 |  -46232.9 |  -777.1 |  16 | u_port7/eg_ready

That input reaches the partition through its port buffer alone (17.7 ps). Its budget of 425 ps counts from the top's
registers' mean clock arrival, which reads about 130 ps after the partitions' registers with the global route's
parasitics, so the partition's own 460 ps budget is exceeded by that much. The same shift gave 2,666 hold misses on the
paths from the partitions' return lanes into the top, which the repair then mended with buffers. Both point at the
balance of the top's own trees against the trunk, which is for the routed database's ECO to trim, by taking buffers out
of the two delay lines.

The global route's own parasitics, read again in a separate session on ``5_1_grt.odb``, put the eight partition clock
pins within 5 ps of each other (384.3 to 389.5 ps), so the trunk holds its balance, but the top's ``clk`` registers at a
mean of 746 ps (704 to 864 ps) and its ``axi_clk`` registers at 819 ps, against 635 ps for the partitions' registers.

A trial of two fixes (``topz``, 4 threads, from this run's placement, stopped in the repair after the tree) did not
serve:

- The tree builder with ``-balance_levels`` at the top left 161.6 ps of hold misses after the tree, and the repair
  stalled at -125.7 ps on the scan input of ``u_credit/port[6].allowance[3]``, so the top's own tree is not balanced by
  that option as the partition's is.
- Reading the arrivals with the platform's clock wire estimate instead of the builder's M5 put the partitions' pins at
  439.6 ps, 50 ps over the global route's figure, while it put the top's own registers close to it. The trunk's long
  nets and the local tree's short ones need their own estimates, for example by giving the trunk nets a layer range on
  M6 and M7 and reading each set of nets with its layer's resistance.

Both were taken back.

Detailed routing and sign-off
-----------------------------

Detailed routing ended clean after 1 h 28 min at 8 threads (``Number of violations = 0``, 239,905 um of wire, no M8
or M9 signal wire). Sign-off was run on the routed database with every check but the DRC deck (6 threads, 20 min,
``--only``): 15 checks passed, and these missed:

==================  ==========================================================  ====================================
Check               mcr_top-09                                                  mcr_top-08
==================  ==========================================================  ====================================
slack               setup -81.9 ps at SS on 13 endpoints (``eg_ready[6]`` to   setup -301.9 ps (173), hold -33.0 ps
                    ``u_port6``), hold -18.1 ps at FF on one (``scan_in[32]``   (282)
                    to ``u_core_reset/stage2``)
electrical          slew 0.4215 ns on 6 pins at SS, all in the AXI4-Lite band   0.90 ns on 146 pins
clocks              port-register skew 76.7 ps against 47.1 (``u_core_reset``  79.0 ps, and 129 ps slew on 46 pins
                    at 710 ps, mean 633.5), clock-pin slew 112.9 ps against 60
                    at TT on 51 ``axi_clk`` pins
ir                  VDD 11.9%, VSS 2.4% against 1.8%                            VDD 12.1%, VSS 17.2%
routing, lvs        pass (only their stale pending rows failed)                 425 violations, 53 shorts
==================  ==========================================================  ====================================

The own flat timing on the flow's extraction read setup -24.7 ps, hold -43.2 ps at SS and -72.1 ps at FF, and
``clk`` skew of 208.4 ps at SS (partitions 502.5 to 595.0 ps, the top's registers 601.9 to 710.9 ps).

Reading the clocks again in separate sessions showed three causes:

- The delay lines were sized against a wrong target. The partitions' pins were measured while the root of the top's
  own tree still hung on the ``clk`` port beside the trunk, which the SDC drives through a BUFx2. Read with the port
  loaded as it stays (the trunk and the copy), the same database gives 313 ps at the pins with the same M5 estimate,
  not 397 ps, so the top's registers stood about 85 ps behind the partitions'. The routed extraction agrees (633.5 ps
  for the top's ``clk`` registers against about 550 ps for the partitions').
- The trunk's west half reached its pins 38 ps after the east half (315 against 277 ps), though both run on M4 for
  the same lengths. The west half shares the band with the AXI4-Lite wires, so its coupling is higher.
- 264 of the 444 cells of the AXI4-Lite slave stood in the band by the west pins, so the ``axi_clk`` tree spanned
  480 um with a few dozen registers and its leaf buffers stood up to 75 um from their registers (the 113 ps slews).
  The core reset synchronizer and its delay registers stood under ``u_port2``, by the partitions' reset pins, where
  the tree reached them 77 ps after its mean.

mcr_top-10 takes all three from the tree on.
