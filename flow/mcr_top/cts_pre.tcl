source [file join [file dirname [info script]] .. cts_pre.tcl]

# The partitions' clock pins are taken off the clock net, so that the tree builder builds only the top's own
# register trees. clock_trunk.tcl then draws the trunk to those pins.
set ::mcr_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "mcr_port" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "cts_pre.tcl: [$inst getName]/clk has no net"
  }
  lappend ::mcr_partition_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre.tcl: [llength $::mcr_partition_clock_pins] partition clock pins taken off the tree"
