# PRE_RESIZE_TCL and PRE_GLOBAL_ROUTE_TCL of the partition: a fanout bound for repair_design.
#
# In mcr_port-13 two nets of 113 and 108 loads, each driven by a BUFx10 at one end of its 21 um spread, reached
# 0.331 ns at SS and 0.337 ns at FF once routed on M2 and M3, against the 0.32 ns limit. The placement estimate gave the
# same net 0.162 ns at SS, so the slew margin could not see them: the estimate's resistance falls short on such nets.
# Below 95 loads no routed net came above 0.247 ns at FF. repair_design therefore splits every net above the bound
# among buffers placed at the loads' clusters. The bound is the flow's own; sign-off's constraints set none.
set_max_fanout $::env(MCR_MAX_FANOUT) [current_design]
puts "fanout.tcl: repair_design holds nets to $::env(MCR_MAX_FANOUT) loads"
