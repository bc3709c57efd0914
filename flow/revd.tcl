# Revision D of dsrc, spare cells on revision C

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)
source $::env(REVD_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells of one cluster
# Every input of a spare is tied low, the diodes' too, a tie cell driving at most 8 of them. The tie-high cell's
# output stays open, as a source that a metal fix can join.
set spare_mix {
    inv     sg13g2_inv_2     2
    buf     sg13g2_buf_2     1
    nand2   sg13g2_nand2_2   1
    nor2    sg13g2_nor2_2    1
    nand3   sg13g2_nand3_1   1
    nor3    sg13g2_nor3_2    1
    and2    sg13g2_and2_2    1
    or2     sg13g2_or2_2     1
    a21oi   sg13g2_a21oi_2   1
    o21ai   sg13g2_o21ai_1   1
    xor2    sg13g2_xor2_1    1
    mux2    sg13g2_mux2_2    1
    sdfrbp  sg13g2_sdfrbp_1  1
    tiehi   sg13g2_tiehi     1
    antennanp sg13g2_antennanp 2
}
set tie_master sg13g2_tielo
set tie_fanout 8

# Keep the start state of every cell
set start_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { continue }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [[$inst getMaster] getName]]
}
puts "Revision C: [dict size $start_cells] cells without fill"

# Clear the fill, so that its sites take the spares
remove_fillers
global_route -start_incremental

# Create the clusters
proc new_cell {name master x y} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { error "revision D: no master $master" }
    set inst [odb::dbInst_create $::block $library_master $name]
    $inst setLocation [expr {int($x - [$library_master getWidth] / 2)}] [expr {int($y - [$library_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    return $inst
}

# A cluster whose centre lies in a placement region joins that region's group, since other cells are kept out
proc region_group {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

set spare_cells {}
set tie_nets {}
foreach cluster $spare_clusters {
    lassign $cluster number x_um y_um unit
    set x [expr {$x_um * $dbu}]
    set y [expr {$y_um * $dbu}]
    set first [llength $spare_cells]
    set inputs {}
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell spare_c${number}_${kind}_$index $master $x $y]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }
    set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [new_cell spare_c${number}_tielo_$tie $tie_master $x $y]
        set net [odb::dbNet_create $block spare_c${number}_lo_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend tie_nets $net
    }
    set group [region_group $x $y]
    if {$group ne "NULL"} {
        foreach inst [lrange $spare_cells $first end] { $group addInst $inst }
        puts "Cluster $number joins [$group getName]"
    }
}
puts "Spares: [llength $spare_cells] cells in [llength $spare_clusters] clusters, [llength $tie_nets] tie nets"

# Legalize the spares into the free sites with every cell of revision C locked
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        error "revision D: cell $name of revision C moved or changed"
    }
    $inst setPlacementStatus $status
}

# Report how far each spare lies from its cluster's centre
set largest 0.0
foreach cluster $spare_clusters {
    lassign $cluster number x_um y_um
    foreach inst [$block getInsts] {
        if {![string match spare_c${number}_* [$inst getName]]} { continue }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set largest [expr {max($largest, abs($cx - $x_um) + abs($cy - $y_um))}]
    }
}
puts [format "Legalized %d spares, largest %.1f um from their cluster's centre" [llength $spare_cells] $largest]

# Keep the spares out of any later repair
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

# Supply pins, and routes of the tie nets
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Check antennas
set antenna_faults [check_antennas -report_file $out/route.antenna.rpt]
if {$antenna_faults != 0} { error "revision D: $antenna_faults antenna faults on the tie nets" }

# Fill the rows again and save
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# List the spares with their places
set listing [open $out/spare_cells.txt w]
puts $listing "# cell master x_um y_um"
foreach inst $spare_cells {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
}
close $listing

# Time on extracted wires
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules
report_scenes $out/route
