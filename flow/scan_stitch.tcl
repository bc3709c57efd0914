# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc output_net {inst name} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Remove the cells that tie a scan output low, and free its port
proc free_port {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return }
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|tielo)} [[$inst getMaster] getName]]} {
            error "$port is driven by [$inst getName], not by a tie"
        }
        foreach input [$inst getITerms] {
            set feed [$input getNet]
            if {![$input isInputSignal] || $feed eq "NULL"} continue
            $input disconnect
            if {[llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
                set tie [[lindex [$feed getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $feed
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Sort the scan flops by clock domain
# The database escapes the brackets of flattened names, the timer does not.
set ring_names {}
foreach cell [all_registers -clock clk_ring -edge_triggered -cells] { dict set ring_names [get_full_name $cell] 1 }
set core_names {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] { dict set core_names [get_full_name $cell] 1 }
set core_box [$block getCoreArea]
set span [expr {max([$core_box dx], [$core_box dy])}]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {int(1023.0 * ($x - [$core_box xMin]) / $span)}]
    set y [expr {int(1023.0 * ($y - [$core_box yMin]) / $span)}]
    set entry [list [hilbert_index $x $y 10] $inst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $ring_names $name]} {
        lappend ring_flops $entry
    } elseif {[dict exists $core_names $name]} {
        lappend core_flops $entry
    } else {
        error "scan flop $name is clocked by neither clk_core nor clk_ring"
    }
}

# Order each domain along a space-filling curve over the placement
# A synchroniser's second stage follows its first, so that the first stage feeds only its own partner.
proc chain_order {entries} {
    set order [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
    set second {}
    foreach inst $order {
        set name [$inst getName]
        if {[regsub {\.stage2(\$|$)} $name {.stage1\1} first]} { dict set second $first $inst }
    }
    set result {}
    foreach inst $order {
        set name [$inst getName]
        if {[regexp {\.stage2(\$|$)} $name]} continue
        lappend result $inst
        if {[dict exists $second $name]} { lappend result [dict get $second $name] }
    }
    return $result
}
set core_order [chain_order $core_flops]
set ring_order [chain_order $ring_flops]

# Split the core domain into balanced chains
set chains {}
set count [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set length [expr {$count / $core_chain_count + ($chain < $count % $core_chain_count)}]
    lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
}
lappend chains $ring_order

# Stitch each chain from its scan input to its scan output
# A chain never ends on a synchroniser's first stage: such a flop trades places with the one before it.
set chain 0
foreach flops $chains {
    set last [lindex $flops end]
    if {[regexp {\.stage1(\$|$)} [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst scan_chain${chain}_[incr position]]
    }
    free_port scan_out\[$chain\]
    [$block findBTerm scan_out\[$chain\]] connect $previous
    puts "Chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
}
