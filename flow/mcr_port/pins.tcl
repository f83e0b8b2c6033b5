set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_depth 0.240

source [file join [file dirname [info script]] .. tracks.tcl]

proc bus_width { name } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match "${name}\\\[*" [$bterm getName]] } {
      incr count
    }
  }
  return $count
}

proc port_bits { name } {
  set width [bus_width $name]
  if { $width == 0 } {
    return [list $name]
  }
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc has_port { name } {
  return [expr { [[ord::get_db_block] findBTerm $name] != "NULL" }]
}

# spread slots evenly over the tracks, first slot on the first track
proc spread { slots positions } {
  set count [llength $slots]
  set tracks [llength $positions]
  if { $count > $tracks } {
    utl::error FLW 801 "$count pins do not fit on $tracks tracks"
  }
  set placed {}
  for { set i 0 } { $i < $count } { incr i } {
    set index [expr { $count == 1 ? 0 : int(round(double($i) * ($tracks - 1) / ($count - 1))) }]
    lappend placed [lindex $slots $i] [lindex $positions $index]
  }
  return $placed
}

# lane pins on the east and west edges
# Each outward pin sits at the height of its inward twin, so that the hop to the neighbour crosses only the
# channel. Bits without a twin (fan_in mask and ded bit 3, ret_out slot 3) leave their west track empty.
set lane_slots {}
foreach field {valid sop eop end_dw mask ded cg_open data} {
  foreach bit [port_bits fan_in_$field] {
    lappend lane_slots $bit
  }
}
set slot_count [bus_width ret_out_cr_valid]
foreach field {cr_valid cr_vc cr_shared cr_load cr_hdr cr_data buf_free buf_init flit_sent} {
  set bits [port_bits ret_out_$field]
  set per_slot [expr { [llength $bits] / $slot_count }]
  for { set slot 0 } { $slot < $slot_count } { incr slot } {
    dict lappend ret_by_slot $slot {*}[lrange $bits [expr { $slot * $per_slot }] \
      [expr { ($slot + 1) * $per_slot - 1 }]]
  }
}
for { set slot 0 } { $slot < $slot_count } { incr slot } {
  lappend lane_slots {*}[dict get $ret_by_slot $slot]
}

# the band starts above the SRAM row and its halo
set lane_low $::env(MCR_LANE_PIN_LOW)
set lane_high [expr { $die_height - 2.0 }]
set lane_tracks [lreverse [track_positions M4 $lane_low $lane_high]]
foreach { east y } [spread $lane_slots $lane_tracks] {
  place_pin -pin_name $east -layer M4 -location [list $die_width $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  regsub {^fan_in_} $east fan_out_ west
  regsub {^ret_out_} $west ret_in_ west
  if { [has_port $west] } {
    place_pin -pin_name $west -layer M4 -location [list 0 $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  }
}

# egress and credit pins on the north edge, credits at the east end beside the inward lane
set north_slots {}
foreach name {eg_data eg_valid eg_ready cr_valid cr_vc cr_shared cr_load cr_hdr cr_data cr_seq cr_init} {
  lappend north_slots {*}[port_bits $name]
}
set north_tracks [track_positions M5 2.0 [expr { $die_width - 2.0 }]]
foreach { name x } [spread $north_slots $north_tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# clock, reset and scan pins on the south edge, clear of the SRAM row
# The clock enters in the channel between the inner SRAM pair, at the middle of the partition.
set sram [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set row_width [expr { 4 * $sram_width + $::env(MCR_SRAM_CHANNEL) }]
set row_west [expr { ($die_width - $row_width) / 2 }]
set row_east [expr { $row_west + $row_width }]
set middle [expr { $die_width / 2 }]

set clock_track [lindex [track_positions M5 [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]] 0]
place_pin -pin_name clk -layer M5 -location [list $clock_track 0] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

set west_slots [concat rst_n test_mode scan_en [port_bits scan_in]]
set west_tracks [track_positions M5 [expr { $row_west - 12.0 }] [expr { $row_west - 4.0 }]]
foreach { name x } [spread $west_slots $west_tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

set east_tracks [track_positions M5 [expr { $row_east + 4.0 }] [expr { $row_east + 12.0 }]]
foreach { name x } [spread [port_bits scan_out] $east_tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 802 "port [$bterm getName] has no pin position"
  }
}
