set block [ord::get_db_block]
set cell $::env(MCR_TRUNK_CELL)
set master [[ord::get_db] findMaster $cell]
if { $master eq "NULL" } {
  error "clock_trunk.tcl: no cell $cell"
}

# partition clock pins, west to east
set pins {}
set root_net ""
foreach entry $::mcr_partition_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm clk] getBBox]
  lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$inst findITerm clk]]
  if { $root_net ne "" && $root_net ne $net_name } {
    error "clock_trunk.tcl: partition clock pins on $root_net and $net_name"
  }
  set root_net $net_name
}
set pins [lsort -integer -index 0 $pins]
if { [llength $pins] != 8 } {
  error "clock_trunk.tcl: expected eight partition clock pins, found [llength $pins]"
}
set root_net [$block findNet $root_net]

proc middle { a b } {
  return [expr { ($a + $b) / 2 }]
}

# One-dimensional H-tree: every node lies midway between the two it drives, so every path from the root to a pin
# has the same length and the same cells.
set leaves [lmap pin $pins { lindex $pin 0 }]
set level2 {}
foreach { a b } $leaves {
  lappend level2 [middle $a $b]
}
set level1 [list [middle {*}[lrange $level2 0 1]] [middle {*}[lrange $level2 2 3]]]
set root [middle {*}$level1]

# The trunk runs in the band's middle row, and each leaf buffer sits in the band's highest row under its pin.
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set pin_y [lindex $pins 0 1]
set trunk_y [expr { [$core yMin] + (($pin_y - [$core yMin]) / $row_height / 2) * $row_height }]
set leaf_y [expr { $pin_y - 3 * $row_height }]

set ::mcr_trunk_count 0
proc trunk_buffer { input x y } {
  set block [ord::get_db_block]
  set index $::mcr_trunk_count
  incr ::mcr_trunk_count
  set inst [odb::dbInst_create $block $::master clktrunk_$index]
  set net [odb::dbNet_create $block clktrunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x - [$::master getWidth] / 2) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $net
}
set ::master $master

# repeaters split each segment into equal spans: level 1 into five, level 2 into two, level 3 is one span
proc trunk_segment { input from to y spans } {
  set net $input
  for { set span 1 } { $span < $spans } { incr span } {
    set net [trunk_buffer $net [expr { $from + ($to - $from) * $span / $spans }] $y]
  }
  return $net
}

set top [trunk_buffer $root_net $root $trunk_y]
set leaf_index 0
foreach node1 $level1 pair [list [lrange $level2 0 1] [lrange $level2 2 3]] {
  set net1 [trunk_buffer [trunk_segment $top $root $node1 $trunk_y 5] $node1 $trunk_y]
  foreach node2 $pair {
    set net2 [trunk_buffer [trunk_segment $net1 $node1 $node2 $trunk_y 2] $node2 $trunk_y]
    foreach leaf [lrange $leaves $leaf_index [expr { $leaf_index + 1 }]] {
      set leaf_net [trunk_buffer $net2 $leaf $leaf_y]
      [lindex $pins $leaf_index 2] connect $leaf_net
      incr leaf_index
    }
  }
}
puts [format "clock_trunk.tcl: %d trunk buffers, root at %.3f um, level-1 nodes %.3f and %.3f um, %.3f um to each pin" \
  $::mcr_trunk_count [ord::dbu_to_microns $root] [ord::dbu_to_microns [lindex $level1 0]] \
  [ord::dbu_to_microns [lindex $level1 1]] [ord::dbu_to_microns [expr { abs($root - [lindex $leaves 0]) }]]]
detailed_placement

# The partitions' registers arrive at the pin's arrival plus the view's own latency, the mean of its earliest and
# latest clock tree path at the slow corner.
proc view_latency { file } {
  set stream [open $file r]
  set state outside
  set type ""
  set values {}
  while { [gets $stream line] >= 0 } {
    if { $state eq "outside" } {
      if { [string match {*pin("clk")*} $line] } {
        set state inside
      }
    } elseif { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> type] } {
    } elseif { $type ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value] } {
      dict set values $type $value
      set type ""
    } elseif { [regexp {^    \}} $line] } {
      break
    }
  }
  close $stream
  if { ![dict exists $values min] || ![dict exists $values max] } {
    error "clock_trunk.tcl: no clock tree paths on the clock pin in $file"
  }
  return [expr { ([dict get $values min] + [dict get $values max]) / 2 * 1e-12 }]
}
set latency [view_latency $::env(MCR_SLOW_VIEW)]

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the slow corner's figure, or the only one in a session of one corner
proc slow_corner { times } {
  if { [dict exists $times slow] } {
    return [dict get $times slow]
  }
  if { [dict size $times] != 1 } {
    error "clock_trunk.tcl: no slow corner among [dict keys $times]"
  }
  return [lindex $times 1]
}
proc slow_mean { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  return [slow_corner $means]
}
proc partition_arrival { pins latency } {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set iterm [lindex $pin 2]
    set name "[[$iterm getInst] getName]/clk"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set sum [expr { $sum + [slow_corner [dict get $times clk]] }]
  }
  return [expr { $sum / [llength $pins] + $latency }]
}
puts [format "clock_trunk.tcl: partition registers at %.1f ps with the tree's root on the port" \
  [expr { [partition_arrival $pins $latency] * 1e12 }]]

# The top's own trees, for clk and axi_clk alike, hang from their ports behind a copy of one root-to-pin path of the
# trunk: the same cells driving the same spans of wire, folded along the band (clk to the east, axi_clk to the west),
# so that it tracks the trunk at every corner.
set spans [list {*}[lrepeat 5 [expr { ($root - [lindex $level1 0]) / 5 }]] \
  {*}[lrepeat 2 [expr { ([lindex $level1 0] - [lindex $level2 0]) / 2 }]] \
  [expr { [lindex $level2 0] - [lindex $leaves 0] }]]
set copy_y [expr { $trunk_y - 2 * $row_height }]
set lines {}
foreach clock {clk axi_clk} direction {1 -1} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set start $::mcr_trunk_count
  set line [trunk_buffer $net $x $copy_y]
  set position $x
  set turn [expr { [llength $spans] / 2 }]
  foreach span $spans index [lsearch -all $spans *] {
    set position [expr { $index < $turn ? $position + $direction * $span : $position - $direction * $span }]
    set line [trunk_buffer $line $position $copy_y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $line
  }
  dict set lines $clock [list $line $x [expr { $::mcr_trunk_count - $start }]]
}

# The partitions' registers are measured only now, with the clock port loaded as it will stay. Measured before the
# copies, with the tree's root on the port beside the trunk, the pins read 44 to 84 ps late.
estimate_parasitics -placement
set target [partition_arrival $pins $latency]
puts [format "clock_trunk.tcl: partition registers at %.1f ps (view latency %.1f ps)" [expr { $target * 1e12 }] \
  [expr { $latency * 1e12 }]]

# Buffers of the trunk's cell beside the port stand for the partitions' own latency, as many as bring the registers'
# mean arrival to that of the partitions' registers at the slow corner.
dict for {clock entry} $lines {
  lassign $entry line x copies
  set count 0
  while { [slow_mean $clock] < $target - 10e-12 && $count < 40 } {
    insert_buffer -buffer_cell $cell -net [$line getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $copy_y]] \
      -buffer_name clkdelay_${clock}_$count -net_name clkdelay_net_${clock}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock_trunk.tcl: %s behind a copy of %d trunk buffers and %d delay buffers, registers at %.1f ps against %.1f ps" \
    $clock $copies $count [expr { [slow_mean $clock] * 1e12 }] [expr { $target * 1e12 }]]
}

# Double spacing on the trunk and its copies, so that the band's other wires couple to neither. Routed without, the
# trunk's west half, beside the AXI4-Lite wires, reached its pins 38 ps after the east half (mcr_top-09). Double width
# as well left 63 Rect Only violations on M4 and M5 where the wide wires meet the partitions' and buffers' pins, which
# the router could not remove (mcr_top-11).
create_ndr -name clock_trunk -spacing {*2}
set ruled 0
foreach net [$block getNets] {
  if { [string match clktrunk_net_* [$net getName]] || [string match clkdelay_net_* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "clock_trunk.tcl: $ruled trunk and delay-line nets at double spacing"
detailed_placement
