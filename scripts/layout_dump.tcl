# usage: LAYOUT_ODB=<db> LAYOUT_DUMP=<text> openroad -no_init -exit scripts/layout_dump.tcl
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
close $out
