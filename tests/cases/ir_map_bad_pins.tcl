# usage: BAD_ODB_IN=<top db> BAD_ODB_OUT=<db> BAD_KIND=none|shifted|m8
#   openroad -no_init -exit tests/cases/ir_map_bad_pins.tcl
# none: the top keeps its bump straps but loses every supply pin. shifted: the first VDD bump's pieces move by half
# a strap pitch, onto the gaps left where the VSS straps were cut out of the pad. m8: the first VDD bump's pieces
# move down to M8, where straps of both nets cross them.
read_db $::env(BAD_ODB_IN)
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

if { $kind == "none" } {
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
} elseif { $kind in {shifted m8} } {
  set bterm [$block findBTerm VDD]
  set old [lindex [$bterm getBPins] 0]
  set boxes {}
  foreach box [$old getBoxes] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $old
  set pin [odb::dbBPin_create $bterm]
  set shift [expr { $kind == "shifted" ? [ord::microns_to_dbu 0.52] : 0 }]
  set m8 [[[ord::get_db] getTech] findLayer M8]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if { $kind == "m8" } {
      set layer $m8
    }
    odb::dbBox_create $pin $layer [expr { $x1 + $shift }] $y1 [expr { $x2 + $shift }] $y2
  }
  $pin setPlacementStatus FIRM
} else {
  error "unknown BAD_KIND $kind"
}
write_db $::env(BAD_ODB_OUT)
