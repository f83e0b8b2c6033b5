mcr_top-10: the clock fixes tried from the tree of mcr_top-09
=============================================================

Three starts from the placement of mcr_top-09 (8 threads), each stopped in the repair after the tree, tried the fixes
that the routed mcr_top-09 called for. They decided the order of the clock script and moved the AXI4-Lite slave's move
to the placement stage, so mcr_top-11 starts again from the floorplan.

The target of the delay lines
-----------------------------

The first start read the partitions' registers again after defining the clocks anew, to test whether the trunk's new
nets had been estimated with the signal wire::

    clock_trunk.tcl: partition registers at 605.6 ps before the clocks are defined again
    clock_trunk.tcl: partition registers at 605.6 ps (view latency 248.9 ps)

The figure did not move, so that was not the cause. The second start measured once before the copies of the trunk path
were drawn and once after::

    clock_trunk.tcl: partition registers at 605.6 ps with the tree's root on the port
    clock_trunk.tcl: partition registers at 560.4 ps (view latency 248.9 ps)

The 45 ps are the load of the tree's root on the ``clk`` port, which the SDC drives through a BUFx2, until the copy
takes it off. Pins at 311.5 ps agree with a separate session on the same database (313 ps). The script now draws both
copies first and then measures.

The AXI4-Lite slave
-------------------

The third start moved 247 cells of the slave and the reset synchronizers into the centre region before the tree. The
``axi_clk`` tree then needed 13 delay buffers instead of none, as it no longer spans the west half of the band, but
the moved registers' wires to the west pins were left without repeaters::

    cts_post.tcl: after the tree, before repair
    worst slack max -2217.50
    cts_post.tcl: after repair
    worst slack max -1134.43

Only the repair after placement buffers long wires, so the move went to the hook after global placement
(``flow/mcr_top/place_post.tcl``), ahead of that repair and of the scan stitch.

The north strip's supply
------------------------

The routed mcr_top-09 dropped 83.1 mV on VDD at the port buffers over the partitions. Its VDD strap on M6 over the
strip exists only over the channels. Runs of pdngen alone on the tapped floorplan gave the same ten pieces with the
strap's offset moved by 36 and 72 nm, without the partitions' halo, without their grid, with M7 or M5 extended to the
boundary, with M8 moved so that a VDD strap lies over the strip, and with the ground strap first, while the VSS strap
beside it stayed whole each time. The cause was not found, so ``flow/mcr_top/strip_supply.tcl`` draws the strap after
pdngen, with 91 vias to the strip's M5 straps and 327 to M7, and carries 65 VSS straps on M5 up to the strip's top
rail, which one strap in seven reached (17 mV on VSS there).
