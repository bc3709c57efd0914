# Scan flop swap

# Replace each flop by the scan flop under its own name
# The flops are rebuilt rather than remastered, since the scan cell has two pins more.
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for $scan_cell"
