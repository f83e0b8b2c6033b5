# clock tree: SRAMs off the builder's macro tree, the SDC read again after the tree, then timing repair
export PRE_CTS_TCL = $(MCR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MCR_ROOT)/flow/cts_post.tcl
export MCR_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Levels are balanced so that branches behind a clock gate and the free branches reach their registers together.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export HOLD_SLACK_MARGIN = 10
# The partition met setup by 0.87 ps at SS in sign-off (mcr_port-13), and its eg_ready arc is the tight part of the top's
# path from the eg_ready pins, so repair aims 10 ps above the bar.
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing and GDS
export GDS_ALLOW_EMPTY = fake.*
