set block [ord::get_db_block]

# pin keepouts of the grid script
foreach keepout $::mcr_pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# bump grid: rows from the configuration, columns centred on the die, VDD and VSS in a checkerboard
set bump_pitch $::env(MCR_BUMP_PITCH)
set bump_rows $::env(MCR_BUMP_ROWS)
set pad_width 16.0
set column_count [expr { int(floor(($die_width - $pad_width) / $bump_pitch)) + 1 }]
set first_column [expr { ($die_width - ($column_count - 1) * $bump_pitch) / 2 }]
set row_split [expr { ([lindex $bump_rows 0] + [lindex $bump_rows 1]) / 2 }]

proc bump_net { column row } {
  return [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
}

proc tile_column { x first pitch count } {
  set column [expr { int(round(($x - $first) / $pitch)) }]
  return [expr { min(max($column, 0), $count - 1) }]
}

# M9 is cut into 50 um tiles, one a bump, each keeping only the straps of its bump's net, so that a bump pad
# covers straps of its own net alone. Vias to M8 go with the strap pieces they sat on.
set m9 [[[ord::get_db] getTech] findLayer M9]
set split [ord::microns_to_dbu $row_split]
set removed_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getTopLayer] getName] != "M9" } {
          continue
        }
        set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        set row [expr { [$box yMin] < $split ? 0 : 1 }]
        if { [bump_net [tile_column $x $first_column $bump_pitch $column_count] $row] != $net_name } {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        continue
      }
      if { [$box getTechLayer] != $m9 } {
        continue
      }
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set column [tile_column $x $first_column $bump_pitch $column_count]
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      if { [bump_net $column 0] == $net_name && $y1 < $split } {
        odb::dbSBox_create $swire $m9 $x1 $y1 $x2 [expr { min($y2, $split) }] STRIPE
      }
      if { [bump_net $column 1] == $net_name && $y2 > $split } {
        odb::dbSBox_create $swire $m9 $x1 [expr { max($y1, $split) }] $x2 $y2 STRIPE
      }
    }
  }
}
puts "M9 cut into a checkerboard of $column_count columns, $removed_vias vias to M8 removed"

# Each bump is a supply pin of the block, a square pad on M9 over the straps of its net. The points on those
# straps are also written out as power sources for IR analysis.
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
set half_pad [ord::microns_to_dbu [expr { $pad_width / 2 }]]
set sources [dict create VDD {} VSS {}]
for { set column 0 } { $column < $column_count } { incr column } {
  set x [expr { $first_column + $column * $bump_pitch }]
  foreach y $bump_rows row {0 1} {
    set net_name [bump_net $column $row]
    puts [format "bump %s %.1f %.1f" $net_name $x $y]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $m9 [expr { $centre_x - $half_pad }] [expr { $centre_y - $half_pad }] \
      [expr { $centre_x + $half_pad }] [expr { $centre_y + $half_pad }]
    $pin setPlacementStatus FIRM
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $m9 } {
          continue
        }
        set strap [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        set low [ord::dbu_to_microns [$box yMin]]
        set high [ord::dbu_to_microns [$box yMax]]
        if { abs($strap - $x) <= $pad_width / 2 && $low <= $y && $high >= $y } {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
}
set source_file [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for { net_name points } $sources {
  if { [llength $points] == 0 } {
    utl::error FLW 911 "no M9 strap of $net_name lies under its bumps"
  }
  puts $source_file "sources.$net_name = \[[join $points {, }]\]"
}
close $source_file

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
