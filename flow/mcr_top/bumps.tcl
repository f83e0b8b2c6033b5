set block [ord::get_db_block]

# pin keepouts of the grid script
foreach keepout $::mcr_pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

source [file join [file dirname [info script]] strip_supply.tcl]

set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set m9 [[[ord::get_db] getTech] findLayer M9]

# bump grid: rows from the configuration, columns centred on the die, VDD and VSS in a checkerboard
set bump_pitch $::env(MCR_BUMP_PITCH)
set bump_rows $::env(MCR_BUMP_ROWS)
set pad_width 16.0
set column_count [expr { int(floor(($die_width - $pad_width) / $bump_pitch)) + 1 }]
set first_column [expr { ($die_width - ($column_count - 1) * $bump_pitch) / 2 }]

set bumps {}
for { set column 0 } { $column < $column_count } { incr column } {
  foreach y $bump_rows row {0 1} {
    set net_name [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    lappend bumps [list $net_name [expr { $first_column + $column * $bump_pitch }] $y]
  }
}

# A pad is the set of its own net's M9 straps inside a 16 um window, each within M9's maximum width of 2 um. The other
# net's straps and their vias to M8 are cut out of the window with a clearance of one strap space, so that nothing but
# the pad's net lies under the bump.
set clearance [ord::microns_to_dbu 0.4]
set half_pad [ord::microns_to_dbu [expr { $pad_width / 2 }]]
proc pad_window { x y half } {
  set centre_x [ord::microns_to_dbu $x]
  set centre_y [ord::microns_to_dbu $y]
  return [list [expr { $centre_x - $half }] [expr { $centre_y - $half }] [expr { $centre_x + $half }] \
    [expr { $centre_y + $half }]]
}
proc in_window { box window margin } {
  lassign $window x1 y1 x2 y2
  return [expr { [$box xMax] > $x1 - $margin && [$box xMin] < $x2 + $margin
                 && [$box yMax] > $y1 - $margin && [$box yMin] < $y2 + $margin }]
}
set cut_straps 0
set cut_vias 0
foreach bump $bumps {
  lassign $bump net_name x y
  set window [pad_window $x $y $half_pad]
  set other [$block findNet [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if { ![in_window $box $window $clearance] } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getTopLayer] getName] == "M9" } {
          odb::dbSBox_destroy $box
          incr cut_vias
        }
        continue
      }
      if { [$box getTechLayer] != $m9 } {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      set low [expr { [lindex $window 1] - $clearance }]
      set high [expr { [lindex $window 3] + $clearance }]
      if { $y1 < $low } {
        odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $low STRIPE
      }
      if { $y2 > $high } {
        odb::dbSBox_create $swire $m9 $x1 $high $x2 $y2 STRIPE
      }
      incr cut_straps
    }
  }
}
puts "bumps.tcl: [llength $bumps] pads, $cut_straps M9 straps and $cut_vias vias to M8 of the other net cut out"

# Each bump is a supply pin of the block made of its strap pieces, which IR analysis takes as the feed.
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
}
foreach bump $bumps {
  lassign $bump net_name x y
  set window [pad_window $x $y $half_pad]
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  set pieces 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m9 } {
        continue
      }
      if { [$box xMin] < [lindex $window 0] || [$box xMax] > [lindex $window 2]
           || [$box yMin] > [lindex $window 1] || [$box yMax] < [lindex $window 3] } {
        continue
      }
      odb::dbBox_create $pin $m9 [$box xMin] [lindex $window 1] [$box xMax] [lindex $window 3]
      incr pieces
    }
  }
  if { $pieces == 0 } {
    utl::error FLW 911 "no M9 strap of $net_name lies under the bump at $x $y"
  }
  $pin setPlacementStatus FIRM
  puts [format "bump %s %.3f %.3f, %d strap pieces" $net_name $x $y $pieces]
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
