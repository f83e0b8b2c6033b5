mcr_top-06: a group table of 32 entries
=======================================

With 64 entries the top synthesized to 30,989 cells and held 33,133 after global placement, above the ceiling of
32,000. ``GROUP_ENTRIES`` was set to 32, the low end of its range, and the top was built again on the same partition
abstract as mcr_top-05, at 941 ps with 4 threads: 12 min 35 s to global placement and 1 min 55 s for the design repair
that follows it.

The group table shrank from 3,589 to 2,021 cells and the register block grew from 3,987 to 4,358, for 29,830 top cells
after synthesis and 31,701 after global placement. The scan swap replaced 3,744 flip-flops, stitched into four chains of
936. The placer's own report, before the stitch, gave ``worst slack max -8.73`` and ``tns max -25.48``, again on the
reset bypass of the flow's mode. The stitched scan nets, still unbuffered after placement, load two slave registers::

    -277.9 ps  u_axil/aw_addr -> u_ingress/slot
     -66.7 ps  u_axil/w_strb -> u_group_table/entry, 256 endpoints

and the design repair mends both. Timing at SS in mode ``func``, with ideal clocks and placement parasitics, after
that repair::

    u_credit/port[5].buf_count[4]$_SDFFE_PP0P_/D    889.9   899.4   -9.5 (VIOLATED)
    worst slack max -9.54
    tns max -29.50

Within 100 ps of the limit lie 461 credit pools and buffer counts, reached from ``u_ingress/check_vc_q``, and the
ingress registers that the same decision advances. That register selects each port's pool (dedicated or shared), the
checks of the eight ports meet in one OR5, and its inverted result fans out to debit every pool and buffer count in the
same cycle.

=====================================  ==============  ==============
Measure                                64 entries      32 entries
=====================================  ==============  ==============
Top cells, synthesized                 30,989          29,830
Top cells, placed                      33,133          31,701
Worst setup slack, repaired            -29.7 ps        -9.5 ps
Total negative slack, repaired         -162.8 ps       -29.5 ps
Worst path, repaired                   register read   credit check
Rows filled, centre region             58%             56%
Rows filled, band                      21%             18%
=====================================  ==============  ==============

The floorplan check passed. Not checked: hold and the clock tree, and timing inside the partition, whose view comes
from a database without a clock tree and rests on the typical-only SRAM model, so the slack is an estimate.
