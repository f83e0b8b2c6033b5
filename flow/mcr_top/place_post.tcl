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
# The test-mode select of the core reset goes with the synchronizer. Left to the placer, it stood at x = 252 um by
# the partitions' reset pins, and the reset reached the top's registers 82 ps late at placement (mcr_top-11).
proc synchronizer_cell { name } {
  return [expr { [string match u_core_reset/* $name] || [string match u_axi_reset/* $name]
                 || [string match core_reset_delay* $name] }]
}
set reset_select {}
set visited {}
set nets [list [$block findNet core_rst_n]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  if { $net eq "NULL" } {
    error "place_post.tcl: net core_rst_n not found"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![$iterm isOutputSignal] || [dict exists $visited $name] || [synchronizer_cell $name]
         || [string match input* $name] || [regexp {^(SDF|DFF|ICG)} $master] } {
      continue
    }
    dict set visited $name 1
    if { ![string match BUF* $master] } {
      dict set reset_select $name 1
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend nets [$input getNet]
      }
    }
  }
}
if { [dict size $reset_select] == 0 } {
  error "place_post.tcl: no driver of core_rst_n found"
}
puts "place_post.tcl: core reset select [lsort [dict keys $reset_select]]"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_axil/* $name] } {
    set spot $slave_spot
  } elseif { [synchronizer_cell $name] || [dict exists $reset_select $name] } {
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

# The repeaters that timing-driven placement left on the moved cells' wires stand where those cells were, so those
# outside the centre region are taken out, and the repair after placement buffers the wires again. The search goes on
# through the repeaters inside the region, which stay: taking out the whole reset tree left the repair after placement
# with 308 ps of setup misses on the reset's fanout (mcr_top-11, first start). Port buffers stay.
proc repeaters_from { inst found west east } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      set name [$buffer getName]
      if { [dict exists $found $name] || ![string match BUF* [[$buffer getMaster] getName]]
           || [string match input* $name] || [string match output* $name] } {
        continue
      }
      set x [lindex [$buffer getLocation] 0]
      dict set found $name [expr { $x < $west || $x > $east }]
      set found [repeaters_from $buffer $found $west $east]
    }
  }
  return $found
}
set repeaters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_axil/* $name] || [synchronizer_cell $name] || [dict exists $reset_select $name] } {
    set repeaters [repeaters_from $inst $repeaters $centre_west $centre_east]
  }
}
set outside [dict keys [dict filter $repeaters value 1]]
if { [llength $outside] > 0 } {
  remove_buffers {*}$outside
}
puts "place_post.tcl: [llength $outside] of the [dict size $repeaters] repeaters on their wires removed, outside the centre region"

# Timing-driven placement had already rebuffered the slave's read outputs in the centre region and taken out their
# port buffers, so the 460 um wires to the west pins had a buffer at neither end, and no repair judges a port's slew
# (mcr_top-13 at global route: s_axi_rdata up to 2.4 ns, 41 ps of setup short). Each output port that no cell drives
# from near its pin gets a buffer there again, whose input the repair after placement holds to the cells' limit. A
# constant output gets a tie cell of its own at the pin instead, since no repair buffers a tie cell's wire (1.66 ns on
# s_axi_bresp[0]).
set port_buffers 0
set port_ties 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if { abs($driver_x - $x) + abs($driver_y - $y) < [ord::microns_to_dbu 20.0] } {
    continue
  }
  set master [[$driver getInst] getMaster]
  if { [string match TIE* [$master getName]] } {
    set tie [odb::dbInst_create $block $master tie_pin_$port_ties]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block tie_pin_net_$port_ties]
    $bterm disconnect
    $bterm connect $tie_net
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr port_ties
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name output_pin_$port_buffers \
    -net_name output_pin_net_$port_buffers
  incr port_buffers
}
global_connect
puts "place_post.tcl: $port_buffers output ports buffered at their pins again, $port_ties tied at their pins"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
