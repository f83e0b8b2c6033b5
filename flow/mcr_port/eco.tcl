# ECO on the routed partition, run by 'make run' of the flow with FLOW_VARIANT=eco. It reads the base variant's
# 6_final.odb (copied to 6_0_base.odb) and writes 6_1_fill.odb for the flow's final report and GDS.
#
# Sign-off found five input ports whose hold at FF in shift mode misses by up to 3.3 ps on the routed base (run
# mcr_port-07), because shift mode lets an input change right at the clock's mean arrival. They are mended in shift
# mode, which holds the inputs to their tighter window.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# Both misses are at the fast corner, which is read alone, as sign-off times each corner alone. With the slow corner
# loaded too, the session found no hold miss. Its own extraction still reads hold about 6 ps better than sign-off's,
# hence the margin of 12 ps.
foreach file $::env(FAST_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_0_base.odb

set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_0_base.spef

puts "eco.tcl: before"
report_worst_slack -min
report_tns -min

# cells as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Hold is mended only where the path starts at an input port, one buffer at a time on the register's data pin. Three
# earlier rounds, with repair_design for the slew misses and a general hold repair, all stopped in detailed routing
# on the SI pin of a packer flop far from the new cells, which had no access point left (DRT-1231). The slew misses
# are left open.
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 12 -group_path_count 200 -endpoint_path_count 1] {
    if { [get_property [get_property $path startpoint] is_port] } {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  set index 0
  foreach pin [lsort -unique $pins] {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
    incr index
  }
  puts "eco.tcl: round $round, [llength [lsort -unique $pins]] input paths given a hold buffer"
}

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that they keep their
# routed wires. The new and resized cells keep a site clear on each side. That was tried against DRT-1231 and did not
# cure it, and is kept only because it leaves the neighbours' pins as they were.
set kept {}
set moving {}
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend moving [$inst getName]
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps a net's old wires, so every net on a new, moved or resized cell is routed again. A detailed route
# of the changed nets alone stopped on a pin of an untouched neighbour that had lost its access (DRT-1231), so the nets
# of every cell within 2 um of a changed one are routed again too.
set changed {}
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state } {
    lappend changed $inst
  }
}
set reach [ord::microns_to_dbu 2.0]
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach other $changed {
    set near [$other getBBox]
    if { [$box xMin] > [$near xMax] + $reach || [$box xMax] < [$near xMin] - $reach
         || [$box yMin] > [$near yMax] + $reach || [$box yMax] < [$near yMin] - $reach } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
# This flop's SI pin lost its access point in every earlier round, far from any changed cell, so its nets are routed
# again too.
set blocked [list {u_packer.held\[116\]$_DFFE_PP_}]
foreach inst [$block getInsts] {
  if { [$inst getName] ni $blocked } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
  puts "eco.tcl: nets of [$inst getName] routed again"
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: [llength $changed] cells changed, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "eco.tcl: after, placement parasitics on the changed nets"
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
