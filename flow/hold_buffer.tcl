# MCR_BUFFER_STEP picks the session: fast places a buffer before each endpoint that the flavour swaps left under the
# hold target at FF, slow steps back to options of less delay while setup at SS into the endpoint is under the margin,
# route places and routes the buffers on the routed database and writes its netlist, DEF and SPEF.
# The egress inputs eg_ready into the partitions have a window of about 16 ps of setup at SS and 3 ps of hold at FF
# once the views carry the derate (mcr_top-16). The flow's repair keeps 15 ps of setup, and the swaps had nothing left
# to slow, so eg_ready[0], [2] and [3] stayed up to 3 ps under the bar at FF.
source $::env(SCRIPTS_DIR)/util.tcl

set step $::env(MCR_BUFFER_STEP)
if { $step ni {fast slow route} } {
  error "hold_buffer.tcl: MCR_BUFFER_STEP is '$step', not fast, slow or route"
}
set results $::env(RESULTS_DIR)
set buffers_file $results/6_hold_buffers.tsv
set flavours {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set target 3.0
set margin 5.0

proc read_buffers { path } {
  set buffers {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if { $line ne "" } {
      lappend buffers [split $line \t]
    }
  }
  close $stream
  return $buffers
}

proc write_buffers { path buffers } {
  set stream [open $path w]
  foreach buffer $buffers {
    puts $stream [join $buffer \t]
  }
  close $stream
}

# a buffer at the load pin; the tool appends a number to the names given
proc place_buffer { index pin_name master } {
  set pin [get_pins $pin_name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  return [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] -buffer_name hold_buffer_$index \
    -net_name hold_buffer_net_$index]
}

# the cell that drives the pin alone, or nothing
proc sole_driver { pin } {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 || [llength [get_pins -of_objects $net]] != 2 } {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

# The buffer costs SS about twice what it gives FF (BUFx2 SL: 9.4 ps at FF, 17.4 ps at SS into u_port2/eg_ready),
# more than the window of some inputs allows. The cell that drives the endpoint alone may move to a faster flavour to
# offset part of it. The options, {driver master, buffer master}, run from the least delay to the most.
proc options { driver_master } {
  global flavours
  set found {}
  if { [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $driver_master -> stem threshold] } {
    foreach faster [lrange {SL L R} 0 [lsearch {SL L R} $threshold]] {
      if { [[ord::get_db] findMaster $stem$faster] ne "NULL" } {
        lappend found [list $stem$faster [lindex $flavours 0]]
      }
    }
  } else {
    lappend found [list $driver_master [lindex $flavours 0]]
  }
  foreach master [lrange $flavours 1 end] {
    lappend found [list $driver_master $master]
  }
  return $found
}

proc apply_option { driver cell option } {
  lassign $option driver_master buffer_master
  if { $driver ne "" } {
    replace_cell $driver $driver_master
  }
  replace_cell $cell $buffer_master
}

set corner [dict get {fast fast slow slow route slow} $step]
foreach file [exec [file dirname [info script]]/../scripts/liberty_set.sh --no-sram $corner] {
  read_liberty $file
}
read_liberty $::env(MCR_ABSTRACT)/mcr_port_$corner.lib
read_db $results/6_final.odb
set block [ord::get_db_block]

if { $step ne "route" } {
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $::env(MCR_SDC)
  set_propagated_clock [all_clocks]
}

# the option of least delay that brings each endpoint to the target
if { $step eq "fast" } {
  # the endpoints are named before any buffer goes in, which makes the paths stale
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint is_port] } {
      error "hold_buffer.tcl: [get_full_name $endpoint] is an output port, which this step does not buffer"
    }
    lappend names [get_full_name $endpoint]
  }
  set buffers {}
  set index 0
  foreach name $names {
    set endpoint [get_pins $name]
    set before [get_property $endpoint slack_min]
    set driver [sole_driver $endpoint]
    set driver_name [expr { $driver eq "" ? "-" : [get_full_name $driver] }]
    set driver_master [expr { $driver eq "" ? "-" : [get_property $driver ref_name] }]
    set cell [place_buffer $index $name [lindex $flavours 0]]
    set choices [options $driver_master]
    foreach option $choices {
      apply_option $driver $cell $option
      set slack [get_property $endpoint slack_min]
      if { $slack >= $target } {
        break
      }
    }
    lassign $option driver_master buffer_master
    puts [format "hold_buffer.tcl: %s from %.2f to %.2f ps, buffer %s, driver %s %s" $name $before $slack \
      $buffer_master $driver_name $driver_master]
    lappend buffers [list $index $name $buffer_master $driver_name $driver_master [lsearch $choices $option]]
    incr index
  }
  report_worst_slack -min -digits 2
  write_buffers $buffers_file $buffers
  puts "hold_buffer.tcl: [llength $buffers] buffers chosen"
}

# setup at SS through each endpoint, stepping back to options of less delay while it is under the margin
if { $step eq "slow" } {
  set buffers {}
  foreach buffer [read_buffers $buffers_file] {
    lassign $buffer index name buffer_master driver_name driver_master choice
    set pin [get_pins $name]
    set driver [expr { $driver_name eq "-" ? "" : [get_cells $driver_name] }]
    set original [expr { $driver eq "" ? "-" : [get_property $driver ref_name] }]
    set cell [place_buffer $index $name $buffer_master]
    set choices [options $original]
    apply_option $driver $cell [lindex $choices $choice]
    set slack [get_property $pin slack_max]
    while { $slack < $margin && $choice > 0 } {
      incr choice -1
      apply_option $driver $cell [lindex $choices $choice]
      set slack [get_property $pin slack_max]
    }
    if { $slack < $margin } {
      error [format "hold_buffer.tcl: setup into %s is %.2f ps with the option of least delay" $name $slack]
    }
    lassign [lindex $choices $choice] driver_master buffer_master
    puts [format "hold_buffer.tcl: %s with buffer %s, driver %s %s, setup %.2f ps" $name $buffer_master \
      $driver_name $driver_master $slack]
    lappend buffers [list $index $name $buffer_master $driver_name $driver_master $choice]
  }
  report_worst_slack -max -digits 2
  write_buffers $buffers_file $buffers
}

# Only the new buffers move in legalization, and only the wires of their two nets are taken out.
if { $step eq "route" && [llength [read_buffers $buffers_file]] == 0 } {
  puts "hold_buffer.tcl: no buffer to route, the routed database stays as it is"
} elseif { $step eq "route" } {
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach buffer [read_buffers $buffers_file] {
    lassign $buffer index name buffer_master driver_name driver_master
    set cell [place_buffer $index $name $buffer_master]
    if { $driver_name ne "-" } {
      replace_cell [get_cells $driver_name] $driver_master
    }
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        lappend nets [sta::sta_to_db_net $net]
      }
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if { ![string match hold_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold_buffer.tcl: [llength $nets] nets to route"

  # detailed routing, with the flow's arguments
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_buffer_drc.rpt \
    -output_maze $results/maze.log {*}$arguments -verbose 1
  if { ![design_is_routed] } {
    error "hold_buffer.tcl: nets left unrouted"
  }
  set stream [open $::env(REPORTS_DIR)/6_hold_buffer_drc.rpt]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  if { $violations > 0 } {
    error "hold_buffer.tcl: detailed routing left $violations violations"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_hold_buffer_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # the routed database, netlist, DEF and SPEF, as the flow's final report writes them
  # The DEF is written ahead of the extraction: written after it, it held only 190,000 of the 771,000 lines of wiring,
  # and the GDS streamed from it lacked 41,546 wires and vias (sign-off lvs on mcr_top-16).
  write_db $results/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_final.spef
  puts "hold_buffer.tcl: [llength [read_buffers $buffers_file]] buffers routed"
}
