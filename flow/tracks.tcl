# routing track coordinates of a layer between two bounds, in microns
proc track_positions { layer_name low high } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set positions {}
  foreach coordinate $coordinates {
    set position [ord::dbu_to_microns $coordinate]
    if { $position >= $low && $position <= $high } {
      lappend positions $position
    }
  }
  return $positions
}
