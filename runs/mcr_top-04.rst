mcr_top-04: a placement region for the AXI4-Lite slave
=======================================================

In mcr_top-03 the worst path ran from the slave's request toggle to the group table, and the toggle flop stood at
x = 11 um, next to the slave's pins on the west edge, while the register block that compares it sat in the centre
region. The slave's pins have half an ``axi_clk`` period of budget, so the slave could stand at the middle and leave
the long wires to its pins. Two regions for the slave's cells were tried, placed again from the same floorplan.

The first covered the centre region and the band below it. The placer keeps every other cell out of a region, so the
rest of the top lost the centre::

    [INFO GPL-0019] Utilization:                    52.685 %
    worst slack max -1760.26

The second was 30 um of the band west of the centre region (211 um2 for 52 um2 of cells). The slave moved to the
middle and the register write was no longer among the worst paths, but the ingress lost that part of the band and
spread westwards::

    u_ingress/check_vc_q -> u_ingress/check_data_q     -83.6 ps, 168 endpoints
    tns max -654.21

=====================================  ==============  ==============  ==============
Measure (placed, SS, mode ``func``)    No region       Centre region   Band, 30 um
=====================================  ==============  ==============  ==============
Worst setup slack                      +10.3 ps        -1760.3 ps      -83.6 ps
Total negative slack                   0               n/a             -654.2 ps
Placer's utilization, top level        30.4%           52.7%           30.5%
=====================================  ==============  ==============  ==============

The region was taken out again, and the top was placed once more without it. The register write is better mended in
``mcr_regs``, by taking the request toggle into a ``clk`` register before it is compared, which costs one core cycle
for each access and nothing on the data path.
