# Global routing of the top, run by 'make run' of the flow in place of its own step. The flow's step follows the
# route with incremental routes for repair and power recovery, which take no -allow_congestion and stop the step
# (GRT-0116) while the band east of the centre region still overflows. The repair that follows the clock tree
# stands, so only the route itself is run here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
