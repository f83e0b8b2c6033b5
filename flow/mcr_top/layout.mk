# clock tree: the SDC read again after the tree, then timing repair
export PRE_CTS_TCL = $(MCR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MCR_ROOT)/flow/cts_post.tcl
export MCR_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# global routing: a smaller reserve for the band, and detailed routing even where some overflow is left
export FASTROUTE_TCL = $(MCR_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing stops after four passes (iterations 0 to 3), because the band east of the centre region still
# overflows after global routing, and the first pass alone takes 20 minutes at 8 threads.
export DETAILED_ROUTE_END_ITERATION = 3

# final report: M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(MCR_FLOW)/final_rc.tcl

# GDS, with the routed partition and the SRAMs as black boxes
export MCR_PORT_GDS ?= $(MCR_ROOT)/build/flow/mcr_port/results/asap7/mcr_port/base/6_final.gds
export ADDITIONAL_GDS = $(MCR_PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*
