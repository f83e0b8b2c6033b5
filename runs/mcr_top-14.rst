mcr_top-14: the top on the mended RTL and the partition of mcr_port-13
=====================================================================

The top was built by ``make top-route`` from synthesis of the RTL of commit 431d3da (the AXI4-Lite slave's read turn
and ``in_ready`` cleared one cycle ahead of the core reset) on the views of mcr_port-13, at 8 threads to placement and
12 from the clock tree on, on a machine with an empty build folder. The flow and its hooks are those of mcr_top-13.

Starts
------

* The first start, on the views of mcr_port-13 as routed, reached detailed routing (first pass 13,307 violations) and
  was stopped there, to give its cores to the partition's slew ECO.
* The second start, on the views after that ECO, ended in global routing with 375 overflow (GRT-0116), after its clock
  tree repair had left setup at -15.7 ps with 2,683 hold buffers. The ECO was taken back (mcr_port-13).
* The third start, on the views as routed again, repeated the first to its first detailed-routing pass (13,307
  violations) and is the layout below.

Third start
-----------

::

    place_post.tcl: 397 cells of the slave and the reset synchronizers moved into the centre region
    place_post.tcl: 144 of the 419 repeaters on their wires removed, outside the centre region
    place_post.tcl: 20 output ports buffered at their pins again, 2 tied at their pins
    clock_trunk.tcl: partition registers at 558.4 ps (view latency 246.4 ps)
    cts_post.tcl: after the tree, before repair
    worst slack max -60.07
    worst slack min -82.83
    [INFO RSZ-0032] Inserted 2257 hold buffers.
    cts_post.tcl: after repair
    worst slack max 0.09
    worst slack min 9.79

Global routing ended without overflow (usage 15.52%, 308,287 um). Its repair buffered 18 nets for slew and ended at
-11.6 ps of setup on ``u_port7/eg_ready`` with 81 hold buffers. Detailed routing went from 13,307 violations to 2,617,
2,157, 160, 34, 5, 4, 4, 1, 1, 1 and none in 58 min at 12 threads (22.5 GB), with 248,303 um of wire and 370,141 vias.
The hold swaps at FF (``flow/hold_swap.tcl``) found 5 endpoints under their 3 ps target, at worst +1.42 ps, and moved 4
cells to a slower flavour, all kept by the setup check at SS.

Sign-off and own checks
-----------------------

``signoff run signoff/mcr_top.toml --record -j 10``, by hand, after the partition's own run, with ``make -k checks``
beside it, as ``make signoff`` runs them. The top's sign-off missed setup at SS by 1.7 ps on two inputs:

    eg_ready[6] to u_port6: input budget 425 ps, input460 (BUFx3_ASAP7_75t_SL) 16.6 ps, partition setup arc 162.7 ps,
    capture at u_port6/clk 1.1818 ns against launch references at 0.5479 ns: slack -0.0017 ns

The top's own part of the path is one SLVT buffer. The rest is the partition's setup arc on ``eg_ready``, whose own path
passes by only 0.87 ps in mcr_port-13, and the east half of the clock trunk, which reaches ``u_port4..7`` about 20 ps
earlier than the west half reaches ``u_port0..3`` at SS (flat timing: trunk means 260 to 263 ps east, 280 to 283 ps
west). The same imbalance gives the project's flat timing its misses: setup -12.9 ps at SS on ``eg_ready[4..7]`` into
the east partitions (114 endpoints), hold -7.4 ps at FF on ``scan_in`` into ``u_port0..2`` (24 endpoints).
