# usage: MCR_LEVEL=mcr_port|mcr_top SIGNOFF_MODE=func|shift MCR_VIEW_ODB=<.odb> MCR_VIEW_SPEF=<.spef> \
#   MCR_VIEW_DIR=<folder> [MCR_PORT_VIEWS=<folder with the partition's views>] openroad -no_init -exit scripts/views_sdc.tcl

set level $::env(MCR_LEVEL)
set mode $::env(SIGNOFF_MODE)
set output $::env(MCR_VIEW_DIR)
set root [file normalize [file join [file dirname [info script]] ..]]
if { $mode ni {func shift} } {
  error "views_sdc: unknown mode $mode"
}

# slow corner with parasitics
if { $level == "mcr_port" } {
  set libraries [exec $root/scripts/liberty_set.sh slow]
} else {
  set libraries [exec $root/scripts/liberty_set.sh --no-sram slow]
  lappend libraries $::env(MCR_PORT_VIEWS)/mcr_port_slow.lib
}
suppress_message STA 1212
foreach file $libraries {
  read_liberty $file
}
read_db $::env(MCR_VIEW_ODB)
read_spef $::env(MCR_VIEW_SPEF)

# The constraints place the port budgets at the register nearest the mean clock arrival, which the sign-off helper
# measures on the routed tree. Written out, that choice becomes a plain reference pin.
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $output/${level}_$mode.sdc
