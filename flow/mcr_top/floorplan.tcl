set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcr_port" } {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -index 0 -dictionary $partitions]
if { [llength $partitions] != 8 } {
  utl::error FLW 901 "expected eight mcr_port instances, found [llength $partitions]"
}

# u_port0 to u_port3 west of the centre region, u_port4 to u_port7 mirrored east of it, so that every
# partition's inner edge faces the middle
set master [[lindex $partitions 0 1] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(MCR_CHANNEL_WIDTH)
set centre $::env(MCR_CENTRE_WIDTH)
set row_width [expr { 8 * $width + 6 * $channel + $centre }]
set row_west [expr { ($die_width - $row_width) / 2 }]

set core [$block getCoreArea]
set band $::env(MCR_PARTITION_Y)

foreach partition $partitions {
  lassign $partition name inst
  set index [string range $name end end]
  set x [expr { $row_west + $index * ($width + $channel) }]
  set orientation R0
  if { $index >= 4 } {
    set x [expr { $x + $centre - $channel }]
    set orientation MY
  }
  place_macro -macro_name $name -location [list [format %.3f $x] $band] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" $name [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# The top's own cells stay in the centre region. Soft blockages keep global placement out of the band beside it and
# out of the margins, while repeaters and clock buffers added later may still be legalized there.
set centre_west [expr { $row_west + 4 * $width + 3 * $channel }]
set centre_east [expr { $centre_west + $centre }]
set row_east [expr { $row_west + $row_width }]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
foreach area [list \
  [list $core_west $core_south $centre_west $band] \
  [list $centre_east $core_south $core_east $band] \
  [list $core_west $band $row_west $core_north] \
  [list $row_east $band $core_east $core_north]] {
  lassign [lmap coordinate $area { ord::microns_to_dbu $coordinate }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
puts [format "centre region x = %.3f to %.3f um, band y = %.3f to %.3f um" $centre_west $centre_east $core_south $band]

# pins
source [file join [file dirname [info script]] .. tracks.tcl]

proc spread { names positions } {
  set count [llength $names]
  set tracks [llength $positions]
  if { $count > $tracks } {
    utl::error FLW 902 "$count pins do not fit on $tracks tracks"
  }
  set placed {}
  for { set i 0 } { $i < $count } { incr i } {
    set index [expr { $count == 1 ? 0 : int(round(double($i) * ($tracks - 1) / ($count - 1))) }]
    lappend placed [lindex $names $i] [lindex $positions $index]
  }
  return $placed
}

proc port_bits { pattern } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

set pin_depth 0.240

# A port that meets the pin of exactly one partition (egress, credits and that partition's scan chains) is
# placed straight above or below that pin, so that its wire only crosses the strip between the partition and
# the die edge.
set aligned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "mcr_port" } {
      lappend partition_pins $iterm
    }
  }
  if { [llength $partition_pins] != 1 } {
    continue
  }
  set iterm [lindex $partition_pins 0]
  set pin_box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  if { [$pin_box yMax] == [$inst_box yMax] } {
    set y $die_height
  } elseif { [$pin_box yMin] == [$inst_box yMin] } {
    set y 0
  } else {
    continue
  }
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  lappend aligned [$bterm getName]
}

# ingress, clocks, resets, test controls and the top's own chains at the middle of the south edge
set ingress [concat [port_bits {in_data\[*}] [port_bits in_valid] [port_bits in_ready] [port_bits in_sop] \
  [port_bits in_eop] [port_bits {in_end_dw\[*}] [port_bits {in_group\[*}] [port_bits in_vc] [port_bits {in_data_fc\[*}]]
set half [expr { [llength $ingress] / 2 }]
set middle [concat [port_bits {scan_in\[3[2-5]\]}] [lrange $ingress 0 [expr { $half - 1 }]] \
  axi_rst_n rst_n axi_clk clk scan_en test_mode \
  [lrange $ingress $half end] [port_bits {scan_out\[3[2-5]\]}]]
set tracks [track_positions M5 [expr { $centre_west + 1.0 }] [expr { $centre_east - 1.0 }]]
foreach { name x } [spread $middle $tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# axi4-lite on the west edge, level with the band that carries it to the middle
set slave [port_bits s_axi_*]
set tracks [track_positions M4 1.0 [expr { $band - 1.0 }]]
foreach { name y } [spread $slave $tracks] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 903 "port [$bterm getName] has no pin position"
  }
}
puts "[llength $aligned] ports aligned with partition pins"
