# usage: CONGESTION_ODB=<5_1_grt.odb or later> CONGESTION_DUMP=<text> openroad -no_init -exit scripts/congestion_dump.tcl

# OpenROAD sends the Tcl stderr channel to stdout, so messages are written to /dev/stderr itself.
proc fail { message } {
  set channel [open /dev/stderr w]
  puts $channel "congestion_dump.tcl: $message"
  close $channel
  exit 1
}

foreach name {CONGESTION_ODB CONGESTION_DUMP} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(CONGESTION_ODB)] } {
  fail "cannot read $::env(CONGESTION_ODB)"
}
if { ![file isdirectory [file dirname $::env(CONGESTION_DUMP)]] } {
  fail "no folder for $::env(CONGESTION_DUMP)"
}
if { [catch { read_db $::env(CONGESTION_ODB) } message] } {
  fail "$::env(CONGESTION_ODB) is no database: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed, the database must be from global route or later"
  }
}

# routing layers and adjustments
# The floorplan step sources the platform's fastroute.tcl and the database keeps its layer range and adjustments,
# so the router below runs with exactly the flow's settings and none are set here.
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
if { $bottom < 1 || $top < $bottom } {
  fail "$::env(CONGESTION_ODB) holds no signal routing layers (min $bottom, max $top)"
}
set layers {}
for { set level $bottom } { $level <= $top } { incr level } {
  lappend layers [$tech findRoutingLayer $level]
}

# global route again, with the flow's iterations
# Timing is not loaded, so the router takes no net as critical (GRT-0300), where the flow's own run did.
if { [catch { global_route -allow_congestion -congestion_iterations 30 } message] } {
  fail "global route stopped: $message"
}

# gui::dump_heatmap stays empty without the GUI, so the router's gcell usage and capacity are read from the
# database, where its Routing Congestion map takes them from. Usage includes the tracks that blockages and the
# layer adjustment take away.
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  fail "the router left no gcell grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]

if { [catch { open $::env(CONGESTION_DUMP) w } out] } {
  fail "cannot write $::env(CONGESTION_DUMP): $out"
}
puts $out "database $::env(CONGESTION_ODB)"
puts $out "units [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer $layers {
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getLayerAdjustment]"
}
puts $out "gridx [llength $columns] [join $columns]"
puts $out "gridy [llength $rows] [join $rows]"

set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr macros
}
puts $out "macros $macros"

# gcells: worst direction as the GUI sums it, worst layer, then usage and capacity of each layer
# A gcell with usage on a layer or direction without tracks is written as 99 times full.
set gcells 0
for { set row 0 } { $row < [llength $rows] } { incr row } {
  for { set column 0 } { $column < [llength $columns] } { incr column } {
    set line ""
    set used(HORIZONTAL) 0
    set used(VERTICAL) 0
    set tracks(HORIZONTAL) 0
    set tracks(VERTICAL) 0
    set worst_layer 0.0
    foreach layer $layers {
      set usage [expr { int([$grid getUsage $layer $column $row]) }]
      set capacity [expr { int([$grid getCapacity $layer $column $row]) }]
      append line " $usage $capacity"
      set direction [$layer getDirection]
      incr used($direction) $usage
      incr tracks($direction) $capacity
      if { $capacity > 0 } {
        set worst_layer [expr { max($worst_layer, double($usage) / $capacity) }]
      } elseif { $usage > 0 } {
        set worst_layer 99.0
      }
    }
    set worst_direction 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if { $tracks($direction) > 0 } {
        set worst_direction [expr { max($worst_direction, double($used($direction)) / $tracks($direction)) }]
      } elseif { $used($direction) > 0 } {
        set worst_direction 99.0
      }
    }
    puts $out [format "gcell %d %d %.4f %.4f%s" $column $row $worst_direction $worst_layer $line]
    incr gcells
  }
}
puts $out "gcells $gcells"
close $out
puts "congestion_dump.tcl: wrote $::env(CONGESTION_DUMP), $gcells gcells on [llength $layers] layers, $macros macros"
