mcr_top-05: stitched chains at both levels
==========================================

The RTL of both levels changed after mcr_top-03, and the partition flow's next detail-placed database had its scan
chains stitched. The top now stitches its own chains too, with the scan stitch script shared by both levels in the hook
after global placement. The top was built again from synthesis to global placement at 941 ps with 4 threads, in
11 min 56 s, and its next step, the design repair, took 2 min 41 s. The die stayed 870.816 x 100 um.

Synthesis gave 30,989 top cells beside the partitions, 15,647 of them in ``mcr_credit``, against a plan of 16,000 and a
ceiling of 32,000. After global placement the top holds 33,133 cells, with 2,769 port buffers and the placer's own
buffers in place of those of synthesis. The scan swap replaced 4,000 flip-flops and kept both synchronizers' first
stages, and the stitch built four chains of 1,000 (chain 35 takes the 80 flip-flops of ``axi_clk`` as well).

The placer's own report, written before the hook, gave::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_credit/port[6].vc1_fits$_SDFF_PN0_
                                    -43.77   slack (VIOLATED)

That path runs through the reset bypass, which is open only in the flow, where ``test_mode`` is free. The stitch then
added the scan nets unbuffered, and one of them loads ``u_axil/ar_addr[10]`` with 100.7 fF::

    3  100.7 1099.5  404.8  404.8 ^ u_axil/ar_addr[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                               -392.1   slack (VIOLATED)

The design repair that follows global placement buffered those nets (39 buffers in 8 nets). Timing at SS in mode
``func``, with ideal clocks and placement parasitics:

=====================================================================  =============  =============
Path                                                                   Placed         Repaired
=====================================================================  =============  =============
Worst setup slack                                                      -392.1 ps      -29.7 ps
Total negative slack                                                   -4401.6 ps     -162.8 ps
``u_regs/index`` to ``u_regs/read_data`` (register read)               -29.7 ps       -29.7 ps
``u_ingress/check_vc_q`` to the credit pools, 272 endpoints            -22.2 ps       -22.2 ps
``u_axil/toggle`` to the group table entries, 435 endpoints            +19.4 ps       +19.4 ps
``cr_init`` of the partitions to the ports                             +82.5 ps       +82.5 ps
Unconstrained endpoints                                                0              0
=====================================================================  =============  =============

The register read mux and the one-cycle credit check are now the limits, both within 30 ps. The floorplan check passed.
Not checked: the reset bypass path of the flow's mode; hold, which waits for the clock tree; and timing inside the
partition, whose view comes from a database without a clock tree and rests on the typical-only SRAM model, so the slack
is an estimate.
