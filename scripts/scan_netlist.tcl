# Placed netlist and scan chains

source flow/settings.tcl
read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)

# Write the netlist
write_verilog $out/dsrc_placed.v
puts "scan_netlist: wrote $out/dsrc_placed.v"

# Follow a net through buffers, hold delay cells and inverters to the next scan flop, or else to a scan output
# Timing repair can split a scan net with a pair of inverters, so inverters are followed too, and a stage reached
# through an odd number of them is an error.
proc next_stage {net} {
    global scan_family
    set queue [list [list $net 0]]
    set port ""
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                if {$inverted} { error "[$bterm getName] is reached through an odd number of inverters" }
                set port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match $scan_family $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
                if {$inverted} { error "[$inst getName] is reached through an odd number of inverters" }
                return [list flop $inst]
            }
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    if {$port ne ""} { return [list port $port] }
    return {}
}

# Count the chains by their scan inputs
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} { incr chains }
if {!$chains} { error "the layout has no scan_in port" }

# Trace each chain from its scan input to its scan output
set file [open $out/chains.f w]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} { error "scan_in\[$chain\] is unconnected" }
    set length 0
    while {1} {
        set step [next_stage $net]
        if {![llength $step]} { error "chain $chain is broken after $length flops" }
        lassign $step kind item
        if {$kind eq "port"} break
        incr length
        if {$length > [llength [$block getInsts]]} { error "chain $chain loops" }
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} { error "chain $chain ends at [$item getName], whose output is unconnected" }
    }
    if {$item ne "scan_out\[$chain\]"} { error "chain $chain ends at $item" }
    puts $file "+length$chain=$length"
    puts "scan_netlist: chain $chain has $length flops"
    incr stitched $length
}
puts $file "+chains=$chains"
close $file

# Compare with the number of scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_family [[$inst getMaster] getName]]} { incr flops }
}
puts "scan_netlist: $stitched of $flops scan flops lie on the $chains chains"
