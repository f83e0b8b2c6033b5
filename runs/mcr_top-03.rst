mcr_top-03: the top on the detail-placed partition
==================================================

The partition flow's next run came out 96.552 um wide, and the top was built again on an abstract written from its
detail-placed database (``3_place.odb``), at 941 ps with 4 threads, through global placement. The die follows the
partition and is now 870.816 x 100 um, with 18 bump columns. Synthesis gave 25,909 top cells beside the partitions
(``mcr_credit`` 12,552, ``mcr_regs`` 3,987, ``mcr_ingress`` 3,695, ``mcr_group_table`` 3,589), and placement 27,666,
of which 2,769 are port buffers. The floorplan check passed, and so did the early sign-off run of the constraints and
taps on the placed database, once a budget for the scan ports in mode ``func`` was given (see below).

Timing at SS in mode ``func``, with ideal clocks and placement parasitics::

    u_group_table/entry[2].used.mask[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  883.66  873.36   10.29 (MET)
    worst slack max 10.29
    tns max 0.00

=====================================================================  ===========  =========
Path                                                                   Endpoints    Worst
=====================================================================  ===========  =========
``u_axil/toggle`` to the group table entries (register write)          497          +10.3 ps
``u_regs/index`` to ``u_regs/read_data`` (register read)               7            +52.0 ps
``u_ingress/check_vc_q`` to the ingress beat registers                 77           +74.4 ps
``u_ingress/check_vc_q`` to the credit pools (check and debit)         about 20     +86.3 ps
``eg_ready`` into the partitions                                       8            +113.3 ps
=====================================================================  ===========  =========

The register write is the worst. The request toggle leaves the slave on ``axi_clk``, and ``mcr_regs`` compares it,
decodes the address and drives ``table_we`` to all 64 entries within the same core cycle, across 180 ps of wire from
the slave, which the placer spread along the band towards its pins. The credit check and debit across eight ports,
the plan's known risk, follows it with 74 ps to spare. No path through a partition pin comes within 100 ps. The
partition's view puts 331 ps of setup on ``eg_ready`` and 270 ps from the clock to ``fan_out_data``.

=====================================  ==============  ==============
Measure                                mcr_top-02      mcr_top-03
=====================================  ==============  ==============
Partition width                        99.576 um       96.552 um
Die width                              895.008 um      870.816 um
Worst setup slack (SS, ``func``)       +27.9 ps        +10.3 ps
Top cells, synthesized                 23,565          25,909
Top cells, placed                      27,659          27,666
Rows filled, centre region             54%             54%
Rows filled, band                      13%             14%
Run time to global placement           11 min 40 s     13 min 4 s
=====================================  ==============  ==============

The limits give no budget to the scan ports in mode ``func``, and the early run fails ``sdc`` on them until the
configuration gives one (input and output 0 to 0.380 ns, that of the ingress). Not checked: ``scan_out[31:0]`` stay
unconstrained because the partition's chains are not stitched, and the top's own chains are not stitched either. The
slack rests on a partition without a clock tree and on the typical-only SRAM model inside it, so it is an estimate.
