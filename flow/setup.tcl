# Kit views and wire values

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {256x16 256x32 256x48 256x64}

set_thread_count 8

# Read layers, cells and memories
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size $memories {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Read the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $memories {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Keep latches, tri-states and flops without a scan input out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

# Load the design
if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design dsrc
} else {
    read_db $::env(FLOW_INPUT_DB)
}
if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}

# Take wire values from the kit's layout flow, which sign-off extraction also follows
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
