# The AXI4-Lite slave, the reset synchronizers and the registers that delay their output are brought into the centre
# region before the repair after placement, which then buffers their long wires. Global placement ignores the band's
# soft blockages and left 264 of the slave's 444 cells by the AXI4-Lite pins at the west end, and the synchronizers by
# the partitions' reset pins, where the clock trees reached them late and with slow edges (mcr_top-09: 113 ps against
# 60 ps at the slave's clock pins, and the core synchronizer 77 ps after the mean). Moved after the tree instead, they
# left setup 1.1 ns short on the AXI4-Lite wires, which only the repair after placement buffers.
set block [ord::get_db_block]
set centre_west 0
set centre_east 0
foreach inst [$block getInsts] {
  switch [$inst getName] {
    u_port3 { set centre_west [[$inst getBBox] xMax] }
    u_port4 { set centre_east [[$inst getBBox] xMin] }
  }
}
if { $centre_west == 0 || $centre_east == 0 } {
  error "place_post.tcl: u_port3 or u_port4 not found"
}
set core [$block getCoreArea]
set reset_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_spot [list [expr { ([$reset_pin xMin] + [$reset_pin xMax]) / 2 }] \
  [expr { [$core yMin] + [ord::microns_to_dbu 1.08] }]]
set slave_spot [list [expr { $centre_west + [ord::microns_to_dbu 12.0] }] \
  [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_axil/* $name] } {
    set spot $slave_spot
  } elseif { [string match u_core_reset/* $name] || [string match u_axi_reset/* $name]
             || [string match core_reset_delay* $name] } {
    set spot $reset_spot
  } else {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  if { $x > $centre_west && $x < $centre_east } {
    continue
  }
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place_post.tcl: $moved cells of the slave and the reset synchronizers moved into the centre region"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
