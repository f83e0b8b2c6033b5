set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
set path_count $::env(FLAT_PATHS)
set_cmd_units -time ps
file mkdir $out

set summary [open $out/summary.txt w]
proc record {key value} {
    puts $::summary "$key $value"
    flush $::summary
    puts "flat_timing: $key $value"
}

# a warning while the netlists or the parasitics are read means a broken hierarchy or a missed annotation, and
# OpenSTA goes on regardless (link_design -no_black_boxes drops an unknown cell with a warning), so it stops the run
proc strict {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "$what failed: $message"
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $text]
    if {[llength $warnings]} {
        error "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

# liberty of the corner
foreach library [exec $root/scripts/liberty_set.sh $corner] {
    read_liberty $library
}

# netlists
set top [expr {$level eq "flat" ? "mcr_top" : "mcr_port"}]
strict "reading the netlists" {
    read_verilog $::env(FLAT_PORT_NETLIST)
    if {$level eq "flat"} {
        read_verilog $::env(FLAT_TOP_NETLIST)
    }
    link_design -no_black_boxes $top
}
if {[current_design] ne $top} {
    error "link_design left [current_design] instead of $top"
}

# hierarchy
set ports {}
if {$level eq "flat"} {
    set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
    foreach port {0 1 2 3 4 5 6 7} {
        set instance [get_cells -quiet u_port$port]
        if {![llength $instance]} {
            error "mcr_top has no instance u_port$port"
        }
        if {[get_property $instance ref_name] ne "mcr_port" || ![get_property $instance is_hierarchical]} {
            error "u_port$port is [get_property $instance ref_name], not the linked mcr_port netlist"
        }
        set inside [llength [lsearch -all -glob $registers u_port$port/*]]
        if {!$inside} {
            error "u_port$port holds no register, so its netlist is not the partition's"
        }
        record registers_u_port$port $inside
        lappend ports u_port$port
    }
    record registers_total [llength $registers]
}

# parasitics
strict "reading the parasitics" {
    if {$level eq "flat"} {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach port $ports {
            read_spef -path $port $::env(FLAT_PORT_SPEF)
        }
    } else {
        read_spef $::env(FLAT_PORT_SPEF)
    }
}

# annotation
# a driver whose net reaches no load (clock tree dummy loads, unused inputs) has nothing to annotate
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set missing {}
set stream [open $out/unannotated.txt]
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [[sta::top_instance] find_pin $name]
    }
    if {$driver in {"" NULL}} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [$driver net]
    if {$net eq "NULL"} continue
    set loads 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load]} {
            incr loads
        } elseif {[$other is_top_level_port] && [get_property $other direction] ne "input"} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend missing $name
    }
}
close $stream
record unannotated_loaded_nets [llength $missing]
if {[llength $missing] > $::env(FLAT_MAX_UNANNOTATED)} {
    error "[llength $missing] loaded nets have no parasitics, the first: [lrange $missing 0 4]"
}

# constraints
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $root/constraints/$top.sdc
if {$level eq "flat"} {
    # the partition's SDC derates the SRAM by 10% because it has only a typical view, and the top's SDC sees the
    # partition as one cell, so the same derate is set here on the flat design
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
# diagnosis only: the partitions' cells and nets without the derate, as write_timing_model times them before the
# view script adds the derate's loss. Each partition's netlist is flat, so its cells and nets are one level below
# the instance.
if {$::env(FLAT_PARTITION_DERATE) eq "none"} {
    set inner_cells [get_cells u_port*/*]
    set inner_nets [get_nets u_port*/*]
    if {![llength $inner_cells] || ![llength $inner_nets]} {
        error "no cell or net inside the partitions to take the derate off"
    }
    foreach side {early late} {
        set_timing_derate -$side -cell_delay 1.0 $inner_cells
        set_timing_derate -$side -net_delay 1.0 $inner_nets
    }
    record partition_cells_underated [llength $inner_cells]
    record partition_nets_underated [llength $inner_nets]
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        error "clock [get_name $clock] is still ideal after the SDC"
    }
}

# worst slack, its total and count, and the worst paths of one check
proc slack {check side} {
    set worst [sta::worst_slack -$side]
    if {$worst > 1e20} {
        error "no $check path is constrained"
    }
    record ${check}_wns_ps [format %.1f $worst]
    record ${check}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $::out/${check}_paths.rpt
}

# setup at the slow corner, hold at both
if {$corner eq "slow"} {
    slack setup max
}
slack hold min

# clock pins of every register, both SRAM clocks included
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter ref_name==fakeregfile_128x64] {
    foreach name {rclk wclk} {
        set pin [get_pins -of_objects $macro -filter name==$name]
        dict set sinks [get_full_name $pin] $pin
    }
}
record sram_clock_pins [expr {2 * [llength [get_cells -hierarchical -filter ref_name==fakeregfile_128x64]]}]

# clock arrival at the active edge
# the path tag names the clock and the edge at its source, for example "4 default ^min clk ^ (clock prop) ..."
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    if {$active eq ""} {
        lappend unclocked $name
        continue
    }
    set found 0
    foreach side {min max} {
        set paths [$vertex path_iterator $active $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} continue
            if {$kind ne "prop"} {
                error "clock $clock reaches $name as an ideal clock"
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
            set key [list $clock $name]
            if {![dict exists $arrivals $key $side]} {
                dict set arrivals $key $side $latency
            } elseif {$side eq "min"} {
                dict set arrivals $key min [expr {min([dict get $arrivals $key min], $latency)}]
            } else {
                dict set arrivals $key max [expr {max([dict get $arrivals $key max], $latency)}]
            }
            set found 1
        }
        $paths finish
    }
    if {!$found} {
        lappend unclocked $name
    }
}
record clock_sinks [dict size $sinks]
record unclocked_registers [llength $unclocked]
if {[llength $unclocked]} {
    set stream [open $out/unclocked.txt w]
    puts $stream [join $unclocked \n]
    close $stream
}

# spread per clock
# a register's latency is the mean of its early and late arrival, so that the OCV derates, which setup and hold
# already take, do not widen the spread
set stream [open $out/clock_arrival.txt w]
puts $stream [format "%-8s %10s %10s %10s  %s" clock early_ps late_ps mean_ps pin]
set table {}
dict for {key sides} $arrivals {
    lassign $key clock name
    if {![dict exists $sides min] || ![dict exists $sides max]} {
        error "$name has only one of the early and late arrivals of $clock"
    }
    set mean [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
    lappend table [list $clock $mean [dict get $sides min] [dict get $sides max] $name]
}
set table [lsort -real -index 1 [lsort -index 0 $table]]
foreach row $table {
    lassign $row clock mean early late name
    puts $stream [format "%-8s %10.1f %10.1f %10.1f  %s" $clock $early $late $mean $name]
}
close $stream

set expected [expr {$level eq "flat" ? {clk axi_clk} : {clk}}]
set clocks [lsort -unique [lmap row $table {lindex $row 0}]]
foreach clock $expected {
    if {$clock ni $clocks} {
        error "no register is clocked by $clock"
    }
}
record clocks [join $clocks ,]
foreach clock $clocks {
    set rows [lsort -real -index 1 [lsearch -all -inline -index 0 $table $clock]]
    lassign [lindex $rows 0] - low - - first
    lassign [lindex $rows end] - high - - last
    record ${clock}_registers [llength $rows]
    record ${clock}_latency_min_ps [format %.1f $low]
    record ${clock}_latency_max_ps [format %.1f $high]
    record ${clock}_skew_ps [format %.1f [expr {$high - $low}]]
    set late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    record ${clock}_skew_with_derates_ps [format %.1f [expr {$late - $early}]]
    record ${clock}_earliest $first
    record ${clock}_latest $last

    # the same by level, to show where the spread comes from
    if {$level ne "flat"} continue
    foreach part [concat top $ports] {
        if {$part eq "top"} {
            set group [lsearch -all -inline -not -glob -index 4 $rows u_port*/*]
        } else {
            set group [lsearch -all -inline -glob -index 4 $rows $part/*]
        }
        if {![llength $group]} continue
        set low [lindex $group 0 1]
        set high [lindex $group end 1]
        record ${clock}_${part}_latency_ps [format "%.1f..%.1f" $low $high]
    }
}

# the trunk's arrival at each partition, read at the nearest cell input that its clock pin drives (the one with the
# earliest arrival): early, late and their mean
if {$level eq "flat"} {
    foreach port $ports {
        set nearest {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port/clk]] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
            set vertex [lindex [$pin vertices] 0]
            set early {}
            set late {}
            foreach side {min max} {
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    # clock paths of clk only, as in the arrival table above
                    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
                    lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
                }
                $paths finish
            }
            if {![llength $early] || ![llength $late]} {
                error "clk has no early or no late arrival at [get_full_name $pin]"
            }
            set early [tcl::mathfunc::min {*}$early]
            set late [tcl::mathfunc::max {*}$late]
            set mean [expr {($early + $late) / 2.0}]
            if {![llength $nearest] || $mean < [lindex $nearest 3]} {
                set nearest [list [get_full_name $pin] $early $late $mean]
            }
        }
        if {![llength $nearest]} {
            error "no cell inside $port takes its clock pin"
        }
        lassign $nearest name early late mean
        record clk_${port}_trunk_ps [format "%.1f..%.1f mean %.1f at %s" $early $late $mean $name]
    }
}

record complete 1
close $summary
