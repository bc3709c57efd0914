# Extraction for the hand-off views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Read the final layout as sign-off reads it
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {256x16 256x32 256x48 256x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(HANDOFF_DEF)

# Set the cut resistances that sign-off extracts with
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(HANDOFF_WORK)/nominal.spef
write_spef $nominal

# Scale the capacitance unit for each corner
# The rules are nominal only, so sign-off takes max and min RC as the nominal capacitance scaled up and down, with the
# resistance left as it is. Scaling the unit line gives its files exactly.
set file [open $nominal]
set text [read $file]
close $file
foreach corner $::env(HANDOFF_RC) {
    lassign [split $corner :] name scale
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "$nominal has no capacitance unit of 1 PF"
    }
    set spef $::env(HANDOFF_PREFIX).$name.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    puts "handoff: wrote $spef with capacitance scaled by $scale"
}
