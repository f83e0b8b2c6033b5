mcr_port-06: a first look past placement with stock settings
============================================================

The placed database of mcr_port-05 was taken on through the flow's stock clock tree, global routing and detailed
routing at 4 threads, with no change of settings, to see what the next stages meet. The constraints were not read
again after the tree, and global routing ran with ``SKIP_INCREMENTAL_REPAIR=1``.

The tree builder balanced the clock gates' branches only coarsely. Its own report gives 275 ps of setup skew between
the lane's flip-flops and the packer's gated branch::

     403.61 source latency u_lane.fan_out_cg_open$_DFF_P_/CLK ^
    -156.18 target latency u_packer.u_held_gate.u_icg/CLK ^
     275.43 setup skew

and setup at SS fell to ``worst slack max -150.10``, ``tns max -38012.81``. The worst paths end at ports
(``reset_delay2`` to ``cr_init``, -332.7 ps), because the port budgets still counted from the ideal clock while the
registers' clock now arrives 150 to 400 ps late. The budgets are written against the mean clock arrival, which the
SDC takes only when it is read again after the tree, as the sign-off's timing help says. The resizer's repair after
global routing then spent 10 minutes on those ports without gain, and was skipped in the run that followed.

Global routing had no overflow at 42% of the resources of M2 to M6::

    Total           996599        420682           42.21%             0 /  0 /  0

The first pass of detailed routing left 9,568 violations, most on M2 (end-of-line keep-outs, shorts and spacing
beside the cell pins), and the second pass was at 5,510 when the run was stopped.

=====================================  ================  =====================
Measure                                Placed (05)       After the stock tree
=====================================  ================  =====================
Worst setup at SS                      +82.8 ps          -150.1 ps
Total negative setup at SS             0                 -38,012.8 ps
Setup skew, worst pair                 ideal             275.4 ps
Global route overflow                  0                 0
Detailed route violations, pass 0      not run           9,568
=====================================  ================  =====================

What the next run needs: the constraints read again after the tree (``POST_CTS_TCL`` with ``clock_tree_built`` set,
then timing repair), the SRAMs' clock pins taken off the macro tree, and the gated branches balanced against the free
ones. Hold, the routed result and the DRC count were not reached.
