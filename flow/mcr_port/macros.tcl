set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 -dictionary $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 811 "expected four fakeregfile_128x64, found [llength $srams]"
}

# two back-to-back pairs along the south edge of the core
# R0 has its pins on the west edge and MY on the east edge, so the outer pins face the logic at the ends
# of the row and the inner pair's pins face each other across the channel.
set sram_width [ord::dbu_to_microns [[[lindex $srams 0 1] getMaster] getWidth]]
set channel $::env(MCR_SRAM_CHANNEL)
set row_width [expr { 4 * $sram_width + $channel }]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_west [expr { round((($die_width - $row_width) / 2) / $site_width) * $site_width }]
set offsets [list 0 $sram_width [expr { 2 * $sram_width + $channel }] [expr { 3 * $sram_width + $channel }]]
set orientations {R0 MY R0 MY}

foreach sram $srams offset $offsets orientation $orientations {
  set x [format %.3f [expr { $row_west + $offset }]]
  place_macro -macro_name [lindex $sram 0] -location [list $x $core_south] -orientation $orientation
  [lindex $sram 1] setPlacementStatus FIRM
  puts "[lindex $sram 0] at $x $core_south $orientation"
}
