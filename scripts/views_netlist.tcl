# usage: MCR_LEVEL=mcr_port|mcr_top MCR_VIEW_ODB=<.odb> MCR_VIEW_DIR=<folder> \
#   openroad -no_init -exit scripts/views_netlist.tcl

set level $::env(MCR_LEVEL)
set output $::env(MCR_VIEW_DIR)
read_db $::env(MCR_VIEW_ODB)

# masters without function
# Tie cells drive logic values, so they stay. Fill, decap and tap cells have no signal pin and go.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    set type [$master getType]
    if { $signal_pins == 0 || [lsearch -glob $physical_types $type] >= 0 } {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach instance [[ord::get_db_block] getInsts] {
  if { [[$instance getMaster] getName] in $physical } {
    incr removed
  }
}
puts "views: $removed instances of [llength $physical] masters without function"

write_verilog -remove_cells $physical $output/$level.v
write_verilog -include_pwr_gnd $output/${level}_physical.v
