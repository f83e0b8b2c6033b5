# usage: LAYOUT_ODB=<db> LAYOUT_DUMP=<text> [LAYOUT_SUPPLY_PINS=1] openroad -no_init -exit scripts/layout_dump.tcl
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]

set die [$block getDieArea]
puts $out "die - - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# supply pins, one outline a pin and layer (a bump of the top is one pin made of several strap pieces)
if { [info exists ::env(LAYOUT_SUPPLY_PINS)] && $::env(LAYOUT_SUPPLY_PINS) } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set outlines {}
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [dict exists $outlines $layer] } {
          lassign [dict get $outlines $layer] x1 y1 x2 y2
          dict set outlines $layer [list [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
            [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
        } else {
          dict set outlines $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict for {layer outline} $outlines {
        puts $out "supply [$bterm getName] $layer [join $outline]"
      }
    }
  }
}
close $out
