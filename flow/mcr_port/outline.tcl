set utilization 0.53
set die_height 90.180
set margin 1.080

read_db $::env(OUTLINE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

set cells 0.0
set macros 0.0
set scan 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macros [expr { $macros + [area $master] }]
    continue
  }
  set cells [expr { $cells + [area $master] }]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan [expr { $scan + [area $twin] - [area $master] }]
    incr flops
  }
}

# taps: one every 25 um in every row, and an endcap at both ends of each row
set core_height [expr { $die_height - 2 * $margin }]
set rows [expr { int($core_height / 0.27) }]
set tap [area [$db findMaster TAPCELL_ASAP7_75t_R]]

# the die width keeps the site grid (0.054 um) and puts mirrored M5 pins on track (0.048 um)
set total [expr { $cells + $scan + $macros }]
set core_width [expr { $total / $utilization / $core_height }]
set taps [expr { $rows * (2 + ceil($core_width / 25.0)) * $tap }]
set core_width [expr { ($total + $taps) / $utilization / $core_height }]
set die_width [expr { 0.216 + 0.432 * ceil(($core_width + 2 * $margin - 0.216) / 0.432) }]

puts [format "cells %.1f um2 (%d insts), scan %.1f um2 (%d flops), taps %.1f um2, macros %.1f um2" \
  $cells [llength [$block getInsts]] $scan $flops $taps $macros]
puts [format "core %.3f x %.3f um at %.0f%%" $core_width $core_height [expr { 100 * $utilization }]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr { $die_width - $margin }] \
  [expr { $die_height - $margin }]]
puts [format "utilization %.1f%%" [expr { 100 * ($total + $taps) / (($die_width - 2 * $margin) * $core_height) }]]
