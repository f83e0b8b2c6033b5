# usage: CELL_LEVEL=mcr_port|mcr_top CELL_ODB=<.odb or .def> CELL_SUMMARY=<file> \
#   openroad -no_init -exit scripts/cell_report.tcl
# mcr_top takes the partition width from CELL_PARTITION_WIDTH (um) or the 53% outline of CELL_PARTITION_ODB.
# Exit 1 when a limit is missed, 2 when the report cannot be made.

set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr { [info exists ::env(CELL_LEVEL)] ? $::env(CELL_LEVEL) : "mcr_port" }]
set results "$root/build/flow/$level/results/asap7/$level/base"
set odb_file [expr { [file exists "$results/6_final.odb"] ? "$results/6_final.odb" : "$results/3_place.odb" }]
if { [info exists ::env(CELL_ODB)] } {
  set odb_file $::env(CELL_ODB)
}
set summary_file [expr { [info exists ::env(CELL_SUMMARY)] ? $::env(CELL_SUMMARY) :
  "$root/build/cell_report/$level.txt" }]
set config_file [expr { [info exists ::env(CELL_TOP_CONFIG)] ? $::env(CELL_TOP_CONFIG) :
  "$root/flow/mcr_top/config.mk" }]

# limits
set slvt_limit 32.0
set target_utilization 53.0

set lines {}
set failures 0
proc note { key value } {
  global lines
  lappend lines "$key $value"
}
proc pass { message } {
  global lines
  lappend lines "PASS $message"
}
proc fail { message } {
  global lines failures
  lappend lines "FAIL $message"
  incr failures
}

proc percent { part whole } {
  return [format %.1f [expr { 100.0 * $part / $whole }]]
}

# Areas are summed in database units squared, which are exact integers, and converted once.
proc census { block } {
  set result [dict create rvt 0 lvt 0 slvt 0 tap 0 spacer 0 macro 0 other 0 unknown {}]
  foreach group {rvt lvt slvt tap spacer macro} {
    dict set result ${group}_area 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr { [$master getWidth] * [$master getHeight] }]
    if { [$master isBlock] } {
      set group macro
    } elseif { $type == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
      set group tap
    } elseif { $type == "CORE_SPACER" || [string match ENDCAP* $type] || [regexp {^(FILLER|DECAP)} $name] } {
      set group spacer
    } elseif { ![string match CORE* $type] } {
      dict incr result other
      continue
    } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix] } {
      set group [dict get {R rvt L lvt SL slvt} $suffix]
    } else {
      if { $name ni [dict get $result unknown] } {
        dict lappend result unknown $name
      }
      continue
    }
    dict incr result $group
    dict incr result ${group}_area $area
  }
  return $result
}

proc um2 { block value } {
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  return [expr { double($value) / $dbu / $dbu }]
}

# outline: die of the present aspect ratio and core margins whose core holds the area at the target,
# rounded up to whole sites and rows so that the utilization stays at or below it
proc fit_outline { block area utilization } {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    error "[$block getName] has no placement rows"
  }
  set site [[lindex $rows 0] getSite]
  set ratio [expr { double([$die dx]) / [$die dy] }]
  set margin_x [expr { [$die dx] - [$core dx] }]
  set margin_y [expr { [$die dy] - [$core dy] }]
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  set core_area [expr { $area * $dbu * $dbu / $utilization }]

  # (ratio h - margin_x) (h - margin_y) = core_area
  set b [expr { $ratio * $margin_y + $margin_x }]
  set height [expr { ($b + sqrt($b * $b - 4 * $ratio * ($margin_x * $margin_y - $core_area))) / (2 * $ratio) }]
  set width [expr { $ratio * $height }]
  set width [expr { [$site getWidth] * entier(ceil($width / [$site getWidth] - 1e-9)) }]
  set height [expr { [$site getHeight] * entier(ceil($height / [$site getHeight] - 1e-9)) }]
  set fitted_core [expr { ($width - $margin_x) * ($height - $margin_y) }]
  return [list [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] \
    [expr { 100.0 * $area * $dbu * $dbu / $fitted_core }]]
}

# die width rule of the top, read from its flow settings
proc top_rule { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set values {}
  foreach name {MCR_CHANNEL_WIDTH MCR_CENTRE_WIDTH MCR_MARGIN} {
    if { ![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\[0-9.\]+)\\s*\$" $text -> value] } {
      error "$name not found in $path"
    }
    dict set values $name $value
  }
  set rule {printf\s+"%\.(\d)f",\s*(\d+)\s*\*\s*\$\(MCR_PORT_WIDTH\)\s*\+\s*(\d+)\s*\*\s*\$\(MCR_CHANNEL_WIDTH\)\s*\+\s*\$\(MCR_CENTRE_WIDTH\)\s*\+\s*(\d+)\s*\*\s*\$\(MCR_MARGIN\)}
  if { ![regexp $rule $text -> digits ports channels margins] } {
    error "die width rule in $path is not 8 partitions, channels, centre and margins as expected"
  }
  if { ![regexp -line {^\s*export\s+DIE_AREA\s*=\s*0\s+0\s+\$\(MCR_DIE_WIDTH\)\s+([0-9.]+)\s*$} $text -> height] } {
    error "die height not found in $path"
  }
  return [dict merge $values [dict create digits $digits ports $ports channels $channels margins $margins \
    height $height]]
}

proc read_design { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  if { [file extension $path] == ".def" } {
    set lefs "$::env(FLOW_HOME)/platforms/asap7/lef"
    read_lef [lindex [glob $lefs/asap7_tech_1x_*.lef] 0]
    foreach lef [lsort [glob $lefs/asap7sc7p5t_28_*_1x_*.lef]] {
      read_lef $lef
    }
    read_lef $lefs/fakeregfile_128x64.lef
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "$path holds no design"
  }
  return $block
}

proc report { } {
  global level odb_file config_file slvt_limit target_utilization

  if { $level ni {mcr_port mcr_top} } {
    error "unknown level $level"
  }
  set block [read_design $odb_file]
  note level $level
  note database $odb_file
  if { [$block getName] != $level } {
    error "$odb_file holds [$block getName], not $level"
  }

  # threshold flavours of the logic cells
  set cells [census $block]
  if { [llength [dict get $cells unknown]] > 0 } {
    error "no threshold flavour in master names [join [dict get $cells unknown] {, }]"
  }
  set logic [expr { [dict get $cells rvt] + [dict get $cells lvt] + [dict get $cells slvt] }]
  set logic_area [expr { [dict get $cells rvt_area] + [dict get $cells lvt_area] + [dict get $cells slvt_area] }]
  if { $logic == 0 } {
    error "no logic cells in $odb_file"
  }
  note logic_cells $logic
  foreach flavour {rvt lvt slvt} {
    note ${flavour}_cells [dict get $cells $flavour]
  }
  foreach flavour {rvt lvt slvt} {
    note ${flavour}_share_pct [percent [dict get $cells $flavour] $logic]
  }
  foreach flavour {rvt lvt slvt} {
    note ${flavour}_area_share_pct [percent [dict get $cells ${flavour}_area] $logic_area]
  }
  note tap_cells [dict get $cells tap]
  note filler_decap_cells [dict get $cells spacer]
  note macros [dict get $cells macro]
  if { [dict get $cells other] > 0 } {
    note other_instances_not_counted [dict get $cells other]
  }

  # utilization
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] }]
  set macro_area [dict get $cells macro_area]
  set tap_area [dict get $cells tap_area]
  note logic_area_um2 [format %.1f [um2 $block $logic_area]]
  note tap_area_um2 [format %.1f [um2 $block $tap_area]]
  note macro_area_um2 [format %.1f [um2 $block $macro_area]]
  note core_area_um2 [format %.1f [um2 $block $core_area]]
  note utilization_definition "logic cells and macros over the core, without taps, fillers and decaps"
  note utilization_pct [percent [expr { $logic_area + $macro_area }] $core_area]
  note utilization_with_taps_pct [percent [expr { $logic_area + $tap_area + $macro_area }] $core_area]
  set die [$block getDieArea]
  note die_width_um [format %.3f [ord::dbu_to_microns [$die dx]]]
  note die_height_um [format %.3f [ord::dbu_to_microns [$die dy]]]

  # outline at the planned utilization
  set utilization [expr { $target_utilization / 100.0 }]
  if { $level == "mcr_port" } {
    lassign [fit_outline $block [um2 $block [expr { $logic_area + $macro_area }]] $utilization] width height fitted
    note outline_width_um [format %.3f $width]
    note outline_height_um [format %.3f $height]
    note outline_area_um2 [format %.1f [expr { $width * $height }]]
    note outline_utilization_pct [format %.1f $fitted]

    # Taps take a fixed share of the core, so counting them amounts to a lower target for the rest.
    set tap_share [expr { double($tap_area) / $core_area }]
    lassign [fit_outline $block [um2 $block [expr { $logic_area + $macro_area }]] \
      [expr { $utilization - $tap_share }]] width height
    note outline_with_taps_width_um [format %.3f $width]
    note outline_with_taps_height_um [format %.3f $height]
  } else {
    set rule [top_rule $config_file]
    if { [info exists ::env(CELL_PARTITION_WIDTH)] } {
      set partition_width $::env(CELL_PARTITION_WIDTH)
      if { ![string is double -strict $partition_width] || $partition_width <= 0 } {
        error "CELL_PARTITION_WIDTH '$partition_width' is not a width"
      }
      note partition_outline_from CELL_PARTITION_WIDTH
    } elseif { [info exists ::env(CELL_PARTITION_ODB)] } {
      set partition_file $::env(CELL_PARTITION_ODB)
      if { ![file readable $partition_file] } {
        error "cannot read $partition_file"
      }
      set partition_db [odb::dbDatabase_create]
      odb::read_db $partition_db $partition_file
      set partition [[$partition_db getChip] getBlock]
      if { [$partition getName] != "mcr_port" } {
        error "$partition_file holds [$partition getName], not mcr_port"
      }
      set partition_cells [census $partition]
      set area [expr { [dict get $partition_cells rvt_area] + [dict get $partition_cells lvt_area] +
        [dict get $partition_cells slvt_area] + [dict get $partition_cells macro_area] }]
      if { $area == 0 } {
        error "no cells in $partition_file"
      }
      lassign [fit_outline $partition [um2 $partition $area] $utilization] partition_width partition_height
      note partition_outline_from $partition_file
      note partition_height_um [format %.3f $partition_height]
    } else {
      error "mcr_top needs CELL_PARTITION_WIDTH or CELL_PARTITION_ODB"
    }
    set master [[ord::get_db] findMaster mcr_port]
    if { $master != "NULL" } {
      note partition_width_now_um [format %.3f [ord::dbu_to_microns [$master getWidth]]]
    }
    note partition_width_um [format %.3f $partition_width]
    set width [format %.[dict get $rule digits]f [expr { [dict get $rule ports] * $partition_width +
      [dict get $rule channels] * [dict get $rule MCR_CHANNEL_WIDTH] + [dict get $rule MCR_CENTRE_WIDTH] +
      [dict get $rule margins] * [dict get $rule MCR_MARGIN] }]]
    set height [dict get $rule height]
    note top_die_width_um $width
    note top_die_height_um [format %.3f $height]
    note top_die_area_um2 [format %.1f [expr { $width * $height }]]
  }

  # limits
  set share [percent [dict get $cells slvt] $logic]
  if { 100.0 * [dict get $cells slvt] / $logic > $slvt_limit } {
    fail "slvt_share $share% of cells, above $slvt_limit%"
  } else {
    pass "slvt_share $share% of cells, at most $slvt_limit%"
  }
}

set status 0
if { [catch { report } message] } {
  lappend lines "FAIL cannot report: $message"
  set status 2
} elseif { $failures > 0 } {
  set status 1
}
lappend lines "cell_report [lindex {pass fail error} $status]"

puts [join $lines "\n"]
if { [catch {
  file mkdir [file dirname $summary_file]
  set stream [open $summary_file w]
  puts $stream [join $lines "\n"]
  close $stream
} message] } {
  puts "FAIL cannot write $summary_file: $message"
  set status 2
}
exit $status
