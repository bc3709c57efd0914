# Netlist for the equivalence check

source flow/setup.tcl

# Remove the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(FLOW_OUT)
