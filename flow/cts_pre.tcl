# PRE_CTS_TCL at both levels.
#
# Clock wires are estimated as M5, where the tree's upper wires run, instead of the platform's average of 51 ohm/um.
# The SRAMs' clock pins are taken off the net for the tree, so that the builder does not give them a macro tree of
# their own with its own latency; cts_post.tcl hangs them on the register tree's nearest leaf.

set_wire_rc -clock -layer M5

set ::mcr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "cts_pre.tcl: [$inst getName]/$name has no net"
    }
    lappend ::mcr_macro_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre.tcl: [llength $::mcr_macro_clock_pins] SRAM clock pins taken off the tree"
