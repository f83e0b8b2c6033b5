mcr_top-07: the top's clock tree on views of the placed partition
==================================================================

To see the top's tree before the partition was routed, the top of mcr_top-06 was taken through the tree builder in a
scratch area, on the views of the placed partition, with the hooks of the partition's tree (clock wires on M5, the SDC
read again after the tree). It was stopped in the timing repair that follows the tree.

The partitions' clock pins were reached 1.4 ns late, with slews of 3 to 4 ns::

    2  386.8   21.6   43.3  789.9 v wire6833/Y (BUFx24_ASAP7_75t_SL)
             4207.9 1393.8 2183.7 v u_port0/clk (mcr_port)

and the worst setup pair was 841 ps apart (``u_port2/clk`` at 1,648 ps, ``u_port1/clk`` at 821 ps). A view of a
placed partition has no tree, so its clock pin carries the input capacitance of all 3,163 flops and both SRAMs
(358 fF), which no leaf of the top's tree can drive over the band. The builder also inserted 37 delay buffers on the
way to ``u_port1``, to match a register tree that it read as deeper.

What it decided: the top's tree is built only on views of the routed partition, whose clock pin drives one root buffer
and whose views state its own latency (mcr_top-08). Nothing else of this run was kept.
