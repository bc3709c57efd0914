# Test enables of the inferred clock gates

# Join the test enable of each gate that synthesis inferred to scan_en
# The RTL's gates are the cells of the clock_gate wrapper, named u_cell, and have their test enables on scan_en.
# Synthesis ties the test enables of the gates that it infers low. In shift mode every gate must pass the clock,
# so that the chains shift through the gated flops.
set scan_enable [[$block findBTerm scan_en] getNet]
set inferred 0
set joined 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[string match {*.u_cell} [$inst getName]]} continue
    incr inferred
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    $pin disconnect
    $pin connect $scan_enable
    lappend loose $net
    incr joined
}

# Remove the ties and buffers that now drive nothing, back along their inputs
set removed 0
while {[llength $loose] > 0} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[lsearch -exact [$block getNets] $net] < 0} continue
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_tielo [[$driver getMaster] getName]] && \
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend loose [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "Inferred clock gates: $inferred, test enables joined to scan_en: $joined, ties and buffers removed: $removed"
