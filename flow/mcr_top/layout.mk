# clock tree: the builder makes the top's own register trees, a script draws the trunk to the partitions and the delay
# lines in front of the own trees, then the SDC is read again and timing is repaired
export PRE_CTS_TCL = $(MCR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(MCR_FLOW)/cts_post.tcl
export MCR_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export MCR_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# repair after global routing
# The band's long AXI4-Lite wires came out of extraction up to 0.42 ns against the 0.32 ns limit with no margin
# (mcr_top-09), and a partition input net at 0.326 ns with a margin of 20% (mcr_top-11). Detailed routing took up to
# 10.6 ps of setup from paths that met at global route (mcr_top-11), so repair aims 15 ps above the bar.
export SLEW_MARGIN = 30
export SETUP_SLACK_MARGIN = 15

# final report: M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(MCR_FLOW)/final_rc.tcl

# GDS, with the routed partition and the SRAMs as black boxes
export MCR_PORT_GDS ?= $(MCR_ROOT)/build/flow/mcr_port/results/asap7/mcr_port/base/6_final.gds
export ADDITIONAL_GDS = $(MCR_PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*
