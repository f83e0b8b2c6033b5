mcr_port-03: flat against hierarchical synthesis
================================================

The RTL of 17:00 was taken to placement twice at 941 ps, once with hierarchical synthesis (every module kept, as in
the two earlier runs) and once flat, with all other settings equal. Scan flops could now be sized by the resizer,
which gave 12 of the 3,160 a larger drive (SDFHx2 to SDFHx4) in repair_design. Both placements were also routed
globally in a scratch session, to compare slack with wire parasitics.

Flat synthesis needed 852 fewer cells and mapped fewer of them to SLVT. Its placed slack is lower, but after global
routing it is the better of the two. The worst path of both is ``eg_ready`` into the egress register::

    Startpoint: eg_ready (input port clocked by clk)
    Endpoint: u_flit_out.eg_data[143]$_DFFE_PP_
                              78.2   slack (MET)

==================================  ==============  ==============
Measure                             Hierarchical    Flat
==================================  ==============  ==============
Cells after synthesis               23,240          22,388
Area after synthesis                4210.5 um2      4082.2 um2
Cells after placement               23,541          23,137
SLVT share after placement          31.4%           22.1%
Worst setup at SS, placed           +133.7 ps       +78.2 ps
Same, global route parasitics       +46.8 ps        +55.8 ps
Global route overflow               0               0
Wire length                         249,218 um      251,118 um
Flow time to placement, 6 threads   15 min 28 s     15 min 51 s
==================================  ==============  ==============

Synthesis is flat from here on. The SLVT share, the limit that the hierarchical netlist nearly reached, now leaves ten
points for timing repair after the clock tree. Cell names inside a module are lost, but every register keeps its module
path (``u_flit_out.eg_data``), which is enough to place a path in the RTL.

Not checked: hold, clock tree and detailed routing. Both runs use ideal clocks.
