set block [ord::get_db_block]
set db [ord::get_db]

# the top's own chains
if { [$block getName] == "mcr_top" } {
  set chain_ports {32 33 34 35}
} else {
  set chain_ports {0 1 2 3}
}
set reset_ports {rst_n axi_rst_n}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# input port behind buffers and clock gates
proc scan_root_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# ties and buffers left without a load
proc scan_sweep { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        return
      }
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The west half of a strip is walked up and the east half down, in bands, so that a chain starts and ends at
# the edge that holds its pins.
proc scan_serpentine { flops from_south } {
  set count [llength $flops]
  if { $count < 2 } {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { $count / 2 }]
  set ordered {}
  set sides [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]]
  foreach side $sides upward [list $from_south [expr { !$from_south }]] {
    if { [llength $side] == 0 } {
      continue
    }
    set y_low [tcl::mathfunc::min {*}[lmap flop $side { lindex $flop 2 }]]

    # A band of sqrt(3 A / n) keeps the sum of the steps within and between bands near its minimum. A counts only
    # the 5 um tiles that hold flops, since at the top the flops ring the partitions.
    set tiles [dict create]
    foreach flop $side {
      dict set tiles "[expr { [lindex $flop 1] / 5000 }] [expr { [lindex $flop 2] / 5000 }]" 1
    }
    set area [expr { [dict size $tiles] * 5000.0 * 5000.0 }]
    set band [expr { max(270, int(sqrt(3.0 * $area / [llength $side]))) }]
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr { ([lindex $flop 2] - $y_low) / $band }] $flop
    }
    set rows [lsort -integer [dict keys $bands]]
    if { !$upward } {
      set rows [lreverse $rows]
    }
    set forward 1
    foreach row $rows {
      set members [lsort -integer -index 1 [dict get $bands $row]]
      if { !$forward } {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
      set forward [expr { !$forward }]
    }
  }
  return $ordered
}

proc scan_length { chain } {
  set total 0
  for { set i 1 } { $i < [llength $chain] } { incr i } {
    set a [lindex $chain [expr { $i - 1 }]]
    set b [lindex $chain $i]
    set total [expr { $total + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) }]
  }
  return $total
}

# ports
set chain_count [llength $chain_ports]
set port_x {}
set port_y {}
foreach index $chain_ports {
  set scan_in($index) [$block findBTerm "scan_in\[$index\]"]
  set scan_out($index) [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in($index) == "NULL" || $scan_out($index) == "NULL" } {
    utl::error FLW 830 "scan stitch: no port scan_in/scan_out\[$index\]"
  }
  set net [$scan_in($index) getNet]
  if { $net != "NULL" && [llength [$net getITerms]] > 0 } {
    utl::error FLW 831 "scan stitch: scan_in\[$index\] is already connected; stitch a database only once"
  }
  if { [llength [$scan_in($index) getBPins]] == 0 } {
    utl::error FLW 832 "scan stitch: scan_in\[$index\] has no pin location"
  }
  lappend port_x [lindex [scan_port_center $scan_in($index)] 0]
  lappend port_y [lindex [scan_port_center $scan_in($index)] 1]
}

# scan flops and their clock domains
set domain_flops [dict create]
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    lappend excluded [$inst getName]
  }
  if { ![string match SDF* $master_name] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 833 "scan stitch: [$inst getName] is not placed; run after global placement"
  }
  set si [$inst findITerm SI]
  set data_net [[$inst findITerm D] getNet]
  $si disconnect

  # A reset synchronizer's first stage samples an asynchronous input. It stays out of the chains, and its SI
  # takes the D net, so that it is a plain flop whatever scan_en does.
  set data_port [expr { $data_net == "NULL" ? "" : [scan_root_port $data_net] }]
  if { [lsearch -exact $reset_ports $data_port] >= 0 || [regexp {reset[^/.]*[/.]stage1\M} [$inst getName]] } {
    if { $data_net != "NULL" } {
      $si connect $data_net
    }
    lappend excluded [$inst getName]
    continue
  }

  set domain [scan_root_port [[$inst findITerm CLK] getNet]]
  if { $domain == "" } {
    utl::error FLW 834 "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domain_flops $domain [list $inst {*}[scan_center $inst]]
}
if { [dict size $domain_flops] == 0 } {
  utl::error FLW 835 "scan stitch: no scan flops"
}

# Chains of equal length take the flops domain after domain, largest first, and a domain shared by several
# chains is cut into strips by x. No chain then changes domain more than once.
set total 0
foreach domain [dict keys $domain_flops] {
  incr total [llength [dict get $domain_flops $domain]]
}
set domains {}
foreach domain [dict keys $domain_flops] {
  lappend domains [list $domain [llength [dict get $domain_flops $domain]]]
}
set domains [lmap pair [lsort -integer -decreasing -index 1 $domains] { lindex $pair 0 }]

set die [$block getDieArea]
set from_south [expr { [tcl::mathop::+ {*}$port_y] / $chain_count < ([$die yMin] + [$die yMax]) / 2 }]
for { set c 0 } { $c < $chain_count } { incr c } {
  set chain($c) {}
  set room($c) [expr { $total / $chain_count + ($c < $total % $chain_count) }]
}
set c 0
foreach domain $domains {
  set flops [lsort -integer -index 1 [dict get $domain_flops $domain]]
  while { [llength $flops] > 0 } {
    while { $room($c) == 0 } {
      incr c
    }
    set take [expr { min($room($c), [llength $flops]) }]
    lappend chain($c) {*}[scan_serpentine [lrange $flops 0 [expr { $take - 1 }]] $from_south]
    set flops [lrange $flops $take end]
    incr room($c) -$take
  }
}

# Chains lie west to east, so chain c takes the c-th scan_in pin from the west. Each chain runs in the direction
# that needs the shorter wires to its two pins.
proc scan_distance { flop point } {
  return [expr { abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1]) }]
}

set ports_by_x {}
foreach pair [lsort -integer -index 1 [lmap index $chain_ports x $port_x { list $index $x }]] {
  lappend ports_by_x [lindex $pair 0]
}
for { set c 0 } { $c < $chain_count } { incr c } {
  set index [lindex $ports_by_x $c]
  set in_point [scan_port_center $scan_in($index)]
  set out_point [scan_port_center $scan_out($index)]
  set head [lindex $chain($c) 0]
  set tail [lindex $chain($c) end]
  set forward [expr { [scan_distance $head $in_point] + [scan_distance $tail $out_point] }]
  set backward [expr { [scan_distance $tail $in_point] + [scan_distance $head $out_point] }]
  if { $backward < $forward } {
    set chain($c) [lreverse $chain($c)]
  }
  set chain_port($c) $index
}

# stitch
for { set c 0 } { $c < $chain_count } { incr c } {
  set index $chain_port($c)

  set previous [$scan_in($index) getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in($index) connect $previous
  }
  foreach flop $chain($c) {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # the tie from the RTL goes, and a buffer beside the last flop drives the port
  set old_net [$scan_out($index) getNet]
  if { $old_net != "NULL" } {
    $scan_out($index) disconnect
    scan_sweep $old_net
  }
  set last [lindex $chain($c) end 0]
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$index"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { [$last getGroup] != "NULL" } {
    [$last getGroup] addInst $buffer
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $scan_out($index) connect $out_net

  set counts [dict create]
  foreach flop $chain($c) {
    dict incr counts [scan_root_port [[[lindex $flop 0] findITerm CLK] getNet]]
  }
  set wire [expr { [scan_length $chain($c)] \
    + [scan_distance [lindex $chain($c) 0] [scan_port_center $scan_in($index)]] \
    + [scan_distance [lindex $chain($c) end] [scan_port_center $scan_out($index)]] }]
  puts [format "scan chain %2d: %5d flops, %7.1f um, %s" $index [llength $chain($c)] \
    [expr { $wire / double([$block getDbUnitsPerMicron]) }] $counts]
}
puts "scan stitch: $total flops in $chain_count chains, left out: $excluded"
