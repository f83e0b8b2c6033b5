# MCR_SWAP_STEP picks the session: balance evens the clock trunk's two halves, fast chooses the swaps, slow takes back
# those that setup cannot afford, apply writes the routed database with them.
# The flow repairs hold at both corners in one session, where the generated axi_clk and the input budgets take the
# slow corner's clock latency at the fast one too, so sign-off, one corner at a time, found 19 hold misses at FF of up
# to 3.8 ps (mcr_top-13). A cell on each failing path is moved to the next slower threshold voltage. The three
# flavours share one layout and pin shapes, so no wire changes.
set step $::env(MCR_SWAP_STEP)
if { $step ni {balance fast slow apply} } {
  error "hold_swap.tcl: MCR_SWAP_STEP is '$step', not balance, fast, slow or apply"
}
set results $::env(RESULTS_DIR)
set swaps_file $results/6_hold_swaps.tsv
set trunk_file $results/6_trunk_swaps.tsv

proc read_swaps { path } {
  set swaps {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if { $line ne "" } {
      lassign [split $line \t] inst master
      dict set swaps $inst $master
    }
  }
  close $stream
  return $swaps
}

proc write_swaps { path swaps } {
  set stream [open $path w]
  dict for {inst master} $swaps {
    puts $stream "$inst\t$master"
  }
  close $stream
}

proc swap_cell { block inst_name master_name } {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "hold_swap.tcl: no instance $inst_name or master $master_name"
  }
  $inst swapMaster $master
}

# the flavour of a cell one step slower (1) or faster (-1), or nothing
proc flavour { master_name step } {
  set order {SL L R}
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem threshold] } {
    return ""
  }
  set index [expr { [lsearch $order $threshold] + $step }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set name $stem[lindex $order $index]
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    return ""
  }
  return $name
}

# the buffer that drives a partition's clock pin alone
proc partition_clock_buffer { partition } {
  set pin [get_pins -quiet $partition/clk]
  if { $pin eq "" } {
    return ""
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 || [llength [get_pins -of_objects $net]] != 2 } {
    return ""
  }
  return [get_cells -of_objects $driver]
}

if { $step ne "apply" } {
  set corner [dict get {balance slow fast fast slow slow} $step]
  foreach file [exec [file dirname [info script]]/../scripts/liberty_set.sh --no-sram $corner] {
    read_liberty $file
  }
  read_liberty $::env(MCR_ABSTRACT)/mcr_port_$corner.lib
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $::env(MCR_SDC)
  set_propagated_clock [all_clocks]
  if { $step ne "balance" } {
    dict for {name master} [read_swaps $trunk_file] {
      replace_cell [get_cells $name] $master
    }
  }
}

# The trunk is drawn symmetric, but once routed its west half reached the west partitions' clock pins about 20 ps after
# the east half reached the east ones at SS (mcr_top-14: 300 against 280 ps), from 1 to 2 fF more on each of its 52 um
# spans. The buffers that the four partitions of a half share move, one at a time from the root and taking the halves in
# turn, to the next faster flavour in the later half and to the next slower one in the earlier half, while each swap
# narrows the gap. The halves thus meet near their mean, to which the top's own trees were matched. The flavours share
# one layout and pin shapes, so no wire changes.
proc trunk_chain { pin } {
  set chain {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match clktrunk_* [get_full_name $cell]] } {
      break
    }
    lappend chain [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $chain
}

if { $step eq "balance" } {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "mcr_port" } {
      lappend partitions [list [lindex [$inst getLocation] 0] [$inst getName]]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
  if { [llength $partitions] != 8 } {
    error "hold_swap.tcl: expected eight partitions, found [llength $partitions]"
  }
  set halves [list west [lrange $partitions 0 3] east [lrange $partitions 4 7]]
  # the trunk buffers that all four partitions of a half share and the other half does not, root first
  set shared {}
  dict for {half members} $halves {
    set common ""
    foreach partition $members {
      set chain [lreverse [trunk_chain [get_pins $partition/clk]]]
      if { [llength $chain] == 0 } {
        error "hold_swap.tcl: no trunk buffer drives $partition/clk"
      }
      set common [expr { $common eq "" ? $chain : [lmap cell $common { expr { $cell in $chain ? $cell : [continue] } }] }]
    }
    dict set shared $half $common
  }
  foreach cell [dict get $shared west] {
    if { $cell in [dict get $shared east] } {
      dict set shared west [lsearch -all -inline -not -exact [dict get $shared west] $cell]
      dict set shared east [lsearch -all -inline -not -exact [dict get $shared east] $cell]
    }
  }
  proc half_mean { members } {
    set sum 0.0
    foreach partition $members {
      set sum [expr { $sum + [get_property [get_pins $partition/clk] arrival_max_rise] }]
    }
    return [expr { $sum / [llength $members] }]
  }
  proc gap { halves } {
    return [expr { [half_mean [dict get $halves west]] - [half_mean [dict get $halves east]] }]
  }
  set target 3.0
  set swaps {}
  set gap [gap $halves]
  puts [format "hold_swap.tcl: trunk halves at SS: west %.1f ps, east %.1f ps, gap %.1f ps; shared buffers west %s, east %s" \
    [half_mean [dict get $halves west]] [half_mean [dict get $halves east]] $gap [dict get $shared west] \
    [dict get $shared east]]
  set late [expr { $gap > 0 ? "west" : "east" }]
  set early [expr { $gap > 0 ? "east" : "west" }]
  set moves {}
  foreach faster [dict get $shared $late] slower [dict get $shared $early] {
    if { $faster ne "" } {
      lappend moves [list $faster -1]
    }
    if { $slower ne "" } {
      lappend moves [list $slower 1]
    }
  }
  foreach move $moves {
    if { abs($gap) <= $target } {
      break
    }
    lassign $move cell direction
    set old [get_property [get_cells $cell] ref_name]
    set master [flavour $old $direction]
    if { $master eq "" } {
      continue
    }
    replace_cell [get_cells $cell] $master
    set new_gap [gap $halves]
    if { abs($new_gap) >= abs($gap) } {
      replace_cell [get_cells $cell] $old
      puts [format "hold_swap.tcl: %s to %s would leave a gap of %.1f ps; kept at %s" $cell $master $new_gap $old]
      break
    }
    puts [format "hold_swap.tcl: %s to %s, gap %.1f ps" $cell $master $new_gap]
    dict set swaps $cell $master
    set gap $new_gap
  }
  foreach partition $partitions {
    puts [format "hold_swap.tcl: %s/clk at %.1f ps" $partition [get_property [get_pins $partition/clk] arrival_max_rise]]
  }
  write_swaps $trunk_file $swaps
  puts "hold_swap.tcl: [dict size $swaps] trunk buffers moved to another flavour, gap [format %.1f $gap] ps"
}

# hold at FF, a swap on each failing path a round, nearest the endpoint first
# The target lies 3 ps above sign-off's bar for the difference between this session's parasitics and sign-off's.
if { $step eq "fast" } {
  set target 3.0
  set swaps {}
  for { set round 0 } { $round < 8 } { incr round } {
    set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
    puts "hold_swap.tcl: round $round, [llength $paths] endpoints under $target ps, worst [format %.2f \
      [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 0 }]] ps"
    set changed 0
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if { [get_full_name $inst] in $cells } {
          continue
        }
        lappend cells [get_full_name $inst]
      }
      foreach name [lreverse $cells] {
        set master [flavour [get_property [get_cells $name] ref_name] 1]
        if { $master ne "" } {
          replace_cell [get_cells $name] $master
          dict set swaps $name $master
          incr changed
          break
        }
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  # A path into a partition with nothing left to slow is mended at the capture instead: the trunk buffer that drives
  # that partition's clock pin alone moves to the next faster flavour, which clocks the partition about 2 ps earlier
  # at FF (scan_in[3] into u_port0 in mcr_top-13). The slow session checks the setup that this takes from the
  # partition's inputs.
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint is_port] } {
      continue
    }
    set partition [get_cells -of_objects $endpoint]
    if { [get_property $partition ref_name] ne "mcr_port" } {
      continue
    }
    set buffer [partition_clock_buffer [get_full_name $partition]]
    if { $buffer eq "" || [dict exists $swaps [get_full_name $buffer]] } {
      continue
    }
    set master [flavour [get_property $buffer ref_name] -1]
    if { $master ne "" } {
      replace_cell $buffer $master
      dict set swaps [get_full_name $buffer] $master
      puts "hold_swap.tcl: [get_full_name $buffer] to $master, the clock of [get_full_name $partition]"
    }
  }
  report_worst_slack -min -digits 2
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    puts [format "hold_swap.tcl: left at %.2f ps, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  write_swaps $swaps_file $swaps
  puts "hold_swap.tcl: [dict size $swaps] cells moved to another flavour"
}

# setup at SS through each swapped cell
if { $step eq "slow" } {
  set margin 10.0
  set swaps [read_swaps $swaps_file]
  dict for {name master} $swaps {
    replace_cell [get_cells $name] $master
  }
  set kept {}
  dict for {name master} $swaps {
    set worst ""
    set partition [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects \
      [get_pins -of_objects [get_cells $name] -filter "direction == output"]] -filter "direction == input"]]
    if { [llength $partition] == 1 && [get_property $partition ref_name] eq "mcr_port" } {
      set paths [find_timing_paths -path_delay max -to [get_pins -of_objects $partition -filter "direction == input"] \
        -group_path_count 1]
      if { [llength $paths] > 0 } {
        set worst [get_property [lindex $paths 0] slack]
      }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
        set worst $slack
      }
    }
    if { $worst ne "" && $worst < $margin } {
      puts "hold_swap.tcl: $name kept at its flavour, setup [format %.2f $worst] ps through it"
      continue
    }
    dict set kept $name $master
  }
  report_worst_slack -max -digits 2
  write_swaps $swaps_file $kept
  puts "hold_swap.tcl: [dict size $kept] of [dict size $swaps] swaps kept"
}

# the routed database and its netlist and DEF, as the flow's final report writes them
if { $step eq "apply" } {
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set swaps [dict merge [read_swaps $trunk_file] [read_swaps $swaps_file]]
  dict for {name master} $swaps {
    swap_cell $block $name $master
  }
  write_db $results/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/6_final.def
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
  puts "hold_swap.tcl: [dict size $swaps] swaps written to the routed database"
}
