# Revision D1 of dsrc, a metal-only fix on revision D's spares

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fix_layers $::env(REVD1_LAYERS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "revision D1: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "revision D1: no net $name" }
    return $net
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the start state of every cell, fill included
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "Revision D: [dict size $start_cells] cells with fill"

# Read the table of gates
set gates {}
set table [open $::env(REVD1_GATES)]
set header {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    set fields [split $line ,]
    if {[llength $fields] != 7} { error "revision D1: not 7 fields in '$line'" }
    if {$header eq {}} {
        set header $fields
        continue
    }
    set row {}
    foreach key $header value $fields { dict set row $key [string trim $value] }
    lappend gates $row
}
close $table
puts "Table: [llength $gates] gates"

# Unused spares by cluster and kind
# A spare is unused while every input sits on a tie net of its cluster.
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_c*_lo_* [$net getName]]} { return 0 }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} { continue }
    if {[spare_unused $inst]} { dict lappend free $cluster $kind $inst }
}
puts "Clusters with unused spares: [dict size $free]"

# Choose one cluster for each group
# The cluster is the nearest to the cells that the group's existing nets and moved pins join, among those with an
# unused spare of every kind that the group needs.
set new_nets {}
foreach row $gates {
    lassign [split [dict get $row output] =] pin net
    dict set new_nets $net 1
}
set groups {}
foreach row $gates {
    dict lappend groups [dict get $row group] $row
}
set chosen {}
dict for {group rows} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set needed {}
    foreach row $rows {
        dict incr needed [dict get $row kind]
        foreach connection [dict get $row inputs] {
            lassign [split $connection =] pin name
            if {[dict exists $new_nets $name]} { continue }
            foreach iterm [[find_net $name] getITerms] {
                lassign [cell_center [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        foreach moved [dict get $row moved] {
            set inst [find_inst [file dirname $moved]]
            lassign [cell_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set best ""
    set best_distance 1e18
    dict for {cluster kinds} $free {
        set complete 1
        dict for {kind number} $needed {
            if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] < $number} { set complete 0 }
        }
        if {!$complete} { continue }
        lassign [cell_center [lindex [dict get $kinds [lindex [dict keys $kinds] 0]] 0]] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "revision D1: no cluster has the spares of group $group" }
    dict set chosen $group $best
    puts [format "Group %s takes cluster %s, %.1f um from the centre of its cells" $group $best \
        [expr {$best_distance / double($dbu)}]]
}

# Global routing opens before any change, on the fix's layers
set_routing_layers -signal $fix_layers
global_route -start_incremental

# Reconnect the spares
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

set used {}
foreach row $gates {
    set group [dict get $row group]
    set kind [dict get $row kind]
    set cluster [dict get $chosen $group]
    set pool [dict get $free $cluster $kind]
    set inst [lindex $pool 0]
    dict set free $cluster $kind [lrange $pool 1 end]
    lappend used [list [dict get $row gate] [$inst getName]]

    # A spare is kept from repair by its do-not-touch mark, which must be lifted while it is reconnected
    $inst setDoNotTouch 0
    lassign [split [dict get $row output] =] pin name
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
    touch $net
    foreach connection [dict get $row inputs] {
        lassign [split $connection =] pin name
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [find_net $name]
        touch [find_net $name]
    }
    foreach moved [dict get $row moved] {
        set iterm [[find_inst [file dirname $moved]] findITerm [file tail $moved]]
        if {$iterm eq "NULL"} { error "revision D1: no pin $moved" }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    puts [format "Gate %s is %s: %s -> %s, %d pins moved" [dict get $row gate] [$inst getName] \
        [dict get $row inputs] [dict get $row output] [llength [dict get $row moved]]]
}

# Route the changed nets
foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets to route: [dict size $touched]"
# A detailed route held to the fix's layers takes every net of revision D with wires above them for a fault and
# moves thousands of nets, with or without a do-not-touch mark on them (runs revd1-1 and revd1-4), so it may use
# every layer.
global_route -end_incremental
set guide_layers {}
foreach name [dict keys $touched] {
    foreach guide [[find_net $name] getGuides] {
        dict incr guide_layers [[$guide getLayer] getName]
    }
}
puts "Guides of the changed nets by layer: $guide_layers"

# Block the free space of the layers above the fix's around the changed nets
# The router takes the changed nets onto Metal4 and Metal5 even with their guides below, so the free tracks there
# are blocked in a window around the cells of each changed net, with a gap around each wire of revision D, which
# keeps those wires where they are (runs revd1-2 and revd1-3). It still moves a few nets there to make way, and
# the changed nets take their tracks (run revd1-10).
set tech [[ord::get_db] getTech]
set top_layer [lindex [split $fix_layers -] end]
set blocked_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[$tech findLayer Metal5] getRoutingLevel]} {
        lappend blocked_layers [$layer getName]
    }
}
# One window for each changed net, around its cells
set window_margin [expr {40 * $dbu}]
set die [$block getDieArea]
set window_arguments {}
foreach name [dict keys $touched] {
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    foreach iterm [[find_net $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 > $x2} { continue }
    lappend window_arguments --window [expr {max([$die xMin], $x1 - $window_margin) / double($dbu)}] \
        [expr {max([$die yMin], $y1 - $window_margin) / double($dbu)}] \
        [expr {min([$die xMax], $x2 + $window_margin) / double($dbu)}] \
        [expr {min([$die yMax], $y2 + $window_margin) / double($dbu)}]
}
set layer_numbers {Metal4 50 Metal5 67}
set layer_arguments {}
foreach name $blocked_layers { lappend layer_arguments --layer $name [dict get $layer_numbers $name] }
exec $::env(PYTHON_EXE) scripts/fix_blockages.py $::env(REVD1_BASE_GDS) {*}$window_arguments {*}$layer_arguments \
    --tcl $out/fix_blockages.tcl >@ stdout
set fix_blockages {}
proc fix_blockage {layer x1 y1 x2 y2} {
    set to_dbu [list [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] \
        [expr {round($y2 * $::dbu)}]]
    lappend ::fix_blockages [odb::dbObstruction_create $::block [$::tech findLayer $layer] {*}$to_dbu]
}
source $out/fix_blockages.tcl
puts [format "Blocked %s in %d windows with %d blockages" [join $blocked_layers {, }] \
    [expr {[llength $window_arguments] / 5}] [llength $fix_blockages]]
if {[info exists ::env(FLOW_ROUTE_HOOK)]} {
    source $::env(FLOW_ROUTE_HOOK)
    route_fix_nets [dict keys $touched] Metal5 $out/route.drc.rpt
} else {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1
}
foreach blockage $fix_blockages { odb::dbObstruction_destroy $blockage }

# Check antennas
set antenna_faults [check_antennas -report_file $out/route.antenna.rpt]
puts "Antenna faults: $antenna_faults"

# No cell may move, change or go
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "revision D1: new cell $name" }
    lassign [dict get $start_cells $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        error "revision D1: cell $name moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "revision D1: a cell was removed" }

global_connect
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# List the gates with their spares and the rerouted nets
set listing [open $out/fix_gates.txt w]
puts $listing "# gate spare x_um y_um"
foreach entry $used {
    lassign $entry gate name
    lassign [[find_inst $name] getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" $gate $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $listing "# rerouted nets"
foreach name [lsort [dict keys $touched]] { puts $listing $name }
close $listing

# Time on extracted wires
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules
report_scenes $out/route

# Report the slack at the pins whose paths the fix made
set fix_pins {}
foreach row $gates {
    foreach moved [dict get $row moved] {
        lappend fix_pins [get_pins [string map {\\ {}} $moved]]
    }
}
set fix_file [open $out/route.fix_paths.rpt w]
foreach scene {func_fast shift_fast func_slow shift_slow} {
    foreach delay {min max} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $fix_pins -group_path_count 1 \
            -sort_by_slack] 0]
        set line [format "%-10s %s %d pins, worst slack %.3f ns at %s" $scene $delay [llength $fix_pins] \
            [expr {1e9 * [$path slack]}] [get_full_name [$path pin]]]
        puts $fix_file $line
        puts "Fix paths: $line"
    }
}
close $fix_file
