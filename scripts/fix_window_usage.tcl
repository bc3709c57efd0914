# Global-route map, access points and guides for the fix window

set_thread_count 4
read_db $::env(CAUSE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(CAUSE_OUT)
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Write the stored capacity and usage of every gcell
if {$::env(CAUSE_MODE) eq "base"} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "fix window: the database holds no gcell grid" }
    set file [open $out/grt_map.csv w]
    puts $file "layer,gx,gy,x_um,y_um,capacity,usage"
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    foreach name $layers {
        set layer [$tech findLayer $name]
        for {set gx 0} {$gx < [llength $grid_x]} {incr gx} {
            for {set gy 0} {$gy < [llength $grid_y]} {incr gy} {
                puts $file [format "%s,%d,%d,%.2f,%.2f,%g,%g" $name $gx $gy [expr {[lindex $grid_x $gx] / 1000.0}] \
                    [expr {[lindex $grid_y $gy] / 1000.0}] [$grid getCapacity $layer $gx $gy] [$grid getUsage $layer $gx $gy]]
            }
        }
    }
    close $file
    puts "fix window: wrote $out/grt_map.csv"

    # Find the access points of the spares' pins
    pin_access
    set file [open $out/access_points.csv w]
    puts $file "inst,pin,x,y,layer,up,north,south,east,west,preferred"
    foreach name [split $::env(CAUSE_INSTS) ,] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "fix window: no cell $name" }
        lassign [$inst getLocation] origin_x origin_y
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} { continue }
            set preferred [$iterm getPrefAccessPoints]
            foreach point [$iterm getAccessPoints] {
                lassign [$point getPoint] x y
                set flags {}
                foreach direction {UP NORTH SOUTH EAST WEST} { lappend flags [$point hasAccess $direction] }
                puts $file [join [list $name [[$iterm getMTerm] getName] [expr {$origin_x + $x}] [expr {$origin_y + $y}] \
                    [[$point getLayer] getName] {*}$flags [expr {[lsearch -exact $preferred $point] >= 0}]] ,]
            }
        }
    }
    close $file
    puts "fix window: wrote $out/access_points.csv"
}

# Write the guides of the rerouted nets
if {$::env(CAUSE_MODE) eq "fix"} {
    set file [open $out/guides.csv w]
    puts $file "net,layer,x1,y1,x2,y2"
    foreach name [split $::env(CAUSE_NETS) ,] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "fix window: no net $name" }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $file [join [list $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
        }
    }
    close $file
    puts "fix window: wrote $out/guides.csv"
}
