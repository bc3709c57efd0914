# Revision B of dsrc

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid 5

# Size the new outline
# The north edge lies at 0.9 of revision A's height, on the kit's 5 nm drawing grid just below. The core top
# is the top of the highest row that lies wholly below that edge.
set old_die [$block getDieArea]
set old_core [$block getCoreArea]
set die_top [expr {int(floor(0.9 * [$old_die yMax] / $grid)) * $grid}]
set shift [expr {[$old_die yMax] - $die_top}]
set row_height [expr {round(3.78 * $dbu)}]
set core_top [expr {[$old_core yMin] + (($die_top - [$old_core yMin]) / $row_height) * $row_height}]
puts [format "Revision B die %.3f x %.3f um, core top %.3f um, north pins down by %.3f um" \
    [expr {[$old_die xMax] / double($dbu)}] [expr {$die_top / double($dbu)}] [expr {$core_top / double($dbu)}] \
    [expr {$shift / double($dbu)}]]

# Stop on any cell in the ceded strip
set fill_masters $fill_cells
set strip_fill {}
set strip_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    if {[[$inst getBBox] yMax] <= $core_top} { continue }
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        lappend strip_fill $inst
    } else {
        lappend strip_cells "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $strip_cells] > 0} {
    puts "Cells above the new core top: [join $strip_cells {, }]"
    error "revision B: [llength $strip_cells] placed cells other than fill lie in the ceded strip"
}
puts "Ceded strip: no cells but [llength $strip_fill] fill cells"

# Open incremental global routing before any change
global_route -start_incremental

# Remove the strip's fill, rows and blockage
foreach inst $strip_fill {
    odb::dbInst_destroy $inst
}
set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $core_top} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] > $die_top} {
        odb::dbBlockage_destroy $blockage
    }
}
puts "Removed $removed_rows rows and the north band blockage"

# Set the new die and core
$block setDieArea [odb::Rect x [$old_die xMin] [$old_die yMin] [$old_die xMax] $die_top]
$block setCoreArea [odb::Rect x [$old_core xMin] [$old_core yMin] [$old_core xMax] $core_top]

# Lay the tracks again over the new die
foreach track_grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $track_grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Move the ring pins down to the new north edge
# Each pin keeps its x, layer and shape, so the order on the edge is unchanged.
set north_pins {}
foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$rect
        }
    }
    lappend north_pins [$bterm getName]
}
puts "Moved [llength $north_pins] north pins"

# Trim the supply grid and its pins at the new edge
# Rails, vias and strap pieces wholly above the edge go, and the TopMetal1 straps and pins that cross it end
# on it. The Metal5 straps lie over the memories, below the strip.
set trimmed 0
set dropped 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMax] <= $die_top} { continue }
            if {[$sbox isVia] || [$sbox yMin] >= $die_top} {
                odb::dbSBox_destroy $sbox
                incr dropped
                continue
            }
            odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] $die_top \
                [$sbox getWireShapeType] [$sbox getDirection]
            odb::dbSBox_destroy $sbox
            incr trimmed
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] <= $die_top} { continue }
                set layer [$box getTechLayer]
                set rect [list [$box xMin] [$box yMin] [$box xMax] $die_top]
                odb::dbBox_destroy $box
                if {[lindex $rect 1] < $die_top} {
                    odb::dbBox_create $bpin $layer {*}$rect
                }
            }
        }
    }
}
puts "Supply grid: $trimmed shapes trimmed at the edge, $dropped removed above it"

# Clear the wires that cross the new edge
# Only the north pins' nets reach into the band, and they are routed again from their moved pins.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    if {[[$wire getBBox] yMax] > $core_top || [lsearch -exact $north_pins [$net getName]] >= 0} {
        odb::dbWire_destroy $wire
        lappend rerouted [$net getName]
    }
}
puts "Nets to route again: [llength $rerouted]"

# Route the cleared nets
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Check antennas, the grid and the rows
# A diode would be an added cell that is neither a buffer nor a resized one, so a fault the router's layer
# jumps leave stops the script.
set antenna_faults [check_antennas -report_file $out/route.antenna.rpt]
if {$antenna_faults != 0} {
    error "revision B: $antenna_faults antenna faults after routing"
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# Time on extracted wires
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules
report_scenes $out/route
