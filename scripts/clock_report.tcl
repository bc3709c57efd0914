# Clock tree report

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(CLOCK_SDC)
set layout $::env(CLOCK_DB)
set report $::env(CLOCK_REPORT)
set_thread_count 4

set faults {}
proc progress {text} {
    global mode corner
    puts "clock_report: $mode $corner: $text"
}

# Read the layout and the corner's libraries
switch $corner {
    slow { set cell_view slow_1p08V_125C; set memory_view slow_1p08V_125C }
    fast { set cell_view fast_1p32V_m40C; set memory_view fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
read_db $layout
set block [ord::get_db_block]
set db [ord::get_db]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set memory_masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $memory_masters] {
    read_liberty $kit/sg13g2_sram/lib/${master}_$memory_view.lib
}
progress "read $layout with [llength [$block getInsts]] instances"

# Walk each clock from its port through buffers, gates and muxes to the clock pins of registers and memories
proc walk_clock {port registers} {
    set tree_cells {}
    set tree_pins {}
    set sinks {}
    set levels {}
    set direct 0
    set other {}
    set queue [list [list [get_nets -of_objects $port] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            if {[dict exists $registers $name]} {
                dict set sinks $name $pin
                dict set levels $name $depth
                if {$depth == 0} { incr direct }
                continue
            }
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            lappend tree_pins $pin
            if {[dict exists $tree_cells $cell_name]} continue
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} {
                lappend other $name
                continue
            }
            dict set tree_cells $cell_name [get_property $cell ref_name]
            foreach output $outputs {
                lappend tree_pins $output
                set next [get_nets -of_objects $output]
                if {[llength $next]} { lappend queue [list $next [expr {$depth + 1}]] }
            }
        }
    }
    return [dict create cells $tree_cells pins $tree_pins sinks $sinks levels $levels direct $direct other $other]
}

# Register and memory clock pins, by clock
read_sdc $sdc_file
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set registers {}
foreach name $clock_names {
    foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
        dict set registers [get_full_name $pin] $name
    }
}

# Decide whether the clock trees are built
# A tree is taken as built when no register or memory hangs on the port's own net and buffers stand in between.
set built 1
array set network {}
foreach name $clock_names {
    set port [lindex [get_property [get_clocks $name] sources] 0]
    set network($name) [walk_clock $port $registers]
    set cells [dict get $network($name) cells]
    set kinds {}
    dict for {cell master} $cells { dict incr kinds $master }
    progress [format "%s: %d sinks, %d tree cells (%s), %d sinks on the port net, %d other loads" $name \
        [dict size [dict get $network($name) sinks]] [dict size $cells] \
        [join [lmap {master count} $kinds { string cat $count " " $master }] ", "] \
        [dict get $network($name) direct] [llength [dict get $network($name) other]]]
    if {[dict get $network($name) direct] || ![dict size $cells]} { set built 0 }
}

# Propagate the clocks through a built tree
if {$built} {
    set_propagated_clock [all_clocks]
} else {
    progress "no clock tree in $layout, so the figures below only serve to debug this report"
    lappend faults "no clock tree in $layout"
}

# Take wire parasitics from the routing, else from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef [file rootname $report].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set wires "extracted from the routing"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
progress "wires $wires"

# Insertion delay of each sink, midway between early and late arrival
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Port groups, by the ports that a link register captures or launches
set groups {
    "west link registers" {in_*}
    "east link registers" {out_*}
    "ring registers" {ring_*}
    "scan registers" {scan_*}
}
proc port_registers {patterns registers} {
    set found {}
    set ports [get_ports $patterns]
    set input_ports [lmap port $ports { if {[get_property $port direction] eq "output"} continue; set port }]
    set output_ports [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    if {[llength $input_ports]} {
        foreach path [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set cell [get_cells -of_objects [$path pin]]
            foreach pin [get_pins -of_objects $cell] {
                if {[dict exists $registers [get_full_name $pin]]} { dict set found [get_full_name $pin] $pin }
            }
        }
    }
    if {[llength $output_ports]} {
        foreach path [find_timing_paths -to $output_ports -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100000] {
            set start [$path startpoint]
            if {[dict exists $registers [get_full_name $start]]} { dict set found [get_full_name $start] $start }
        }
    }
    return $found
}

# Skew limit of the port registers
# The specification gives no skew budget for registers, only the early limit of the memory clock pins, so
# port registers are held to the sign-off rule for a block with memories: within the larger of 3% of the
# period and 500 ps of the registers' mean arrival.
set memory_early_limit 0.4
set port_share [expr {[dict size $memory_masters] ? 0.03 : 0.02}]
set port_floor [expr {[dict size $memory_masters] ? 0.5 : 0.3}]

# Measure each clock
set rows {}
foreach name $clock_names {
    set period [get_property [get_clocks $name] period]
    set flop_latency {}
    set memory_latency {}
    dict for {pin_name pin} [dict get $network($name) sinks] {
        set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {[$master isBlock]} {
            dict set memory_latency $pin_name [latency $pin]
        } else {
            dict set flop_latency $pin_name [latency $pin]
        }
    }
    if {![dict size $flop_latency]} {
        lappend faults "$name reaches no register"
        continue
    }
    lassign [spread [dict values $flop_latency]] low mean high
    lappend rows [list $name registers [dict size $flop_latency] $low $mean $high [expr {$high - $low}] "" "" ""]

    # Memory clock pins may arrive ahead of the registers by a limited amount
    if {[dict size $memory_latency]} {
        lassign [spread [dict values $memory_latency]] memory_low memory_mean memory_high
        set offset [expr {$memory_low - $mean}]
        set verdict [expr {$offset >= -$memory_early_limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { lappend faults [format "%s memories %.3f ns ahead of the registers" $name [expr {-$offset}]] }
        lappend rows [list $name memories [dict size $memory_latency] $memory_low $memory_mean $memory_high \
            [expr {$memory_high - $memory_low}] $offset -$memory_early_limit $verdict]
    }

    # Port registers stay near the mean
    set limit [expr {max($port_share * $period, $port_floor)}]
    foreach {group patterns} $groups {
        set latencies {}
        dict for {pin_name pin} [port_registers $patterns $registers] {
            if {[dict exists $flop_latency $pin_name]} { lappend latencies [dict get $flop_latency $pin_name] }
        }
        if {![llength $latencies]} continue
        lassign [spread $latencies] group_low group_mean group_high
        set offset [expr {max($group_high - $mean, $mean - $group_low)}]
        set verdict [expr {$offset <= $limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { lappend faults [format "%s %s %.3f ns off the mean" $name $group $offset] }
        lappend rows [list $name $group [llength $latencies] $group_low $group_mean $group_high \
            [expr {$group_high - $group_low}] $offset $limit $verdict]
    }
}

# Check the clock slew where the constraints limit it
set file [open $sdc_file]
set text [read $file]
close $file
set slew_rows {}
set slew_limited 0
foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} continue
    if {![regexp {(?:^|\s)([0-9.]+)\s+(\[.*\])\s*$} $arguments -> value objects]} {
        lappend faults "unread clock slew limit: $line"
        continue
    }
    set slew_limited 1
    foreach clock [subst $objects] {
        set clock_name [get_name $clock]
        set worst 0.0
        set over 0
        set pins [dict get $network($clock_name) pins]
        dict for {pin_name pin} [dict get $network($clock_name) sinks] { lappend pins $pin }
        foreach pin $pins {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $value} { incr over }
        }
        if {$over} { lappend faults [format "%s: %d clock tree pins over the %.3f ns slew limit" $clock_name $over $value] }
        lappend slew_rows [list $clock_name [llength $pins] $worst $value $over]
    }
}
if {!$slew_limited} {
    progress "$sdc_file sets no set_max_transition -clock_path, so the clock slew is reported and not checked here"
    foreach clock_name $clock_names {
        set worst 0.0
        set worst_pin ""
        set pins [dict get $network($clock_name) pins]
        dict for {pin_name pin} [dict get $network($clock_name) sinks] { lappend pins $pin }
        foreach pin $pins {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        lappend slew_rows [list $clock_name [llength $pins] $worst "-" "-" $worst_pin]
    }
}

# Utilization of the core, fill and decap cells left out
set cell_area 0.0
set memory_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Write the table
set file [open $report w]
puts $file "Clocks of $layout, mode $mode, corner $corner, wires $wires"
if {!$built} {
    puts $file "No clock tree: the delays are those of the unbuffered clock nets, good only to debug this report."
}
puts $file "Insertion delay is taken midway between early and late arrival, in ns."
puts $file ""
puts $file [format "%-9s %-22s %6s %8s %8s %8s %8s %8s %8s  %s" Clock Sinks Count Min Mean Max Skew Offset Limit Result]
foreach row $rows {
    lassign $row name kind count low mean high skew offset limit verdict
    if {$offset ne ""} {
        set offset [format %.3f $offset]
        set limit [format %.3f $limit]
    }
    puts $file [format "%-9s %-22s %6d %8.3f %8.3f %8.3f %8.3f %8s %8s  %s" $name $kind $count $low $mean $high $skew \
        $offset $limit $verdict]
}
if {[llength $slew_rows]} {
    puts $file ""
    puts $file [format "%-9s %10s %10s %10s %6s  %s" Clock "Tree pins" "Worst ns" "Limit ns" Over "Worst pin"]
    foreach row $slew_rows {
        lassign $row name count worst limit over worst_pin
        puts $file [format "%-9s %10d %10.3f %10s %6s  %s" $name $count $worst $limit $over $worst_pin]
    }
}
puts $file ""
puts $file [format "%-9s %10s %8s %8s %8s" Clock "Tree cells" "Levels" "" ""]
puts $file [format "%-9s %10s %8s %8s %8s" "" "" Min Mean Max]
foreach name $clock_names {
    set depths [dict values [dict get $network($name) levels]]
    if {![llength $depths]} continue
    puts $file [format "%-9s %10d %8d %8.2f %8d" $name [dict size [dict get $network($name) cells]] \
        [tcl::mathfunc::min {*}$depths] [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}] \
        [tcl::mathfunc::max {*}$depths]]
}
puts $file ""
puts $file [format "Core utilization %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $memory_area) / $core_area}] $cell_area $memory_area $core_area]
close $file

if {[llength $faults]} {
    foreach fault $faults { progress "fault: $fault" }
    puts "clock_report: FAIL, $mode $corner: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
    exit 1
}
puts "clock_report: PASS, $mode $corner"
