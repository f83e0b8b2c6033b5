source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# MCR_ECO_STEP picks the session: slow, then fast, then route; or slew alone, then route. slew mends only the nets
# over a slew or capacitance limit, at FF, and route then starts from its database (MCR_ECO_FROM=slew).
set step $::env(MCR_ECO_STEP)
set from [expr { [info exists ::env(MCR_ECO_FROM)] ? $::env(MCR_ECO_FROM) : "fast" }]
if { $from ni {fast slew} } {
  error "eco.tcl: MCR_ECO_FROM is '$from', not fast or slew"
}
set files [dict create slow {6_0_base.odb 6_0_slow.odb} fast {6_0_slow.odb 6_0_fast.odb} \
  slew {6_0_base.odb 6_0_slew.odb} route [list 6_0_$from.odb 6_1_fill.odb]]
if { ![dict exists $files $step] } {
  error "eco.tcl: MCR_ECO_STEP is '$step', not slow, fast, slew or route"
}
lassign [dict get $files $step] input output
set corner [dict get {slow SLOW fast FAST slew FAST route {}} $step]

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# nets with a pin over the Liberty or SDC slew and capacitance limits
proc limit_nets { report } {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] } {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
      dict set nets [$net getName] $net
    }
  }
  close $stream
  return $nets
}

# repair_design on the given nets alone, split at a wire length bound, with every other net held
proc repair_nets { block nets bound } {
  if { [dict size $nets] == 0 } {
    return
  }
  estimate_parasitics -placement
  set held {}
  foreach net [$block getNets] {
    if { ![$net isDoNotTouch] && ![dict exists $nets [$net getName]] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -max_wire_length $bound -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
}

if { $step ne "route" } {
  # one corner a session, as sign-off times them
  foreach file $::env(${corner}_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(RESULTS_DIR)/$input
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The SPEF is read before the SDC, because the port budgets take the registers' mean clock arrival when the SDC is
  # read. The fast step reads the routed SPEF too, so the nets that the slow step changed are timed without wires.
  read_spef $::env(RESULTS_DIR)/6_0_base.spef
  set ::clock_tree_built 1

  # The SDC's flow mode leaves scan_en free and takes the shift mode's input minimum, so it times both sign-off modes
  # at once. Mode shift itself holds the clock gates' SE at 1, where OpenSTA passes no clock edge with the kit's
  # Liberty, and its hold then read 12 ps better than sign-off's.
  read_sdc $::env(MCR_SDC)
  set_dont_use $::env(DONT_USE_CELLS)

  # Both repairs aim at the flow's hold margin, because routing every net anew moves slack by a few ps (FF hold from
  # 10.1 to 7.4 ps in mcr_port-10).
  set margin $::env(HOLD_SLACK_MARGIN)

  puts "eco.tcl: $step, as routed"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators

  remove_fillers
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental

  # setup, by sizing alone
  if { $step eq "slow" } {
    repair_timing -setup -setup_margin $margin -sequence sizeup,vt_swap -skip_last_gasp -verbose
  }

  # hold, a buffer on each failing endpoint a round
  if { $step eq "fast" } {
    for { set round 0 } { $round < 8 } { incr round } {
      set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
                   -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        break
      }
      set index 0
      foreach path $paths {
        set pin [get_property $path endpoint]
        if { [get_property $pin is_port] } {
          set load [get_ports [get_full_name $pin]]
          set box [[$block findBTerm [get_full_name $pin]] getBBox]
        } else {
          set load $pin
          set box [[sta::sta_to_db_pin $pin] getBBox]
        }
        set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $load -location [list $x $y] \
          -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
        incr index
      }
      puts "eco.tcl: hold round $round, $index endpoints under $margin ps buffered"
    }
  }

  puts "eco.tcl: $step, after the edits (new nets without wires)"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2

  # slew and capacitance
  # The placement estimate reads long nets far below their routed RC (in the partition a 96-load net at 148 ps against
  # 331 ps at FF), so repair_design finds nothing on them. The violating nets are taken from the SPEF instead and split by a wire
  # length bound, with every other net held. 15 um cut that net into five.
  set nets [limit_nets $::env(REPORTS_DIR)/6_eco_${step}_limits.rpt]
  puts "eco.tcl: [dict size $nets] nets over a slew or capacitance limit: [dict keys $nets]"

  # A long wire on a failing setup path is split as well, at its own bound. A port has no slew limit in the SDC, so the
  # flow's repairs left the 480 um wire to s_axi_rdata[24] without a repeater, and sizing alone cannot mend it
  # (mcr_top-11).
  set long_wire 120
  set long_nets {}
  if { $step eq "slow" } {
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if { $net eq "NULL" } {
          continue
        }
        set box [$net getTermBBox]
        set length [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
        if { $length > $long_wire } {
          dict set long_nets [$net getName] $net
          puts "eco.tcl: [$net getName] on a failing path spans [format %.1f $length] um"
        }
      }
    }
  }

  repair_nets $block $nets 15
  repair_nets $block $long_nets $long_wire

  # legalization of the new and resized cells alone
  set kept {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst] } {
      incr changed
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco.tcl: $changed cells new or resized"

  # the nets on the new, resized or moved cells, whose wires the route step takes out
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] 1
      }
    }
  }
  set stream [open $::env(RESULTS_DIR)/6_0_${step}_nets.txt w]
  puts $stream [join [lsort [dict keys $touched]] \n]
  close $stream
  puts "eco.tcl: [dict size $touched] nets touched"

  global_route -end_incremental

  # the final report times the ECO with this SDC
  if { $step in {fast slew} } {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  }
  write_db $::env(RESULTS_DIR)/$output
}

if { $step eq "route" } {
  read_db $::env(RESULTS_DIR)/$input
  set block [ord::get_db_block]

  # MCR_ECO_WIRES picks the wires taken out. With "touched", those of the nets on the cells that the two sessions
  # added, resized or moved; the rest stay as routed. With "all", the wires of every net but the supplies, and the
  # nets are routed again from their guides as in the flow's own detailed routing: started on the routed wires, the
  # router stopped with DRT-1231 on pins of untouched flops in its second or third pass, although its pin access
  # equalled the flow's (mcr_port-08, mcr_port-10), so the make rule falls back to "all" when "touched" fails.
  set wires [expr { [info exists ::env(MCR_ECO_WIRES)] ? $::env(MCR_ECO_WIRES) : "all" }]
  if { $wires eq "touched" } {
    set names {}
    foreach session [expr { $from eq "slew" ? {slew} : {slow fast} }] {
      set stream [open $::env(RESULTS_DIR)/6_0_${session}_nets.txt]
      foreach name [split [read $stream] \n] {
        if { $name ne "" } {
          dict set names $name 1
        }
      }
      close $stream
    }
    set selected {}
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "eco.tcl: touched net $name not found"
      }
      lappend selected $net
    }
  } elseif { $wires eq "all" } {
    set selected [$block getNets]
  } else {
    error "eco.tcl: MCR_ECO_WIRES is '$wires', not touched or all"
  }
  set count 0
  foreach net $selected {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco.tcl: wires of $count nets destroyed ($wires), [llength [$block getNets]] nets in all"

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
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments -verbose 1 -drc_report_iter_step 5
  if { ![design_is_routed] } {
    error "eco.tcl: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$output
}
