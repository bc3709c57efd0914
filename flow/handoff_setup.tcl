# One mode and corner of the final layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Read the corner's views as sign-off reads them
# Sign-off takes the cells from the layout platform's copy of the kit's Liberty and the memories from the kit.
switch $::env(HANDOFF_CORNER) {
    slow { set cell_view slow_1p08V_125C; set memory_view slow_1p08V_125C }
    fast { set cell_view fast_1p32V_m40C; set memory_view fast_1p32V_m55C }
    default { error "unknown corner $::env(HANDOFF_CORNER)" }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
read_db $::env(HANDOFF_DB)
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set memories [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $memories] {
    read_liberty $kit/sg13g2_sram/lib/${master}_$memory_view.lib
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again
# The port budgets ask for clock arrivals, after which the timer keeps its reduced nets until the next read.
read_spef $::env(HANDOFF_SPEF)
