# Clock trees of the low-power spin

source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Build the trees
# The kit's Liberty limits every net to a fanout of 8, clock nets included, so leaf clusters hold eight sinks at most.
estimate_parasitics -placement
build_clock_trees $clock_max_skew -sink_clustering_size $clock_cluster_size

# Buffer the gated clocks that got no tree
# The tree builder leaves a clock gate with only a few registers driving them directly, and sign-off wants a tree there.
set lone_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_sdfrbp_* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {$direct} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name gated_clock_buffer \
            -net_name gated_clock
        incr lone_gates
    }
}
puts "Gated clocks buffered: $lone_gates"

# Measure the registers' mean clock arrival
# Clock gates move the registers behind them later, so the memories' lead is set from this mean rather than
# from the arrival at the memories' own leaves.
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match $scan_family [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Register clock arrival: mean %.3f ns over %d registers" $register_mean [llength $arrivals]]

# Move the memory clock pins up the tree
# Each step takes the pin from its leaf net to the net that feeds that leaf's buffer, about one buffer delay earlier.
# It stops before the lead over the registers' mean passes the planned lead, or at a full net.
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved 0
foreach inst $memories {
    set clock_pin [$inst findITerm A_CLK]
    set sram_pin [get_pins [$inst getName]/A_CLK]
    while {1} {
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set feed [[$buffer findITerm A] getNet]
        if {[llength [$feed getITerms]] - 1 >= $clock_cluster_size} break
        set next_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        if {$register_mean - $next_arrival > $memory_clock_lead} break
        $clock_pin disconnect
        $clock_pin connect $feed
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        incr moved
    }
    puts [format "%-40s clock %.3f ns before the registers' mean" [$inst getName] \
        [expr {$register_mean - [get_property $sram_pin arrival_max_rise]}]]
}
puts "Memory clock steps: $moved"

# Read the constraints again against the built tree
# Port delays count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_modes

# Repair setup and hold in both modes at both corners
# The hold margin is for the memories, whose hold times at the slow corner are large.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_scenes $out/cts

# Save
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
