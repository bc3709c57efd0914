# Setup slack by path class and by unit

set ::clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]
source flow/setup.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(CLASS_REPORT)

# Estimate wires from global routes on a routed stage, else from the placement
# Global routing is run again here, with the flow's layers and adjustments, because a database keeps no routes.
if {[info exists ::env(CLASS_ROUTE)] && $::env(CLASS_ROUTE)} {
    source flow/settings.tcl
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route_on_tracks -allow_congestion
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires placement
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
    return top
}

proc is_memory {pin} {
    string match *u_sram/* [get_full_name $pin]
}

# Name the class of a path from its ends
# The order matters: a path from a memory into the shaper is a memory read path.
proc class_of {path} {
    set start [$path startpoint]
    set end [$path pin]
    set from [get_full_name $start]
    set to [get_full_name $end]
    if {[$path is_path_delay]} {
        return [expr {[string match rst_* $from] ? "reset assertion (bounded)" : "ring and core crossings (bounded)"}]
    }
    if {[$path check_role] eq "recovery"} { return "reset release (recovery)" }
    if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
        return [expr {[string match scan_* $from] || [string match scan_* $to] ? "scan chain ends" : "link ports"}]
    }
    if {[is_memory $start]} { return "memory read (clock to output)" }
    if {[is_memory $end]} { return "memory address, data and enable inputs" }
    if {[string match u_burst.u_shaper.* $to]} { return "shaper loop" }
    if {[string match u_burst.u_cic.history* $to]} { return "CIC history" }
    if {[string match u_resampler.token* $to]} { return "resampler token stages" }
    return "other ([unit_of $to])"
}

# Take the worst path to every endpoint of the functional mode
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst_all [tcl::mathfunc::min {*}[lmap path $paths { expr {1e9 * [$path slack]} }]]
set classes {}
set units {}
foreach path $paths {
    set slack [expr {1e9 * [$path slack]}]
    set class [class_of $path]
    set unit [unit_of [get_full_name [$path pin]]]
    foreach {table key} [list classes $class units $unit] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [dict create worst $slack failing 0 near 0 count 0 \
                from [get_full_name [$path startpoint]] to [get_full_name [$path pin]]]
        }
        dict with $table $key {
            incr count
            if {$slack < $worst} { lassign [list $slack [get_full_name [$path startpoint]] [get_full_name [$path pin]]] worst from to }
            if {$slack < 0} { incr failing }
            if {$slack < $worst_all + 0.1} { incr near }
        }
    }
}

# Write the tables
set file [open $out w]
puts $file [format "Setup at the slow corner, mode func, wires from the %s, %d endpoints, worst %.3f ns" $wires \
    [llength $paths] $worst_all]
foreach {table title} {classes "path class" units unit} {
    puts $file ""
    puts $file [format "%-40s %9s %8s %8s %9s  %s" $title worst_ns failing near_0.1 endpoints "worst path"]
    foreach key [lsort [dict keys [set $table]]] {
        dict with $table $key {
            puts $file [format "%-40s %9.3f %8d %8d %9d  %s -> %s" $key $worst $failing $near $count $from $to]
        }
    }
}
close $file
puts [exec cat $out]
