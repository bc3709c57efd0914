# Floorplan and scan target check

source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {256x16 256x32 256x48 256x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(FLOW_PLACED)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "A"}]
puts "Checking $::env(FLOW_PLACED) against the floorplan and scan targets of revision $revision"

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Report a target that revision B does not keep
proc not_applicable {name reason} {
    puts "N/A  $name: $reason"
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Check utilization at the floorplan, before placement adds buffers
# The tolerance is one point, because the core is a whole number of rows and sites. The compact derivative's
# target is a floor, and its spares, which placement adds, count with the floorplan's cells. The low-power spin's
# utilization follows from the compact derivative's die, so it is reported without a floor.
if {$revision in {A compact compact_lp}} {
    set area 0.0
    set file [open $::env(FLOW_FLOORPLAN)]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
            set master [$db findMaster $cell]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $file
    set core [$block getCoreArea]
    if {$revision in {compact compact_lp}} {
        set spare_area 0.0
        foreach inst [$block getInsts] {
            if {![string match spare_c* [$inst getName]]} continue
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set utilization [expr {100.0 * ($area + $spare_area) / ([um [$core dx]] * [um [$core dy]])}]
        if {$revision eq "compact"} {
            verdict utilization [expr {$utilization >= 100.0 * $target_utilization}] \
                [format "%.2f%% at the floorplan with %.0f um2 of spares, at least %.0f%%" $utilization $spare_area \
                [expr {100.0 * $target_utilization}]]
        } else {
            puts [format "INFO utilization: %.2f%% at the floorplan with %.0f um2 of spares, no floor" \
                $utilization $spare_area]
        }
    } else {
        set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
        verdict utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
            [format "%.2f%% at the floorplan, target %.0f%% within one point" $utilization [expr {100.0 * $target_utilization}]]
    }
} else {
    not_applicable utilization "revision B keeps revision A's cells on a smaller core"
}

# Check the outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$revision in {A compact compact_lp}} {
    verdict aspect [expr {abs($width / $height - $outline_aspect) <= 0.001}] \
        [format "die %.2f x %.2f um, ratio %.4f" $width $height [expr {$width / $height}]]
} else {
    not_applicable aspect [format "revision B keeps the width and cedes the north band, die %.2f x %.3f um" $width $height]
}

# Hold the low-power spin's die, core and signal pins to the compact derivative's routed layout
# The reference is parsed as text, because a session holds one block.
proc place_rect {rect origin orient} {
    lassign $rect x0 y0 x1 y1
    lassign $origin dx dy
    set corners {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch -- $orient {
            N { set point [list $x $y] }
            S { set point [list [expr {-$x}] [expr {-$y}]] }
            W { set point [list [expr {-$y}] $x] }
            E { set point [list $y [expr {-$x}]] }
            FN { set point [list [expr {-$x}] $y] }
            FS { set point [list $x [expr {-$y}]] }
            FW { set point [list $y $x] }
            FE { set point [list [expr {-$y}] [expr {-$x}]] }
            default { reference_fault "pin orientation $orient" }
        }
        lappend corners [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $dy}]
    }
    lassign $corners ax ay bx by
    list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

proc reference_fault {message} {
    puts "FAIL reference: $message"
    exit 1
}

if {$revision eq "compact_lp"} {
    if {![info exists ::env(FLOW_REFERENCE)]} { reference_fault "FLOW_REFERENCE names no routed DEF" }
    set reference $::env(FLOW_REFERENCE)
    puts "Holding the die, core and signal pins to $reference"
    if {[catch {open $reference} file]} { reference_fault $file }

    # Read the reference's units, die, rows and pins
    set reference_dbu ""
    set reference_die ""
    set rows {}
    set statements {}
    set pin_count ""
    set section ""
    set statement ""
    set complete 0
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {$section eq ""} {
            switch -- [lindex $words 0] {
                UNITS { set reference_dbu [lindex $words 3] }
                DIEAREA { set reference_die [regexp -all -inline -- {-?\d+} $line] }
                ROW { lappend rows $words }
                PINS { set section PINS; set pin_count [lindex $words 1] }
            }
            continue
        }
        if {[lindex $words 0] eq "END"} {
            if {[lindex $words 1] eq "PINS"} { set complete 1 }
            break
        }
        append statement " " [string map {";" " ; "} $line]
        if {[string first ";" $line] < 0} continue
        lappend statements [regexp -all -inline {\S+} $statement]
        set statement ""
    }
    close $file
    if {!$complete} { reference_fault "no complete PINS section in $reference" }
    if {![string is integer -strict $reference_dbu] || [llength $reference_die] != 4 || ![llength $rows]} {
        reference_fault "no UNITS, rectangular DIEAREA or ROW statement in $reference"
    }
    if {$pin_count != [llength $statements]} {
        reference_fault "PINS declares $pin_count pins, [llength $statements] read"
    }

    # Take the core as the rows' extent, as the database does
    lassign {} lefts bottoms rights tops
    foreach row $rows {
        lassign $row - - site_name x y orient
        lassign {1 1 0 0} columns lines step_x step_y
        if {[lindex $row 6] eq "DO"} { lassign [lrange $row 7 end] columns - lines - step_x step_y }
        set site NULL
        foreach lib [$db getLibs] {
            set site [$lib findSite $site_name]
            if {$site ne "NULL"} break
        }
        if {$site eq "NULL" || ![string is integer -strict $step_y]} { reference_fault "unparsed row: [join $row]" }
        set site_width [$site getWidth]
        set site_height [$site getHeight]
        if {$orient in {E W FE FW}} {
            lassign [list $site_height $site_width] site_width site_height
        }
        lappend lefts $x
        lappend bottoms $y
        lappend rights [expr {$x + ($columns - 1) * $step_x + $site_width}]
        lappend tops [expr {$y + ($lines - 1) * $step_y + $site_height}]
    }
    set core_box [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$bottoms] \
        [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$tops]]

    # Place the reference's signal pin shapes
    set reference_pins [dict create]
    foreach tokens $statements {
        set name [lindex $tokens 1]
        set use_index [lsearch -exact $tokens USE]
        if {$use_index > 0 && [lindex $tokens $use_index+1] in {POWER GROUND}} continue
        set shapes {}
        set pending {}
        set index 2
        while {[lindex $tokens $index] eq "+"} {
            set key [lindex $tokens $index+1]
            incr index 2
            switch -- $key {
                NET - DIRECTION - USE { incr index }
                SPECIAL - PORT {}
                LAYER {
                    set layer [lindex $tokens $index]
                    incr index
                    while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} { incr index 2 }
                    lappend pending [list $layer [lmap offset {1 2 5 6} { lindex $tokens $index+$offset }]]
                    incr index 8
                }
                PLACED - FIXED - COVER {
                    set origin [lmap offset {1 2} { lindex $tokens $index+$offset }]
                    set orient [lindex $tokens $index+4]
                    foreach shape $pending {
                        lassign $shape layer rect
                        lappend shapes [list $layer {*}[place_rect $rect $origin $orient]]
                    }
                    set pending {}
                    incr index 5
                }
                default { reference_fault "unparsed pin $name at + $key" }
            }
        }
        if {[lindex $tokens $index] ne ";" || [llength $pending] || ![llength $shapes]} {
            reference_fault "unparsed or unplaced pin $name"
        }
        dict set reference_pins $name [lsort $shapes]
    }

    # Compare the die and the core
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set die_um [lmap value $die_box { um $value }]
    set reference_um [lmap value $reference_die { expr {$value / double($reference_dbu)} }]
    verdict die [expr {$reference_dbu == $dbu && $die_box eq $reference_die}] \
        [format "die (%.3f, %.3f) to (%.3f, %.3f) um, reference (%.3f, %.3f) to (%.3f, %.3f) um" \
        {*}$die_um {*}$reference_um]
    set core [$block getCoreArea]
    set core_now [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set core_um [lmap value $core_now { um $value }]
    set reference_um [lmap value $core_box { expr {$value / double($reference_dbu)} }]
    verdict core [expr {$reference_dbu == $dbu && $core_now eq $core_box}] \
        [format "core (%.3f, %.3f) to (%.3f, %.3f) um, reference rows (%.3f, %.3f) to (%.3f, %.3f) um" \
        {*}$core_um {*}$reference_um]

    # Compare every signal pin's layer and shape
    set differ {}
    set added {}
    set first_difference ""
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        incr count
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set shapes [lsort $shapes]
        if {![dict exists $reference_pins $name]} {
            lappend added $name
        } elseif {$shapes ne [dict get $reference_pins $name]} {
            lappend differ $name
            if {$first_difference eq ""} {
                set first_difference "$name [join $shapes {, }] against [join [dict get $reference_pins $name] {, }]"
            }
        }
    }
    set missing [lmap name [dict keys $reference_pins] {
        if {[$block findBTerm $name] ne "NULL"} continue
        set name
    }]
    set detail "[expr {$count - [llength $differ] - [llength $added]}] of $count signal pins equal to the reference\
        in layer and shape, [dict size $reference_pins] in the reference"
    foreach {group names} [list differ $differ missing $missing added $added] {
        if {[llength $names]} { append detail ", [llength $names] $group ([join [lrange $names 0 4] {, }])" }
    }
    verdict pin_shapes [expr {![llength $differ] && ![llength $added] && ![llength $missing] && $count}] $detail
    if {$first_difference ne ""} { puts "     first difference in database units: $first_difference" }
}

# Check that the north band holds no cell or memory
if {$revision eq "A"} {
    set band [expr {round((1.0 - $north_band_share) * [$die dy])}]
    set intruders [lmap inst [$block getInsts] {
        if {[[$inst getBBox] yMax] <= $band} continue
        $inst getName
    }]
    verdict north_band [expr {![llength $intruders]}] \
        [format "%d instances above y = %.2f um %s" [llength $intruders] [um $band] [lrange $intruders 0 4]]
} elseif {$revision eq "compact"} {
    not_applicable north_band "the compact derivative keeps no north band"
} elseif {$revision eq "compact_lp"} {
    not_applicable north_band "the spin keeps the compact derivative's outline, which has no north band"
} else {
    not_applicable north_band "revision B has no north band"
}

# Check pin sides, and the side pins' height
# Revision A's limit is 0.72 of its height, so that the same pins lie in the southern 80% of revision B's edge. The
# compact derivative's is 0.8 of its own.
set side_top [expr {($revision in {A compact compact_lp} ? $side_pin_limit : 0.8) * [$die dy]}]
set misplaced {}
set high {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        in_* { set side west }
        out_* { set side east }
        ring_* { set side north }
        default { set side south }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                set edge south
            }
            if {$edge ne $side} { lappend misplaced "$name on $edge" }
            if {$side in {west east} && [$box yMax] > $side_top} { lappend high $name }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict side_pin_height [expr {![llength $high]}] \
    [format "%d west or east pins above %.2f um %s" [llength $high] [um $side_top] [lrange $high 0 4]]

# Check memory orientations: lower rows mirrored with pins up, upper rows upright
set wrong {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    if {![regexp {(u_[a-z_]+[0-9]*)[./]u_sram$} [$inst getName] -> leaf]} {
        lappend wrong "[$inst getName] unnamed"
        continue
    }
    set lower [regexp {^u_(hist_even|coef_even|samp_even|table[0-3])$} $leaf]
    set expected [expr {$lower ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "$leaf [$inst getOrient]" }
}
verdict memory_orientation [expr {$count == 14 && ![llength $wrong]}] "$count memories, wrong: [lrange $wrong 0 4]"

# Trace the scan chains
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set iterm [lindex [lmap input [$cell getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] ni {A CLK}} continue
            set input
        }] 0]
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Follow a net through buffers, inverters and hold delay cells to the next scan flop, or else to a scan output
# Repair may put an inverter pair on a chain, so inverters are followed and their number must be even.
proc next_flop {net} {
    global scan_family
    set queue [list [list $net 0]]
    set port ""
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                set port [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match $scan_family $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst $inverted]
            }
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $port
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $core_chain_count + 1} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set end ""
    while {1} {
        set step [next_flop $net]
        if {![llength $step]} { lappend chain_faults "chain $chain broken after [llength $flops] flops"; break }
        lassign $step kind item inverted
        if {$inverted} { lappend chain_faults "chain $chain inverted after [llength $flops] flops" }
        if {$kind eq "port"} { set end $item; break }
        lappend flops $item
        set net [[$item findITerm Q] getNet]
        if {[llength $flops] > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    lappend lengths [llength $flops]
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
    if {[llength $flops] && [regexp {\.stage1(\$|$)} [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $chain ends on a synchroniser's first stage"
    }
    set domain [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
    foreach inst $flops {
        if {[clock_port $inst] ne $domain} {
            lappend chain_faults "chain $chain holds [$inst getName], not on $domain"
            break
        }
    }
}
# Spare flops stay out of the chains, and an ECO's new flops may leave the core chains unequal by their number
set spread_limit [expr {[info exists ::env(FLOW_CHAIN_SPREAD)] ? $::env(FLOW_CHAIN_SPREAD) : 1}]
set scan_count 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} { continue }
    if {[string match spare_c* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_count
    }
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set stitched [tcl::mathop::+ {*}$lengths]
verdict chains [expr {![llength $chain_faults]}] "8 chains traced: [join [lrange $chain_faults 0 4] {; }]"
verdict chain_balance [expr {$spread <= $spread_limit}] \
    "core chains of $core_lengths flops, ring chain of [lindex $lengths end], spread limit $spread_limit"
verdict chain_coverage [expr {$stitched == $scan_count}] \
    "$stitched of $scan_count scan flops stitched, $spare_flops spare flops outside the chains"

# Check the routing layers and that TopMetal2 is unused
verdict signal_layers [expr {$signal_layers eq "Metal1-Metal5" && ![dict exists $layers TopMetal1] &&
    ![dict exists $layers TopMetal2]}] "signals on $signal_layers, pins on [dict keys $layers]"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
    }
}
verdict supply_layers [expr {![dict exists $supply_layers TopMetal2] && [dict keys $supply_pins] eq $supply_pin_layer}] \
    "grid on [lsort [dict keys $supply_layers]], supply pins on [dict keys $supply_pins]"

puts "check_floorplan: $passed of [expr {$passed + $failed}] targets hold"
if {$failed} { exit 1 }
