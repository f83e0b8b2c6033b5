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

Both were taken back. Detailed routing of this run was still in its second pass (12,793 violations after the first)
when this record was written.
