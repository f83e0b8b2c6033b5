# usage: MCR_TOP_ODB=<placed .odb> openroad -no_init -exit scripts/check_floorplan_top.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file "$root/build/flow/mcr_top/results/asap7/mcr_top/base/3_3_place_gp.odb"
if { [info exists ::env(MCR_TOP_ODB)] } {
  set odb_file $::env(MCR_TOP_ODB)
}
set config_file "$root/flow/mcr_top/config.mk"

# targets
set die_height 100.0
set margin 7.344
set channel_width 4.104
set centre_width 90.072
set band_low 8.63
set band_high 8.65
set die_width_limit 980.0
set channel_limit 10.0
set top_layer M7
set tolerance 0.01

set failures 0
proc fail { message } {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

if { ![file readable $odb_file] } {
  puts "FAIL cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL $odb_file holds no design"
  exit 1
}

# die outline: the partition row and a margin at each end
set die_width 0.0
set master [[ord::get_db] findMaster mcr_port]
if { $master == "NULL" } {
  fail "no mcr_port master, so the die width cannot be derived"
} else {
  set die_width [expr { 8 * [microns [$master getWidth]] + 6 * $channel_width + $centre_width + 2 * $margin }]
}
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if { [$die xMin] != 0 || [$die yMin] != 0 || abs($width - $die_width) > $tolerance
     || abs($height - $die_height) > $tolerance } {
  fail "die is [microns [$die xMin]] [microns [$die yMin]] $width x $height, expected 0 0 $die_width x $die_height"
}
if { $width > $die_width_limit } {
  fail "die is $width um wide, more than $die_width_limit"
}

# partitions: one row above the band, west to east, R0 west of the middle and MY east of it
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcr_port" } {
    lappend partitions [$inst getName]
  }
}
if { [lsort -dictionary $partitions] != {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7} } {
  fail "mcr_port instances are {$partitions}, expected u_port0 to u_port7"
}

set boxes {}
for { set index 0 } { $index < 8 } { incr index } {
  set inst [$block findInst u_port$index]
  if { $inst == "NULL" } {
    continue
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "u_port$index is [$inst getPlacementStatus], expected fixed"
  }
  set expected [expr { $index < 4 ? "R0" : "MY" }]
  if { [$inst getOrient] != $expected } {
    fail "u_port$index orientation is [$inst getOrient], expected $expected"
  }
  set box [$inst getBBox]
  dict set boxes $index [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lassign [dict get $boxes $index] west south east north
  if { $south < $band_low || $south > $band_high } {
    fail "u_port$index south edge at $south, expected the band top between $band_low and $band_high"
  }
  if { $west < 0 || $east > $width || $north > $height } {
    fail "u_port$index at $west $south $east $north lies outside the die"
  }
}

if { [dict size $boxes] == 8 } {
  for { set index 0 } { $index < 7 } { incr index } {
    set gap [expr { [lindex [dict get $boxes [expr { $index + 1 }]] 0] - [lindex [dict get $boxes $index] 2] }]
    if { $index == 3 } {
      if { abs($gap - $centre_width) > 0.5 } {
        fail "centre region between u_port3 and u_port4 is $gap um wide, expected $centre_width"
      }
      set middle [expr { [lindex [dict get $boxes 3] 2] + $gap / 2 }]
      if { abs($middle - $width / 2) > 1.0 } {
        fail "centre region is centred at $middle, expected [expr { $width / 2 }]"
      }
    } elseif { $gap <= 0 || $gap > $channel_limit } {
      fail "channel between u_port$index and u_port[expr { $index + 1 }] is $gap um, expected 0 to $channel_limit"
    }
    if { [lindex [dict get $boxes $index] 1] != [lindex [dict get $boxes [expr { $index + 1 }]] 1] } {
      fail "u_port$index and u_port[expr { $index + 1 }] are not in one row"
    }
  }
  set centre_west [lindex [dict get $boxes 3] 2]
  set centre_east [lindex [dict get $boxes 4] 0]
} else {
  fail "partition positions cannot be judged"
  set centre_west [expr { $width / 2 - 30.0 }]
  set centre_east [expr { $width / 2 + 30.0 }]
}

# pin sides, by interface
proc pin_box { bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
}

proc bit_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set widths [dict create eg_valid 1 eg_ready 1 eg_data 256 cr_valid 1 cr_vc 1 cr_shared 1 cr_load 1 \
  cr_hdr 8 cr_data 12 cr_seq 10 cr_init 1]
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [pin_box $bterm]
  if { $box == {} } {
    fail "port $name is not placed"
    continue
  }
  lassign $box x1 y1 x2 y2 layer
  set x [expr { ($x1 + $x2) / 2 }]
  set side ""
  if { $y1 <= $tolerance } {
    set side south
  } elseif { $y2 >= $height - $tolerance } {
    set side north
  } elseif { $x1 <= $tolerance } {
    set side west
  } elseif { $x2 >= $width - $tolerance } {
    set side east
  }
  if { [$layer getRoutingLevel] > $top_level } {
    fail "port $name is on [$layer getName], above $top_layer"
  }
  regexp {^([a-z_]+)} $name -> base
  set expected ""
  set low 0.0
  set high $width
  if { [string match s_axi_* $name] } {
    set expected west
    dict incr counts axi
  } elseif { [dict exists $widths $base] } {
    set port [expr { [bit_index $name] / [dict get $widths $base] }]
    set expected north
    if { [dict exists $boxes $port] } {
      lassign [dict get $boxes $port] low - high -
    }
    dict incr counts egress
  } elseif { $base in {scan_in scan_out} && [bit_index $name] < 32 } {
    set port [expr { [bit_index $name] / 4 }]
    set expected south
    if { [dict exists $boxes $port] } {
      lassign [dict get $boxes $port] low - high -
    }
    dict incr counts scan
  } else {
    set expected south
    set low $centre_west
    set high $centre_east
    dict incr counts middle
  }
  if { $side != $expected } {
    fail "port $name on the [expr { $side == "" ? "inside" : $side }] edge, expected $expected"
  } elseif { $x < $low || $x > $high } {
    fail "port $name at x $x, expected between $low and $high"
  }
}
puts "ports judged: [dict get $counts]"

# routing layers: signals up to M7, M8 and M9 for supply only
set max_routing ""
if { [file readable $config_file] } {
  set stream [open $config_file]
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_routing
  }
  close $stream
}
if { $max_routing != $top_layer } {
  fail "MAX_ROUTING_LAYER in $config_file is '$max_routing', expected $top_layer"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0 } {
    fail "signal net [$net getName] has special wires"
  }
}

if { $failures > 0 } {
  puts "check_floorplan_top: $failures failures in $odb_file"
  exit 1
}
puts "check_floorplan_top: pass, $odb_file"
exit 0
