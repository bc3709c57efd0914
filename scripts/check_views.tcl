# Flat port timing for the view check

source flow/handoff_setup.tcl
set figures [open $::env(HANDOFF_FIGURES) w]
proc emit {args} { puts $::figures [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc edge_name {mark} { expr {$mark eq "^" ? "rise" : "fall"} }
emit view $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)

# Record the derates, which the Liberty's delay arcs leave to the top
set constraints [file rootname $::env(HANDOFF_FIGURES)].sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
foreach line [split [read $file] \n] {
    if {![string match set_timing_derate* $line]} continue
    if {![regexp {^set_timing_derate((?: -(?:cell_delay|net_delay|cell_check))*) -(early|late) ([0-9.]+)$} $line -> kinds side value]} {
        error "cannot read the derate line '$line'"
    }
    if {$kinds eq ""} { set kinds {-cell_delay -net_delay} }
    foreach kind $kinds {
        emit derate [string trimleft $kind -] $side $value
    }
}
close $file

# Record the transition at each clock port
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        set vertex [lindex [$pin vertices] 0]
        emit clock [get_full_name $pin] [get_name $clock] [ns [$vertex slew rise max]] [ns [$vertex slew fall max]]
    }
}

# Find the active clock edge of the register whose output starts a path
proc launch_edge {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} { set found [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    if {$found eq ""} { error "path to an output starts at [get_full_name $pin], which launches no data" }
    return $found
}

# Record setup and hold at each link input, and clock to output at each link output
# An input's figure is its data delay to the register less the capture clock's latency, plus the check, at the worst
# register. That is what the Liberty's setup and hold arcs hold, with the mode's derates in them.
set ports [lsort -dictionary [lmap port [concat [get_ports in_*] [get_ports out_*]] { get_full_name $port }]]
foreach name $ports {
    set pin [sta::find_pin $name]
    set direction [sta::pin_direction $pin]
    emit port $name $direction
    if {$direction eq "input"} {
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach {side role} {max setup min hold} {
                set worst {}
                foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay $side -group_path_count 1000000 \
                                 -endpoint_path_count 1] {
                    if {[$end check_role] ne $role} continue
                    set start [lindex [$end points] 0]
                    if {[get_full_name [$start pin]] ne $name} { error "path from $name starts at [get_full_name [$start pin]]" }
                    set delay [expr {[$end data_arrival_time] - [$start arrival]}]
                    set value [expr {$role eq "setup" ? $delay - [$end target_clk_delay] + [$end margin]
                                     : [$end target_clk_delay] - $delay + [$end margin]}]
                    set clock_edge [$end target_clk_edge]
                    set key [list [get_name [sta::ClockEdge_clock $clock_edge]] [edge_name [sta::ClockEdge_transition $clock_edge]]]
                    if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
                }
                dict for {key value} $worst {
                    emit check $name $role {*}$key $rf [ns $value] [ns [$vertex slew $rf max]]
                }
            }
        }
    } else {
        set load [sta::Net_capacitance [get_nets -of_objects [get_ports $name]] [sta::cmd_scene] max]
        foreach rf {rise fall} {
            foreach {side late} {max 1 min 0} {
                set worst {}
                foreach end [find_timing_paths -${rf}_to [get_ports $name] -path_delay $side -group_path_count 1 \
                                 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
                    set clock [$end startpoint_clock]
                    set edge [launch_edge [$end startpoint]]
                    set launch [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
                    set value [expr {[$end data_arrival_time] - $launch}]
                    set key [list [get_name $clock] $edge]
                    if {![dict exists $worst $key] || ($late ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
                        dict set worst $key $value
                    }
                }
                dict for {key value} $worst {
                    emit delay $name [expr {$late ? "late" : "early"}] {*}$key $rf [ns $value] [format %.6f [expr {$load * 1e12}]]
                }
            }
        }
    }
}
emit end
close $figures
puts "check_views: flat port timing of mode $::env(HANDOFF_MODE) at the $::env(HANDOFF_CORNER) corner in $::env(HANDOFF_FIGURES)"
