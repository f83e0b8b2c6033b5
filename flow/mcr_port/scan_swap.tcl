set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set reset_nets {}
foreach name {rst_n axi_rst_n} {
  set port [$block findBTerm $name]
  if { $port != "NULL" } {
    lappend reset_nets [$port getNet]
  }
}

# a reset synchronizer's first stage samples an asynchronous reset port and stays out of the chains
proc samples_reset { inst reset_nets } {
  set net [[$inst findITerm D] getNet]
  return [expr { $net != "NULL" && $net in $reset_nets }]
}

proc connect_pin { inst pin net } {
  if { $net != "NULL" } {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFFASR|DHL|DLL)} $master_name] } {
    utl::error FLW 821 "[$inst getName]: $master_name has no scan replacement"
  }
  if { ![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive vt] } {
    continue
  }
  if { [samples_reset $inst $reset_nets] } {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr { $inverted == "N" ? "QN" : "Q" }]] getNet]
  odb::dbInst_destroy $inst

  set scan_drive [expr { min($drive, 4) }]
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${scan_drive}_ASAP7_75t_$vt] $name]
  connect_pin $flop CLK $clock
  connect_pin $flop SE $scan_enable

  # SDFH has only QN. A flop with Q gets an inverter on D, so its output keeps its polarity.
  if { $inverted == "N" } {
    connect_pin $flop D $data
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
    set inverted_data [odb::dbNet_create $block ${name}_scan_d]
    connect_pin $inverter A $data
    connect_pin $inverter Y $inverted_data
    connect_pin $flop D $inverted_data
  }
  connect_pin $flop QN $output

  # Until the chains are stitched after placement, each flop shifts its own output.
  connect_pin $flop SI $output
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] kept: $kept"
