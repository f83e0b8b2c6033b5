# usage: PIN_MAP_ODB=<db> PIN_MAP_DUMP=<text> openroad -no_init -exit scripts/pin_map_dump.tcl
foreach name {PIN_MAP_ODB PIN_MAP_DUMP} {
  if { ![info exists ::env($name)] } {
    error "pin_map_dump.tcl: $name is not set"
  }
}
if { ![file readable $::env(PIN_MAP_ODB)] } {
  error "pin_map_dump.tcl: cannot read $::env(PIN_MAP_ODB)"
}
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
set out [open $::env(PIN_MAP_DUMP) w]

puts $out "units - - [$block getDefUnits] 0 0 0"
set die [$block getDieArea]
puts $out "die - - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# partitions
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mcr_port" } {
    continue
  }
  set box [$inst getBBox]
  puts $out "partition [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins, one line a box
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $out "pin [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr boxes
    }
  }
  if { $boxes == 0 } {
    puts "pin_map_dump.tcl: port [$bterm getName] has no pin shape"
    incr unplaced
  }
}

# supply pins, one outline a pin and layer, since a bump is one pin made of several strap pieces
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set outlines {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [dict exists $outlines $layer] } {
        lassign [dict get $outlines $layer] x1 y1 x2 y2
        set corners [list [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
          [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
      }
      dict set outlines $layer $corners
    }
    dict for { layer outline } $outlines {
      puts $out "supply [$bterm getName] $layer [join $outline]"
    }
  }
}
close $out

if { $unplaced > 0 } {
  error "pin_map_dump.tcl: $unplaced ports without a pin shape"
}
puts "pin_map_dump.tcl: wrote $::env(PIN_MAP_DUMP)"
