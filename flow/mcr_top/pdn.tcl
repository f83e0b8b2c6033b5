add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops IR analysis (PSM-0021). These are the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# top cells: followpin rails, M5 and M6 straps in the band, the centre region, the margins and the north strip
# The M5 straps are close, so that many of them fit between the egress pin wires of the north strip, where the rails
# of the port buffers were fed only from the channels before (mcr_top-08: 85 mV on VDD there). The M6 offset puts two
# pairs in the band and one over the three rows of the north strip, where pdngen keeps only straps over rows.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.780 -pitch 1.8 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.930

# upper grid: M7 over the whole die lands on the partitions' M6 supply pins, M8 and M9 carry power only
# A bump feeds about 57 mA at 1.25 times the virus power into layers of 0.4 ohm a square. M8 and M9 straps stay under
# 0.5 um, where their spacing may be 0.04 um, so that each net covers 46% of both layers. Over the partitions M7 is
# free of signals, and its 2.7 um pitch took the drop at the partitions' pins from 34 to 26 mV in a grid study at that
# power. VDD and VSS alternate on every layer.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 0.480 -spacing 0.040 -pitch 1.04 -offset 1.000
add_pdn_stripe -grid top -layer M9 -width 0.480 -spacing 0.040 -pitch 1.04 -offset 1.000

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
# A halo of 0.1 um above and below lets the M5 straps reach the rails of the rows next to the partitions, which begin
# one row from them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mcr_port -halo {2.0 0.1 2.0 0.1}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
