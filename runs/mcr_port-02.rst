mcr_port-02: first placement of the partition RTL
=================================================

The partition RTL of 16:36 (flit path still being written) went through synthesis, floorplan, scan swap and placement
at 941 ps, with LVT, RVT and SLVT cells, an empty adder map and hierarchical synthesis. It took 16 min 53 s at six
threads. This run fixed the outline and the use of scan cells by the resizer.

Synthesis gave 23,240 cells and 4210.5 um2, SRAMs included. The outline script then gave::

    cells 3113.8 um2 (23268 insts), scan 230.4 um2 (3161 flops), taps 57.0 um2, macros 1123.6 um2
    core 96.995 x 88.020 um at 53%
    DIE_AREA = 0 0 99.576 90.180

which replaced the planned 105.192 um width. The scan swap replaced 3,160 flops and kept ``u_reset_sync/stage1``. The
floorplan check passed, with 52.9% placed utilization, and ``signoff --early`` passed all but sdc, which fails only
for want of ``[[timing.port]]`` entries for the partition.

After placement, with ideal clocks, the worst setup slack at SS is +99.1 ps in the flow's mode and in mode ``func``::

    Startpoint: eg_ready (input port clocked by clk)
    Endpoint: u_flit_out/out_last$_DFFE_PP_
    40   25.3   47.8   64.9  599.7 v u_flit_out/place4865/Y (BUFx6f_ASAP7_75t_L)
    93   67.2   75.2   68.8  668.6 v u_flit_out/place4864/Y (BUFx10_ASAP7_75t_L)
                               99.1   slack (MET)

The worst path between registers (+143.7 ps) runs from ``u_buffer/out_valid`` through the packer's take, dword count
and NOP selection to ``u_packer/pk_data``, nine cells with fanouts of 11 to 48. Its first stage is an SDFHx1 with
80 ps of output slew::

     4    7.1   79.7   91.5   91.5 v u_buffer/out_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)

The platform lists SDF cells as unusable, so the resizer could not size the scan flops at all. Synthesis never maps a
plain flop to a scan flop, so SDF is now taken out of the unusable cells, and only DFFHQx4 stays added.

SLVT cells are 7,399 of 23,608 (31.3%), under the limit of 32% but close. ``repair_timing -recover_power 100`` with a
setup margin of 50 ps took them to 24.4% and the worst slack to +49.6 ps, in 4 min 12 s. It was not added to the
placement flow, since it costs a fifth of the flow's time and half of the slack that clock tree and routing will need.

=============================  ===========  ===================
Measure                        Planned      This run
=============================  ===========  ===================
Cells after synthesis          22,000       23,240
Outline                        105 x 90 um  99.576 x 90.18 um
Placed utilization             53%          52.9%
Worst setup at SS, placed      -47 ps       +99.1 ps
Same, global route parasitics               +34.8 ps
SLVT share                     32% at most  31.3%
=============================  ===========  ===================

The placer inflated cells by 51% for congestion, so the placed database was also routed globally in a scratch
session. It routed without overflow, and the worst slack with its parasitics was +34.8 ps::

    M2              196373        104117           53.02%             0 /  0 /  0
    M4              207757         77450           37.28%             0 /  0 /  0
    Total          1030977        374952           36.37%             0 /  0 /  0

Not checked: hold, which the flow repairs after the clock tree, and the clock tree's own latency and skew.
