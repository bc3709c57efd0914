# Scan chain with one inverter
#
# Reads a layout, puts one sg13g2_inv_1 between scan_in[0]'s net and the scan input of the flop that it
# reaches first, and writes the database. The chain then inverts its data, which the scan chain trace must refuse.

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]

# Find the first flop of chain 0 behind any buffers
set net [[$block findBTerm scan_in\[0\]] getNet]
set target ""
while {$target eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} { set target $iterm; break }
        if {[string match sg13g2_buf_* [$master getName]]} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$target eq "" && $next eq ""} { error "no scan flop behind scan_in\[0\]" }
    if {$target eq ""} { set net $next }
}

# Move that scan input behind a new inverter
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_scan_inverter]
set inverted [odb::dbNet_create $block case_scan_inverted]
$target disconnect
$target connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
puts "case: inverter before [[$target getInst] getName]/SCD"
write_db $::env(CASE_OUT)
