# usage: MCR_PORT_ODB=<placed .odb> MCR_CORNER=slow|typical|fast MCR_ABSTRACT=<folder> openroad -no_init -exit abstract.tcl
# Write one corner a session. With several corners loaded, every view gets the slow clock-to-output.

set corner $::env(MCR_CORNER)
set output $::env(MCR_ABSTRACT)
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file $root/constraints/mcr_port.sdc
if { [info exists ::env(MCR_PORT_SDC)] } {
  set sdc_file $::env(MCR_PORT_SDC)
}

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set pattern asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${corner_tag}_nldm_2*.lib*
foreach file [lsort [glob $platform/lib/NLDM/$pattern]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(MCR_PORT_ODB)

# write_timing_model counts the clock port's driving cell into every arc, so the clock port is left undriven
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The top holds the resets in shift mode, so the partition's reset bypass never carries a transition there. Without
# this, its arcs join rst_n to the partition's outputs in every mode.
set_case_analysis 0 [get_ports test_mode]

source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $output
set view $output/mcr_port_$corner.lib
write_timing_model -library_name mcr_port_$corner -cell_name mcr_port $view

# Before the partition's tree is built, its clock net is one unbuffered wire, and the view would state that wire's
# delay as clock tree latency, which the top takes off every output arc while its own clocks are ideal. The view of a
# partition without a tree therefore states no latency.
if { [llength [get_cells -quiet clkbuf_*]] == 0 } {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*}
  append pattern {("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  regsub -all $pattern $text {\10.00000\20.00000} text
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/mcr_port.lef
}
