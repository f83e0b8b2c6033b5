add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops IR analysis (PSM-0021). These are the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# top cells: followpin rails, M5 and M6 straps in the band, the centre region and the strip above the partitions
# The M6 offset puts two pairs in the band and one in the north strip, clear of the partitions' halo.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.600

# upper grid: M7 over the whole die lands on the partitions' M6 supply pins, M8 and M9 carry power only
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 1.700
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 1.200

# Vias between the upper layers need a wider cut pitch than pdngen's default to pass the deck's V6 and V8
# spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Keep the M5 straps off the straight wire between each partition pin and the die pin that faces it, so that those
# wires need no detour. The keepouts only steer pdngen and are removed after it.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
set ::mcr_pin_keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mcr_port" } {
    continue
  }
  set partition [$inst getBBox]
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if { $pin == "" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $x < [$partition xMin] || $x > [$partition xMax] } {
      continue
    }
    if { [$box yMax] == [$die yMax] } {
      lappend ::mcr_pin_keepouts [odb::dbObstruction_create $block $m5 [$box xMin] [$partition yMax] \
        [$box xMax] [$die yMax]]
    } elseif { [$box yMin] == [$die yMin] } {
      lappend ::mcr_pin_keepouts [odb::dbObstruction_create $block $m5 [$box xMin] [$die yMin] \
        [$box xMax] [$partition yMin]]
    }
  }
}

# partitions: the top's M7 straps meet their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mcr_port -halo {2.0 0.27 2.0 0.27}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
