# pdngen drops the VDD strap of the north strip over every partition and keeps it only over the channels, though it
# keeps the VSS strap beside it whole, with or without the partitions' grid, their halo or the pin keepouts. The port
# buffers there were then fed along their M1 and M2 rails from the channels (mcr_top-09: 83.1 mV, 11.9%, on VDD). The
# strap is drawn again here at the height of its pieces over the channels, with vias down to the M5 straps of the strip
# and up to the M7 straps, which pdngen stopped at the last M8 strap below the strip.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set vdd [$block findNet VDD]

proc strip_via { pattern } {
  foreach via [[ord::get_db_block] getVias] {
    if { [string match $pattern [$via getName]] } {
      return $via
    }
  }
  utl::error FLW 921 "no via $pattern in the grid"
}
set via56 [strip_via via5_6_120_288_*]
set via67 [strip_via via6_7_544_288_*]

# the strap's height, from its pieces over the channels
set partition_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcr_port" } {
    set partition_top [expr { max($partition_top, [[$inst getBBox] yMax]) }]
  }
}
set strap_y1 ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] == $m6 && [$box yMin] > $partition_top } {
      set strap_y1 [$box yMin]
      set strap_y2 [$box yMax]
    }
  }
}
if { $strap_y1 == "" } {
  utl::error FLW 922 "no VDD strap on M6 above the partitions"
}
set strap_middle [expr { ($strap_y1 + $strap_y2) / 2 }]

# M5 and M7 straps that meet the strap's height, and the vias already there
set m5_straps {}
set m7_straps {}
set via_x {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      if { [$box yMin] < $strap_y2 && [$box yMax] > $strap_y1 } {
        dict set via_x [[$box getBlockVia] getName],[expr { ([$box xMin] + [$box xMax]) / 2 }] 1
      }
      continue
    }
    set layer [$box getTechLayer]
    if { $layer == $m5 && [$box yMin] <= $strap_y1 && [$box yMax] >= $strap_y2 } {
      lappend m5_straps $box
    } elseif { $layer == $m7 && [$box yMax] > $partition_top - [ord::microns_to_dbu 1.0] } {
      lappend m7_straps $box
    }
  }
}

# the strap over the whole strip, and its vias
set swire [odb::dbSWire_create $vdd ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $swire $m6 [$core xMin] $strap_y1 [$core xMax] $strap_y2 STRIPE
set added_m5 0
foreach box $m5_straps {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [dict exists $via_x [$via56 getName],$x] } {
    continue
  }
  odb::dbSBox_create $swire $via56 $x $strap_middle STRIPE
  incr added_m5
}
set added_m7 0
foreach box $m7_straps {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [dict exists $via_x [$via67 getName],$x] } {
    continue
  }
  if { [$box yMax] < $strap_y2 } {
    odb::dbSBox_create $swire $m7 [$box xMin] [$box yMax] [$box xMax] $strap_y2 STRIPE
  }
  odb::dbSBox_create $swire $via67 $x $strap_middle STRIPE
  incr added_m7
}
puts [format "strip_supply.tcl: VDD strap at y = %.3f to %.3f um, %d vias to M5 and %d to M7 added" \
  [ord::dbu_to_microns $strap_y1] [ord::dbu_to_microns $strap_y2] $added_m5 $added_m7]

# The strip's top rail, VSS at the core's edge, was reached by one M5 strap in seven, because pdngen ends the others
# at the M6 strap below it. Each of them is carried up to the rail with the via stack of a strap that reaches it.
set vss [$block findNet VSS]
set rail_y [$core yMax]
set reference ""
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] == $m5 && [$box yMin] > $partition_top && [$box yMax] > $rail_y } {
      set reference $box
      break
    }
  }
  if { $reference != "" } {
    break
  }
}
if { $reference == "" } {
  utl::error FLW 923 "no VSS strap on M5 reaches the strip's top rail"
}
set reference_x [expr { ([$reference xMin] + [$reference xMax]) / 2 }]
set stack {}
set stubs {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { abs($middle - $rail_y) < [ord::microns_to_dbu 0.05] && ([$box xMin] + [$box xMax]) / 2 == $reference_x } {
        lappend stack [list [$box getBlockVia] $middle]
      }
    } elseif { [$box getTechLayer] == $m5 && [$box yMin] > $partition_top && [$box yMax] < $rail_y } {
      lappend stubs $box
    }
  }
}
if { [llength $stack] == 0 } {
  utl::error FLW 924 "no via stack under the VSS strap at the strip's top rail"
}
set swire [odb::dbSWire_create $vss ROUTED]
foreach box $stubs {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  odb::dbSBox_create $swire $m5 [$box xMin] [$box yMax] [$box xMax] [$reference yMax] STRIPE
  foreach via $stack {
    odb::dbSBox_create $swire [lindex $via 0] $x [lindex $via 1] STRIPE
  }
}
puts [format "strip_supply.tcl: %d VSS straps on M5 carried to the top rail with %d vias each" [llength $stubs] \
  [llength $stack]]

# M5 straps between the pin wires over the partitions
# pdngen keeps an M5 strap only where its 1.8 um pitch falls clear of the pin wires, 0.336 um apart, which left one
# to nine straps a net over each partition, and the port buffers' rails between them were fed along M1 and M2 for up
# to 47 um (mcr_top-11: 22.8 mV at output2460). A copy of a strap of the strip, with its via stacks to the rails and
# its via to the net's M6 strap, goes into every sixth gap between two pin wires, VDD and VSS in turn.
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcr_port" } {
    lappend partitions [$inst getBBox]
  }
}

# a strap of each net that meets both of its rails in the strip, and the shapes in its column
set columns {}
set taken {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M1" && [$box yMin] > $partition_top } {
        lappend rails [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  set reference ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m5 || [$box yMax] <= $partition_top } {
        continue
      }
      lappend taken [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set spans 1
      foreach rail $rails {
        if { $rail < [$box yMin] || $rail > [$box yMax] } {
          set spans 0
        }
      }
      if { $spans && $reference == "" } {
        set reference $box
      }
    }
  }
  if { $reference == "" || [llength $rails] == 0 } {
    utl::error FLW 925 "no $net_name strap on M5 meets the strip's rails"
  }
  set x [expr { ([$reference xMin] + [$reference xMax]) / 2 }]
  set lowest [$reference yMax]
  foreach rail $rails {
    set lowest [expr { min($lowest, $rail) }]
  }
  set shapes {}
  set wires {}
  set bottom [$reference yMax]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box yMax] <= $partition_top || ([$box xMin] + [$box xMax]) / 2 != $x } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getBlockVia]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $via ne "NULL" && [[$via getTopLayer] getRoutingLevel] <= 6 && $y >= $lowest } {
          lappend shapes [list via $via $y]
          set bottom [expr { min($bottom, [$box yMin]) }]
        }
      } elseif { [[$box getTechLayer] getRoutingLevel] in {3 4 5} } {
        lappend wires $box
      }
    }
  }
  foreach box $wires {
    if { [$box yMax] > $bottom } {
      lappend shapes [list wire [$box getTechLayer] [expr { [$box xMin] - $x }] [expr { max([$box yMin], $bottom) }] \
        [expr { [$box xMax] - $x }] [$box yMax]]
    }
  }
  dict set columns $net_name [list $net $shapes]
}

# gaps between neighbouring pin wires over each partition
set clearance [ord::microns_to_dbu 0.25]
set added [dict create VDD 0 VSS 0]
foreach partition $partitions {
  set pins {}
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if { $pin == "" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [$box yMax] == [$die yMax] && $x > [$partition xMin] && $x < [$partition xMax] } {
      lappend pins $x
    }
  }
  set pins [lsort -integer $pins]
  set gap 0
  foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    if { $right - $left > [ord::microns_to_dbu 0.5] } {
      continue
    }
    incr gap
    if { $gap % 6 != 3 } {
      continue
    }
    set x [expr { ($left + $right) / 2 }]
    set clear 1
    foreach other $taken {
      if { abs($other - $x) < $clearance } {
        set clear 0
      }
    }
    if { !$clear } {
      continue
    }
    set net_name [expr { ($gap / 6) % 2 ? "VSS" : "VDD" }]
    lassign [dict get $columns $net_name] net shapes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if { [lindex $shape 0] == "via" } {
        odb::dbSBox_create $swire [lindex $shape 1] $x [lindex $shape 2] STRIPE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr { $x + $x1 }] $y1 [expr { $x + $x2 }] $y2 STRIPE
      }
    }
    lappend taken $x
    dict incr added $net_name
  }
}
puts [format "strip_supply.tcl: straps added between the pin wires, %d VDD and %d VSS" [dict get $added VDD] \
  [dict get $added VSS]]
