mcr_top-02: the RTL on the placed partition
===========================================

This was the first run of the whole top-level RTL (GROUP_ENTRIES = 64) through global placement, at 941 ps with 4
threads. The partition was read from an abstract written from the partition flow's placed database, which came out
99.576 x 90.18 um, narrower than the 105.192 um of the first plan. The die is now derived from the partition's width in
the abstract, and shrank from 940 to 895.008 um. Synthesis gave 23,565 top cells beside the eight partitions, 10,219 of
them in ``mcr_credit``.

Two faults of the power grid were fixed before this run. The north pair of M6 straps lay partly in the partitions'
halo, and pdngen kept only pieces of the VSS strap. The M6 offset moved by 0.2 um, and both straps now run the length
of the die. Of the 2,344 pins on the north edge, 165 had an M5 strap across their straight wire to the partition pin.
pdngen now meets a keepout on each of those wires, which leaves none crossed.

The first placement reached a worst setup slack of -7.0 ps at SS, but the partition's outputs arrived long before the
clock edge that launched them::

       0.0    0.0 ^ u_port2/clk (mcr_port)
    -934.4 -934.4 v u_port2/cr_init (mcr_port)

The view had been written from a partition without a clock tree, whose clock net is one unbuffered wire. It stated
that wire's delay as the partition's clock latency (``max_clock_tree_path`` of 1238.9 ps), and OpenSTA takes the latency
off each output arc while the top's clocks are ideal. Every path from a partition's output was therefore about 1.2 ns
optimistic, the lane hops between partitions included. The abstract now states no clock latency while the partition has
no tree, and the top was placed again.

======================================  ==============  ==============
Measure (placed, SS, mode ``func``)     Before          After
======================================  ==============  ==============
Arrival at ``cr_init[2]``               -901.5 ps       355.3 ps
Worst setup slack                       -7.0 ps         +27.9 ps
Total negative slack                    -7.0 ps         0
Top cells, placed                       25,366          27,659
Placement area after inflation          3,818 um2       4,309 um2
======================================  ==============  ==============

Part of the change in slack is the placement itself, which now saw the partitions' outputs correctly. The worst paths
moved between the credit check (``u_ingress/check_data_fc_q`` to the debit of every pool) and the register write into
the group table, both within 30 ps of the limit.

Not checked: ``scan_out[31:0]`` are unconstrained because the partition's chains are not stitched yet, and its views
carry no arc to them. The scan swap kept only the core synchronizer's first stage out of the chains, and swapped the
AXI synchronizer's first stage as well. The slack rests on a partition without a clock tree and on the typical-only
SRAM model inside it, so it is an estimate.
