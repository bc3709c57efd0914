# Revision C of dsrc, a functional ECO on revision B

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set far_leaf [expr {100 * $dbu}]
set eco_hold_margin 0.0

# Keep the start state of every cell, to hold and check them around legalization
set start_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { continue }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "Revision B: [dict size $start_cells] cells without fill"

# Open incremental global routing before any change
remove_fillers
global_route -start_incremental

# Edits from the patch
# The procedures below are called by the generated patch. They record every net whose pins change, and put
# off the choice among equal nets until the new cells have a place.
set new_cells {}
set new_origin {}
set removed_cells {}
set touched_nets {}
set picks {}
set clocks {}
set scan_cells {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "revision C: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "revision C: no net $name" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc eco_cell {name master origin} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { error "revision C: no master $master" }
    set inst [odb::dbInst_create $::block $library_master $name]
    lappend ::new_cells $inst
    dict set ::new_origin $name $origin
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove {inst_name} {
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend ::removed_cells $inst_name
    odb::dbInst_destroy $inst
}

proc eco_pick {inst_name pin candidates} {
    lappend ::picks [list $inst_name $pin $candidates]
}

proc eco_clock {inst_name port} {
    lappend ::clocks [list $inst_name $port]
}

proc eco_scan {inst_name} {
    lappend ::scan_cells $inst_name
}

source $::env(REVC_PATCH)
puts "Patch: [llength $new_cells] new cells, [llength $removed_cells] removed"

# Remove the nets that the removed cells leave without pins
set dead_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "Removed $dead_nets nets without pins"

# Start places
# Each new cell starts at the mean position of the cells it shares nets with, new ones at their current
# estimate, so that whole cones settle between their fixed ends.
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc settle {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next $::estimate
        foreach inst $::new_cells {
            if {[dict exists $::fixed [$inst getName]]} { continue }
            lassign [mean_neighbour $inst] place count
            if {$count > 0} { dict set next [$inst getName] $place }
        }
        set ::estimate $next
    }
}

proc mean_neighbour {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} { continue }
            set name [$neighbour getName]
            if {[dict exists $::estimate $name]} {
                set place [dict get $::estimate $name]
                if {$place eq {}} { continue }
            } else {
                set place [cell_center $neighbour]
            }
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
            incr count
        }
    }
    if {$count == 0} { return [list {} 0] }
    return [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $count]
}

set estimate {}
set fixed {}
foreach inst $new_cells { dict set estimate [$inst getName] {} }
settle 40
foreach inst $new_cells {
    if {[dict get $estimate [$inst getName]] eq {}} {
        error "revision C: [$inst getName] shares no net with a placed cell"
    }
}

# Distance from a place to the nearest cell on a net
proc net_distance {net place} {
    lassign $place x y
    set best 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $::estimate [$inst getName]]} { continue }
        lassign [cell_center $inst] cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set best [expr {min($best, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
        }
    }
    return $best
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# Hang each new flop on the nearest ungated leaf of its clock with fewer than 8 sinks
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# A leaf drives flops alone. Some nets that the tree builder named as leaves also drive the next buffer level,
# and a flop there would be clocked about 0.9 ns early.
proc drives_flops_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match $::scan_family [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# The tree builder sizes each leaf buffer for its own sinks, and a sg13g2_buf_1 or buf_2 leaf that takes new
# flops up to the fanout limit breaks the 150 ps clock slew limit. Only leaves of buf_4 and stronger take them.
proc strong_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [regexp {^sg13g2_buf_(4|8|16)$} [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || ![drives_flops_only $net]} { continue }
    set root [clock_root $net]
    if {$root ne ""} { dict lappend leaves $root $net }
}
dict for {root nets} $leaves { puts "Ungated leaves of $root: [llength $nets]" }
# A synchroniser's two stages share one leaf, so that no skew lies between them.
set ungated_leaf {}
foreach entry [dict values $leaves] {
    foreach net $entry { dict set ungated_leaf [$net getName] 1 }
}
set clock_names [lmap entry $clocks { lindex $entry 0 }]
foreach entry $clocks {
    lassign $entry inst_name port
    if {[regexp {\.stage2(\$|$)} $inst_name]} { continue }
    set group [list $inst_name]
    if {[regsub {\.stage1(\$|$)} $inst_name {.stage2\1} second] && [lsearch -exact $clock_names $second] >= 0} {
        lappend group $second
    }
    set place [dict get $estimate $inst_name]
    set best ""
    set best_distance 1e18
    foreach net [dict get $leaves $port] {
        if {[load_count $net] + [llength $group] > $fanout_limit} { continue }
        if {![strong_leaf $net]} { continue }
        set distance [net_distance $net $place]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "revision C: no leaf of $port has room for $inst_name" }
    foreach name $group {
        [[find_inst $name] findITerm CLK] connect $best
    }
    touch $best
    puts [format "Clock of %s from %s, %d sinks, %.1f um away" [join $group { and }] [$best getName] \
        [load_count $best] [expr {$best_distance / double($dbu)}]]

    # A flop whose leaf lies far off moves to the leaf's sinks, so that the long wire carries data, not the clock
    if {$best_distance > $far_leaf} {
        set sinks {}
        foreach iterm [$best getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $estimate [$inst getName]]} { continue }
            lappend sinks [cell_center $inst]
        }
        set place [list [expr {[tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 0 }]] / [llength $sinks]}] \
            [expr {[tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 1 }]] / [llength $sinks]}]]
        foreach name $group {
            dict set estimate $name $place
            dict set fixed $name 1
        }
        puts [format "Moved %s to the sinks of %s" [join $group { and }] [$best getName]]
    }
}

# Let the other new cells settle again around the moved flops
if {[dict size $fixed] > 0} {
    settle 40
}

# Join each equal-net pin to the nearest of its nets that has room under the fanout limit
# Where every such net is full, the nearest one takes the pin, and design repair buffers it later.
set full_nets {}
foreach pick $picks {
    lassign $pick inst_name pin candidates
    set place [dict get $estimate $inst_name]
    set best ""
    set best_distance 1e18
    set nearest ""
    set nearest_distance 1e18
    foreach name $candidates {
        set net [find_net $name]
        set distance [net_distance $net $place]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {[load_count $net] >= $fanout_limit} { continue }
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$nearest eq ""} { error "revision C: no net for $inst_name/$pin" }
    if {$best eq ""} {
        set best $nearest
        set best_distance $nearest_distance
        dict set full_nets [$best getName] 1
    }
    [[find_inst $inst_name] findITerm $pin] connect $best
    touch $best
    puts [format "Joined %s/%s to %s, %.1f um away" $inst_name $pin [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "Nets past the fanout limit: [dict size $full_nets]"


# Scan chains as they are
# Hold buffers may stand between a flop and the next scan input, so each step follows buffers.
proc scan_step {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list [$iterm getInst] $net] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { continue }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return {}
}

proc walk_chains {} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set flops {}
        set net [[$::block findBTerm scan_in\[$chain\]] getNet]
        while {[set step [scan_step $net]] ne {}} {
            lappend flops [lindex $step 0]
            set net [[[lindex $step 0] findITerm Q] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

set chains [walk_chains]
set chain_of {}
set chain_index 0
# A new flop goes preferably between two flops on ungated leaves, whose clock arrives with its own. A flop
# behind a clock gate counts as 150 um further away, because its later clock costs hold buffers on the shift path.
set gated_penalty [expr {150 * $dbu}]
proc on_ungated_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL" && [dict exists $::ungated_leaf [$net getName]]}]
}
set penalty_of {}
foreach flops $chains {
    foreach inst [lrange $flops 0 end-1] follower [lrange $flops 1 end] {
        if {[regexp {\.stage1(\$|$)} [$inst getName]]} { continue }
        dict set chain_of [$inst getName] $chain_index
        dict set penalty_of [$inst getName] [expr {(2 - [on_ungated_leaf $inst] - [on_ungated_leaf $follower]) * $gated_penalty}]
    }
    incr chain_index
}
set chain_lengths [lmap flops $chains { llength $flops }]
puts "Chains of revision B: [join $chain_lengths {, }] flops"

# Put each new flop into the chain of its clock behind the nearest flop there
# A synchroniser's stages go in as a pair, first stage first, so that it feeds only its second stage.
set clock_of {}
foreach entry $clocks { dict set clock_of [lindex $entry 0] [lindex $entry 1] }
set joined {}
foreach inst_name $scan_cells {
    if {[regexp {\.stage2(\$|$)} $inst_name]} { continue }
    set group [list $inst_name]
    if {[regsub {\.stage1(\$|$)} $inst_name {.stage2\1} second] && [lsearch -exact $scan_cells $second] >= 0} {
        lappend group $second
    }
    set ring [expr {[dict get $clock_of $inst_name] eq "clk_ring"}]
    set place [dict get $estimate $inst_name]
    set best ""
    set best_distance 1e18
    dict for {name chain} $chain_of {
        if {$ring != ($chain == $ring_chain)} { continue }
        if {[dict exists $joined $name]} { continue }
        lassign [cell_center [$block findInst $name]] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) + [dict get $penalty_of $name]}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set previous [$block findInst $best]
    lassign [scan_step [[$previous findITerm Q] getNet]] follower previous_net
    [$follower findITerm SCD] disconnect
    touch $previous_net
    foreach name $group {
        set inst [find_inst $name]
        [$inst findITerm SCD] connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        touch $previous_net
        dict set joined $name 1
    }
    [$follower findITerm SCD] connect $previous_net
    dict set joined $best 1
    set chain [dict get $chain_of $best]
    puts [format "Chain %d takes %s behind %s, %.1f um away" $chain [join $group { and }] $best \
        [expr {$best_distance / double($dbu)}]]
}
set chain_index 0
foreach flops [walk_chains] {
    puts "Chain $chain_index: [llength $flops] flops"
    incr chain_index
}

# Scan enable, reset and supply of the new cells
global_connect

# Legalize the new cells with every other cell locked
# The new cells join no placement group. The ring region's cells of revision B lie partly west of its box, and
# cells held to the box would pile up at its west edge, far from the logic they serve.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    lassign [dict get $estimate [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "revision C: locked cell $name moved"
    }
    $inst setPlacementStatus $status
}
set largest 0.0
foreach inst $new_cells {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [cell_center $inst] cx cy
    set largest [expr {max($largest, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
puts [format "Legalized %d new cells, largest move %.1f um from the start place" [llength $new_cells] $largest]

# List the new cells with the synthesized cell each one copies and its place
set listing [open $out/eco_cells.txt w]
puts $listing "# cell master source x_um y_um"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [dict get $new_origin [$inst getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

# Route the changed nets
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets to route: [dict size $touched_nets]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Read the constraints again, so that their register lists hold the new flops
read_modes

# Repair on extracted wires, as the main flow does after routing
# Every cell and net that the change does not touch is held, so that repair acts only where the change reaches.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules 0.12
report_scenes $out/eco_routed
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} { continue }
    $net setDoNotTouch 1
    incr held_nets
}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { continue }
    $inst setDoNotTouch 1
}
puts "Held $held_nets nets and every cell of revision B"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the repair's cells with every other cell locked
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $new_names $name]} {
        $inst setPlacementStatus LOCKED
    } elseif {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        lappend repair_cells $inst
    }
}
# A cell that repair resized keeps its center, so it is legalized with the new cells.
set resized_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
        $inst setPlacementStatus PLACED
        lappend resized_cells $name
    }
}
detailed_placement
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            if {[lsearch -exact $resized_cells $name] < 0} { error "revision C: locked cell $name moved" }
            lappend moved_cells $name
        }
        $inst setPlacementStatus $status
    } elseif {[dict exists $new_names $name]} {
        $inst setPlacementStatus PLACED
    }
}
puts "Repair resized [llength $resized_cells] cells of revision B, and [llength $moved_cells] of them moved"
puts "Repair added [llength $repair_cells] cells: [lsort [lmap inst $repair_cells { [$inst getMaster] getName }]]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Check antennas, and repair them as the main flow does
set antenna_faults [check_antennas -report_file $out/route.antenna.rpt]
if {$antenna_faults != 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1
    set antenna_faults [check_antennas -report_file $out/route.antenna.rpt]
    if {$antenna_faults != 0} { error "revision C: $antenna_faults antenna faults after repair" }
}

# Release the held nets and cells
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Fill the rows and save
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# Time on extracted wires
extract_for_timing $rules
report_scenes $out/route

# Report hold at the pins whose paths the change made: the new flops' inputs, the changed registers' D pins and
# the scan inputs behind the new flops
set eco_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match $scan_family $master]} { continue }
    set pins {}
    if {[dict exists $new_names $name]} {
        set pins {D SCD}
    } elseif {[dict exists $touched_nets [[[$inst findITerm D] getNet] getName]]} {
        set pins {D}
    }
    if {[dict exists $touched_nets [[[$inst findITerm SCD] getNet] getName]]} {
        lappend pins SCD
    }
    foreach pin [lsort -unique $pins] {
        lappend eco_pins [get_pins "[string map {\\ {}} $name]/$pin"]
    }
}
set eco_file [open $out/route.eco_hold.rpt w]
foreach scene {func_fast shift_fast func_slow shift_slow} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $eco_pins -group_path_count 1 -sort_by_slack] 0]
    set line [format "%-10s %d pins, worst hold slack %.3f ns at %s" $scene [llength $eco_pins] \
        [expr {1e9 * [$path slack]}] [get_full_name [$path pin]]]
    puts $eco_file $line
    puts "ECO hold: $line"
}
close $eco_file
