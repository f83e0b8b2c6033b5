# The tree builder gives the clock roots a non-default rule of double spacing. Where the band overflows, the global
# router then spends a whole round of congestion iterations on each clock net before it drops that net's rule, so the rules are
# dropped before it starts.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt_pre.tcl: non-default rule taken off $count clock nets"

