# usage: MCR_LEVEL=mcr_port|mcr_top MCR_VIEW_ODB=<.odb> [MCR_VIEW_SPEF=<.spef>] MCR_CORNER=slow|typical|fast \
#   MCR_VIEW_DIR=<folder> [MCR_PORT_VIEWS=<folder with the partition's views>] openroad -no_init -exit views.tcl
# Write one corner a session. With several corners loaded, every view gets the slow clock-to-output.

set level $::env(MCR_LEVEL)
set corner $::env(MCR_CORNER)
set output $::env(MCR_VIEW_DIR)
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc_file $root/constraints/$level.sdc

if { $level == "mcr_port" } {
  set libraries [exec $root/scripts/liberty_set.sh $corner]
} else {
  set libraries [exec $root/scripts/liberty_set.sh --no-sram $corner]
  lappend libraries $::env(MCR_PORT_VIEWS)/mcr_port_$corner.lib
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(MCR_VIEW_ODB)

if { [llength [get_cells -quiet clkbuf_*]] > 0 } {
  set ::clock_tree_built 1
}

# write_timing_model counts a port's driving cell into every arc of the port, and the top drives each pin with its
# own cells, whose delay it times itself. With the constraints' BUFx2 on the data inputs, the fast view of mcr_port-14
# put hold constraints 2.3 to 17.7 ps (6.2 ps on the mean) below those of the same layout without it. The ports are
# therefore left undriven.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The resets are held in shift mode, so the reset bypass never carries a transition. Without this, its arcs join
# rst_n to the outputs in every mode.
set_case_analysis 0 [get_ports test_mode]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $level == "mcr_top" } {
  source $root/flow/mcr_top/final_rc.tcl
}
if { [info exists ::env(MCR_VIEW_SPEF)] } {
  read_spef $::env(MCR_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}


# write_timing_model takes no derate, so a view's setup and hold constraints hold the bare delays of the block's own
# clock tree and data paths, while flat timing derates them as the constraints say (5% on cells and nets, 10% on the
# SRAM). Each input's constraints are raised here by what the derate costs its worst path: its slack is read with the
# derate and without, the input timed from an ideal edge of its own clock and every output left untimed, and the
# loss is added to the view's values for that pin and edge.
proc derate_losses { } {
  set losses {}
  set inputs {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if { [get_full_name $port] in $sources } {
      continue
    }
    set clock ""
    foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
      set start [get_property $path startpoint_clock]
      if { $start ne "" && $start ne "NULL" } {
        set clock [get_name $start]
      }
    }
    if { $clock ne "" } {
      lappend inputs [list $port $clock]
    }
  }
  foreach entry $inputs {
    lassign $entry port clock
    set_input_delay 0 -clock $clock $port
  }
  set_false_path -to [all_outputs]
  set properties {slack_min_rise slack_min_fall slack_max_rise slack_max_fall}
  set derated {}
  foreach entry $inputs {
    set port [lindex $entry 0]
    dict set derated [get_name $port] [lmap property $properties { get_property $port $property }]
  }
  unset_timing_derate
  foreach entry $inputs {
    set port [lindex $entry 0]
    set name [get_name $port]
    set bare [lmap property $properties { get_property $port $property }]
    # {hold rise, hold fall, setup rise, setup fall} in the library's unit, never below zero
    dict set losses $name [lmap with [dict get $derated $name] without $bare {
      expr { $with eq "INF" || $without eq "INF" ? 0.0 : max(0.0, $without - $with) }
    }]
  }
  return $losses
}

# adds each pin's losses to the rise_constraint and fall_constraint values of its hold_rising and setup_rising arcs
proc add_derate_losses { view losses } {
  set stream [open $view]
  set lines [split [read $stream] \n]
  close $stream
  set text {}
  set pin ""
  set type ""
  set table ""
  set changed 0
  foreach line $lines {
    if { [regexp {^\s*time_unit\s*:\s*"([^"]*)"} $line -> unit] && $unit ne "1ps" } {
      error "views.tcl: $view counts time in $unit, and the losses are in ps"
    } elseif { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
      set pin $name
      set type ""
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> edge] } {
      set table $edge
    } elseif { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && $table ne "" \
                 && $type in {hold_rising setup_rising} } {
      if { ![dict exists $losses $pin] } {
        error "views.tcl: no derate loss was read for pin $pin"
      }
      set index [expr { ($type eq "hold_rising" ? 0 : 2) + ($table eq "rise" ? 0 : 1) }]
      set loss [lindex [dict get $losses $pin] $index]
      set line "$head[join [lmap value [split $values ,] { format %.5f [expr { [string trim $value] + $loss }] }] ,]$tail"
      set table ""
      incr changed
    }
    lappend text $line
  }
  if { $changed == 0 } {
    error "views.tcl: no setup or hold constraint in $view"
  }
  set stream [open $view w]
  puts -nonewline $stream [join $text \n]
  close $stream
  set worst 0.0
  dict for {pin values} $losses {
    set worst [tcl::mathfunc::max $worst {*}$values]
  }
  puts "views.tcl: derate losses added to $changed constraint values, worst [format %.2f $worst]"
}

file mkdir $output
set view $output/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Before the partition's tree is built, its clock net is one unbuffered wire, and the view would state that wire's
# delay as clock tree latency, which the top takes off every output arc while its own clocks are ideal. The view of a
# partition without a tree therefore states no latency.
if { [llength [get_cells -quiet clkbuf_*]] == 0 } {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*}
  append pattern {("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  regsub -all $pattern $text {\10.00000\20.00000} text
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
add_derate_losses $view [derate_losses]

# The top's IR solver sinks a block's whole current at the middle of each supply pin shape, which put up to 14.8 mV on
# the partitions' pins in the top's sign-off (mcr_top-11) where 6.2 mV was solved with the current spread along them.
# The partition's current enters each M6 strap at its crossings with the M5 straps, so each strap is written as
# pieces that part halfway between two crossings.
proc split_supply_pins { lef_file } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set crossings {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        if { [[$via getBottomLayer] getName] == "M5" && [[$via getTopLayer] getName] == "M6" } {
          dict lappend crossings $net_name [list [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }] \
            [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yMin] }]]
        }
      }
    }
  }

  set stream [open $lef_file]
  set lines [split [read $stream] \n]
  close $stream
  set text {}
  set pin ""
  set layer ""
  set pieces 0
  foreach line $lines {
    if { [regexp {^\s*PIN (\S+)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    } elseif { [regexp {^\s*LAYER (\S+)} $line -> name] } {
      set layer $name
    }
    set numbers {\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;}
    if { ![dict exists $crossings $pin] || $layer ne "M6" || ![regexp "^(\\s*)RECT$numbers" $line -> indent \
           x1 y1 x2 y2] } {
      lappend text $line
      continue
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set xs {}
    foreach crossing [dict get $crossings $pin] {
      lassign $crossing x y
      if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
        lappend xs $x
      }
    }
    set xs [lsort -integer -unique $xs]
    if { [llength $xs] == 0 } {
      error "views.tcl: the $pin strap at y = [ord::dbu_to_microns $y1] um meets no M5 strap"
    }
    set start $x1
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      set end [expr { ($left + $right) / 2 }]
      lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [ord::dbu_to_microns $start] \
        [ord::dbu_to_microns $y1] [ord::dbu_to_microns $end] [ord::dbu_to_microns $y2]]
      set start $end
      incr pieces
    }
    lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [ord::dbu_to_microns $start] \
      [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
    incr pieces
  }
  if { $pieces == 0 } {
    error "views.tcl: no supply pin on M6 in $lef_file"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [join $text \n]
  close $stream
  puts "views.tcl: supply pins written as $pieces pieces"
}

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
  if { $level == "mcr_port" } {
    split_supply_pins $output/$level.lef
  }
}
