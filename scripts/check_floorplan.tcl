set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "$root/build/flow/mcr_port/results/asap7/mcr_port/base/3_place.odb" }]
set config_file [expr { [info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) :
  "$root/flow/mcr_port/config.mk" }]

# The outline holds 53% of the routed area. A placed database still lacks the tree and the hold buffers, about 10% of
# its cell area (mcr_port-09: 49.3% placed, 53.1% routed), hence the wider margin below.
set target_utilization 53.0
set utilization_below 5.0
set utilization_above 7.0
set halo 2.0
set channel_low 8.0
set channel_high 12.0
set top_layer M6

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass { message } {
  puts "ok   $message"
}
proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# flow settings
proc read_settings { path } {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting { name } {
  global settings
  if { [dict exists $settings $name] } {
    return [dict get $settings $name]
  }
  return ""
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# drivers are traced back through buffers, which the resizer puts on ports and wide nets
proc source_of { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# loads of a net, seen through buffers
proc loads_of { net } {
  set loads {}
  set nets [list $net]
  for { set depth 0 } { $depth < 16 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          lappend loads [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend next $output
          }
        } else {
          lappend loads [list [[$iterm getMTerm] getName] $inst]
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc run_checks { } {
  global odb_file config_file settings target_utilization utilization_below utilization_above
  global halo channel_low channel_high top_layer

  set settings [read_settings $config_file]
  if { [[ord::get_db] getChip] == "NULL" } {
    read_db $odb_file
  } else {
    set odb_file "the database given with -db"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "database $odb_file"
  puts "outline [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"

  # outline
  set outline [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
  set planned {}
  foreach value [setting DIE_AREA] {
    lappend planned [expr { double($value) }]
  }
  if { [llength $planned] != 4 || abs([lindex $planned 2] - [lindex $outline 2]) > 0.001 ||
       abs([lindex $planned 3] - [lindex $outline 3]) > 0.001 } {
    fail "outline $outline differs from DIE_AREA '[setting DIE_AREA]'"
  } else {
    pass "outline matches DIE_AREA"
  }

  # routing layers
  if { [setting MAX_ROUTING_LAYER] != $top_layer } {
    fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
  } else {
    pass "MAX_ROUTING_LAYER $top_layer"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
          incr high_shapes
        }
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      foreach shape [$wire getShapes] {
        if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
          incr high_shapes
        }
      }
    }
  }
  if { $high_shapes > 0 } {
    fail "$high_shapes wire shapes above $top_layer"
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if { $bterm != "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if { [lsort -unique $layers] != $top_layer } {
      fail "$net pins on '[lsort -unique $layers]', not $top_layer only"
    } else {
      pass "$net pins on $top_layer"
    }
  }

  # utilization
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] } {
      set cell_area [expr { $cell_area + $area }]
    }
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set low [expr { $target_utilization - $utilization_below }]
  set high [expr { $target_utilization + $utilization_above }]
  set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if { $utilization < $low || $utilization > $high } {
    fail "$report, outside $low to $high%"
  } else {
    pass $report
  }
  if { $unplaced > 0 } {
    fail "$unplaced instances not placed"
  }

  # supplies and legality
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      fail "$net does not reach every instance: $message"
    } else {
      pass "$net reaches every instance"
    }
  }
  if { [catch { check_placement } message] } {
    fail "placement is not legal: $message"
  } else {
    pass "placement legal"
  }

  # SRAM row
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
      lappend srams [list [$inst getName] $inst]
    }
  }
  set srams [lsort -index 0 -dictionary $srams]
  if { [llength $srams] != 4 } {
    fail "[llength $srams] fakeregfile_128x64 instead of 4"
    return
  }
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set expected_orient {R0 MY R0 MY}
  set expected_side {west east west east}
  set boxes {}
  foreach entry $srams orient $expected_orient side $expected_side {
    lassign $entry name inst
    set box [$inst getBBox]
    lappend boxes $box
    set where "$name at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
    if { [$inst getOrient] != $orient } {
      fail "$where: orientation is not $orient"
    }
    if { ![$inst isFixed] } {
      fail "$where: status [$inst getPlacementStatus], not fixed"
    }
    set gap [microns [expr { [$box yMin] - [$core yMin] }]]
    if { $gap < 0 || $gap >= $row_height } {
      fail "$where: not flush with the core's south edge (gap $gap um)"
    }

    # pin edge from the signal pins' mean position
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
        set pin_box [$iterm getBBox]
        set sum [expr { $sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
        incr count
      }
    }
    set centre [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set pin_side [expr { $sum / $count < $centre ? "west" : "east" }]
    if { $pin_side != $side } {
      fail "$where: pins face $pin_side, not $side"
    } else {
      pass "$where, pins $pin_side"
    }
  }
  lassign $boxes box0 box1 box2 box3
  if { [$box0 xMax] != [$box1 xMin] || [$box2 xMax] != [$box3 xMin] } {
    fail "SRAM pairs do not stand back to back"
  } else {
    pass "SRAM pairs back to back"
  }
  set channel [microns [expr { [$box2 xMin] - [$box1 xMax] }]]
  if { $channel < $channel_low || $channel > $channel_high } {
    fail "channel between the inner pair is $channel um, outside $channel_low to $channel_high"
  } else {
    pass "channel between the inner pair $channel um"
  }
  set west_room [microns [expr { [$box0 xMin] - [$core xMin] }]]
  set east_room [microns [expr { [$core xMax] - [$box3 xMax] }]]
  if { $west_room < 4 * $halo || $east_room < 4 * $halo } {
    fail "outer SRAM pins face too little room ($west_room and $east_room um)"
  }

  # keep-outs: no row and no cell within the halo
  set halo_dbu [ord::microns_to_dbu $halo]
  set keepouts {}
  foreach box $boxes {
    lappend keepouts [list [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
      [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]]
  }
  set row_hits 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set rect [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    foreach keepout $keepouts {
      if { [overlaps $rect $keepout] } {
        incr row_hits
      }
    }
  }
  set cell_hits {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set inst_box [$inst getBBox]
    set rect [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    foreach keepout $keepouts {
      if { [overlaps $rect $keepout] } {
        lappend cell_hits [$inst getName]
      }
    }
  }
  if { $row_hits > 0 } {
    fail "$row_hits rows reach into an SRAM halo of $halo um"
  }
  if { [llength $cell_hits] > 0 } {
    fail "[llength $cell_hits] cells in an SRAM halo of $halo um, first [lindex $cell_hits 0]"
  }
  if { $row_hits == 0 && [llength $cell_hits] == 0 } {
    pass "SRAM halos of $halo um free of rows and cells"
  }

  # pin sides
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      fail "port $name has no pin"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box xMax] == [$die xMax] } {
      set side east
    } elseif { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box yMax] == [$die yMax] } {
      set side north
    } elseif { [$box yMin] == [$die yMin] } {
      set side south
    } else {
      set side inside
    }
    dict set sides $name [list $side $layer $x $y]
  }
  set rules {
    {fan_in_*  east  M4}
    {ret_out_* east  M4}
    {fan_out_* west  M4}
    {ret_in_*  west  M4}
    {eg_*      north M5}
    {cr_*      north M5}
    {clk       south M5}
    {rst_n     south M5}
    {test_mode south M5}
    {scan_*    south M5}
  }
  set misplaced 0
  dict for {name place} $sides {
    lassign $place side layer x y
    set rule ""
    foreach candidate $rules {
      if { [string match [lindex $candidate 0] $name] } {
        set rule $candidate
        break
      }
    }
    if { $rule == "" } {
      fail "port $name belongs to no interface"
      incr misplaced
    } elseif { $side != [lindex $rule 1] || $layer != [lindex $rule 2] } {
      fail "port $name on the $side edge ($layer), not [lindex $rule 1] ([lindex $rule 2])"
      incr misplaced
    } elseif { $side == "south" } {
      foreach box $boxes {
        if { $x > [$box xMin] - $halo_dbu && $x < [$box xMax] + $halo_dbu } {
          fail "port $name lies under an SRAM"
          incr misplaced
        }
      }
    }
    if { [regexp {^(fan_out_|ret_in_)(.*)$} $name -> prefix rest] } {
      set twin [expr { $prefix == "fan_out_" ? "fan_in_$rest" : "ret_out_$rest" }]
      if { ![dict exists $sides $twin] || [lindex [dict get $sides $twin] 3] != $y } {
        fail "port $name is not level with $twin"
        incr misplaced
      }
    }
  }
  if { $misplaced == 0 } {
    pass "[dict size $sides] signal pins on their interface's edge, lane pins level with their twins"
  }

  # scan
  set scan 0
  set plain {}
  set loose 0
  set first_stages {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF[HL]x} $master] } {
      incr scan
      if { [source_of [$inst findITerm SE]] != "scan_en" } {
        incr loose
      }
    } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
      if { [source_of [$inst findITerm D]] == "rst_n" } {
        lappend first_stages [$inst getName]
      } else {
        lappend plain "[$inst getName] ($master)"
      }
    }
  }
  if { $scan == 0 } {
    fail "no scan flops"
  }
  if { [llength $plain] > 0 } {
    fail "[llength $plain] flops without scan outside the reset synchronizer, first [lindex $plain 0]"
  }
  if { $loose > 0 } {
    fail "$loose scan flops whose SE is not driven from scan_en"
  }
  if { [llength $first_stages] != 1 } {
    fail "[llength $first_stages] flops sample rst_n, expected the synchronizer's first stage alone"
  }
  if { $scan > 0 && [llength $plain] == 0 && $loose == 0 && [llength $first_stages] == 1 } {
    pass "$scan scan flops on scan_en, one plain flop: [lindex $first_stages 0]"
  }

  # chains from scan_in to scan_out
  set chained 0
  set lengths {}
  set visited [dict create]
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while { $end == "" } {
      set flops {}
      set ports {}
      foreach load [loads_of $net] {
        lassign $load pin target
        if { $pin == "SI" } {
          lappend flops $target
        } elseif { $pin == "port" } {
          lappend ports $target
        }
      }
      if { [llength $flops] == 1 && ![dict exists $visited [[lindex $flops 0] getName]] } {
        set flop [lindex $flops 0]
        dict set visited [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
      } elseif { [llength $flops] == 0 && "scan_out\[$chain\]" in $ports } {
        set end port
      } else {
        set end "broken after $length flops ([llength $flops] scan inputs, ports '$ports')"
      }
    }
    lappend lengths $length
    if { $end != "port" } {
      fail "chain $chain from scan_in\[$chain\] is $end"
    } else {
      incr chained $length
    }
  }
  if { [llength $lengths] != 4 } {
    fail "[llength $lengths] scan chains instead of 4"
  }
  if { $chained != $scan } {
    fail "chains hold $chained of $scan scan flops"
  } elseif { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
    fail "chain lengths $lengths differ by more than one"
  } else {
    pass "chains of $lengths scan flops from scan_in to scan_out"
  }

  if { [lsearch [setting DONT_USE_CELLS] DFFHQx4*] < 0 } {
    fail "DONT_USE_CELLS does not keep DFFHQx4 out of synthesis"
  }
}

if { [catch { run_checks } message] } {
  puts "FAIL check could not run: $message"
  exit 1
}
if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
