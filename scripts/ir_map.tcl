set level $::env(IR_LEVEL)
set folder $::env(IR_FOLDER)
set supply $::env(IR_SUPPLY)
set summary [open $folder/summary.txt w]

proc record { key value } {
  puts $::summary "$key $value"
  puts "ir_map: $key $value"
}

proc floating_supplies { block } {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        incr count
        break
      }
    }
  }
  return $count
}

record level $level
record database $::env(IR_DATABASE)
record supply_v $supply

# design
read_db $::env(IR_DATABASE)
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
set block [ord::get_db_block]
if { [$block getName] != $level } {
  error "ir_map: $::env(IR_DATABASE) holds [$block getName], not $level"
}

set unmodelled {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals > 0 && [llength [get_lib_cells -quiet */[$master getName]]] == 0 } {
      lappend unmodelled [$master getName]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $unmodelled } {
    error "ir_map: no Liberty model for [[$inst getMaster] getName] ([$inst getName])"
  }
}

# supply grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getSWires]] == 0 } {
    error "ir_map: $::env(IR_DATABASE) has no power grid on $net_name"
  }
}

# Cells added after the floorplan have no supply connection in these databases, and psm would leave their current
# out.
set floating [floating_supplies $block]
global_connect
if { [floating_supplies $block] > 0 } {
  error "ir_map: [floating_supplies $block] instances keep an unconnected supply pin after global_connect"
}
record supplies_connected_here $floating

# sources: the level's own supply pins, on M6 for a partition and on M9 (the bumps) for the top
# Sign-off feeds a net only over its pins on the highest layer, so a supply pin on another layer, or one that lies on
# no strap of its own net, stops the map here.
set pin_layer [[[ord::get_db] getTech] findLayer $::env(IR_PIN_LAYER)]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set pins 0
  set shapes 0
  if { $bterm != "NULL" } {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $pin_layer } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set where "([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
        if { [$box getTechLayer] != $pin_layer } {
          error "ir_map: $net_name has a supply pin on [[$box getTechLayer] getName] at $where,\
            where only $::env(IR_PIN_LAYER) may feed the grid"
        }
        set on_strap 0
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
            set on_strap 1
            break
          }
        }
        if { !$on_strap } {
          error "ir_map: the $net_name supply pin at $where lies on no $::env(IR_PIN_LAYER) shape of $net_name"
        }
        incr shapes
      }
      incr pins
    }
  }
  if { $shapes == 0 } {
    error "ir_map: $net_name has no supply pins on $::env(IR_PIN_LAYER) to feed the grid"
  }
  record sources_[string tolower $net_name] "$pins pins of $shapes shapes on $::env(IR_PIN_LAYER)"
}

# constraints, with the clock propagated once a tree is built
set clock_net [[$block findBTerm clk] getNet]
set clock_tree [expr { [llength [$clock_net getITerms]] > 0 }]
foreach iterm [$clock_net getITerms] {
  if { ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
    set clock_tree 0
  }
}
set ::SIGNOFF_MODE func
if { $clock_tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(IR_SDC)
record clock_tree $clock_tree

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform leaves M8 and M9 without resistance, and psm stops on such a layer (PSM-0021). These are the
# values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if { $::env(IR_SPEF) != "" } {
  read_spef $::env(IR_SPEF)
  record parasitics $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
  record parasitics placement_estimate
}

# RTL names of the level's ports, register outputs and macro outputs
# Synthesis keeps the module path with / and joins generate blocks with a dot, where the VCD has scopes.
set names [open $folder/names.txt w]
foreach port [get_ports *] {
  if { [[sta::sta_to_db_port $port] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [get_full_name $port]
  puts $names "$name $name 0"
}

set registers 0
set unnamed {}
foreach cell [all_registers -cells] {
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  incr registers
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if { ![regexp {^(.+)\$_[A-Z0-9_]+$} [get_full_name $cell] -> rtl_name] || [llength $outputs] != 1 } {
    lappend unnamed [get_full_name $cell]
    continue
  }
  set pin [lindex $outputs 0]
  puts $names "[string map {/ .} $rtl_name] [get_full_name $pin] [expr { [get_property $pin lib_pin_name] == "QN" }]"
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set name [get_full_name $pin]
      puts $names "[string map {/ .} $name] $name 0"
    }
  }
}
close $names
if { [llength $unnamed] > 0 } {
  puts "ir_map: [llength $unnamed] registers without an RTL name, first [lrange $unnamed 0 4]"
}

# activity of the workload
exec $::env(IR_PYTHON) $::env(IR_HELPER) vcd $::env(IR_VCD) $::env(IR_SCOPE) $folder/names.txt \
  $folder/activity.vcd $folder/activity_missing.txt >@ stdout 2>@ stderr
read_vcd -scope ir_map $folder/activity.vcd
report_activity_annotation

set annotated 0
set annotated_registers 0
set names [open $folder/names.txt]
while { [gets $names line] >= 0 } {
  set pin [get_pins -quiet [lindex $line 1]]
  if { $pin == "" } {
    set pin [get_ports -quiet [lindex $line 1]]
  }
  if { $pin != "" && [lindex [get_property $pin activity] 2] == "vcd" } {
    incr annotated
    if { [regexp {\$_[A-Z0-9_]+/} [lindex $line 1]] } {
      incr annotated_registers
    }
  }
}
close $names
if { $annotated == 0 } {
  error "ir_map: no pin of $level took an activity from $::env(IR_VCD)"
}
record activity $::env(IR_VCD)
record activity_scope $::env(IR_SCOPE)
record activity_pins $annotated
record activity_registers "$annotated_registers of $registers"

# power at the typical corner
report_power > $folder/power.rpt
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]

# Macros take the power given for the analysis instead of their Liberty power.
set liberty_power 0.0
set given_power 0.0
set macro_count {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if { $master == "fakeregfile_128x64" } {
    set power_mw $::env(IR_SRAM_POWER_MW)
  } elseif { $master == "mcr_port" && $::env(IR_PARTITION_POWER_MW) != "" } {
    set power_mw $::env(IR_PARTITION_POWER_MW)
  } else {
    error "ir_map: no power given for macro $master ([$inst getName])"
  }
  set liberty_power [expr { $liberty_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3] }]
  set given_power [expr { $given_power + $power_mw / 1000.0 }]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $power_mw / 1000.0 }]
  dict incr macro_count $master
}
record cells_mw [format %.2f [expr { 1000 * ($total - $liberty_power) }]]
if { [llength $macros] > 0 } {
  dict for {master count} $macro_count {
    record macros "$count $master"
  }
  record macros_mw [format %.2f [expr { 1000 * $given_power }]]
}
record power_mw [format %.2f [expr { 1000 * ($total - $liberty_power + $given_power) }]]

# outline for the maps
set die [$block getDieArea]
set layout [open $folder/layout.txt w]
puts $layout "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]\
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst $macros {
  set box [$inst getBBox]
  puts $layout "macro [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]]\
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $layout

# static drop
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $folder/$net_name.csv -error_file $folder/$net_name.errors
}

# drop at the partitions' pins without the drop along them
# psm joins a partition's whole current to the middle of each of its M6 pins, while the partition's own analysis
# feeds those pins over their whole length. A second analysis with M6 close to ideal gives the drop of the top's
# grid down to the pins, and only the partitions' nodes are read from it.
if { [dict exists $macro_count mcr_port] } {
  set ideal_m6 1.0e-6
  set_layer_rc -layer M6 -resistance $ideal_m6
  record ideal_m6_resistance $ideal_m6
  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $folder/$net_name.ideal_m6.csv \
      -error_file $folder/$net_name.ideal_m6.errors
  }
}
close $summary
