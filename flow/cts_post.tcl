# POST_CTS_TCL at both levels, with SKIP_CTS_REPAIR_TIMING = 1.
#
# Each SRAM's clock pins, which cts_pre.tcl took off, get a buffer of their own in parallel with the nearest leaf of
# the ungated register tree. The SDC is then read again with clock_tree_built set, so that the port budgets count from
# the registers' mean clock arrival instead of the ideal clock, and timing is repaired.

set block [ord::get_db_block]

# leaf nets below a root net, through buffers and inverters only (a clock gate starts a branch of its own)
proc mcr_leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] } {
        set has_register 1
      }
    }
    if { $has_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc mcr_net_sink_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]] } {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  return $points
}

set leaf_cache {}
set sram_clocks {}
foreach entry $::mcr_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_clocks $inst_name [list $pin_name $root_name]
}

# Each SRAM gets a buffer of its own beside its clock pins, in parallel with the nearest leaf buffer, because its two
# clock pins (25 fF each) on a leaf net slowed that leaf's registers by up to 130 ps.
set index 0
dict for {inst_name pins} $sram_clocks {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  set root [$block findNet $root_name]
  if { $root eq "NULL" } {
    error "cts_post.tcl: clock net $root_name is gone"
  }
  if { ![dict exists $leaf_cache $root_name] } {
    dict set leaf_cache $root_name [mcr_leaf_nets $root]
  }
  set box [[$inst findITerm $pin_name] getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_cache $root_name] {
    foreach point [mcr_net_sink_points $leaf] {
      lassign $point x y
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    error "cts_post.tcl: no leaf net of $root_name drives a register"
  }

  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation [expr { $px - 3000 }] $py
  $buffer setPlacementStatus PLACED
  puts [format "cts_post.tcl: %s clocked by clkbuf_sram_%d beside it, in parallel with %s" $inst_name $index \
    [$leaf_driver getName]]
  incr index
}

detailed_placement

set ::clock_tree_built 1
source $::env(MCR_SDC)
estimate_parasitics -placement
puts "cts_post.tcl: after the tree, before repair"
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_post.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
