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

# Read the slow corner, and the fast one for the stages behind the tree
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach size $memories {
    lappend slow_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
set scenes [info exists ::env(FLOW_SCENES)]
foreach lib [expr {$scenes ? [concat $slow_libs $fast_libs] : $slow_libs}] {
    read_liberty $lib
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

# Read the constraints
# Behind the tree both modes are timed at both corners in one session, so that repairs see the shift paths too.
proc read_modes {} {
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
}
if {$scenes} {
    read_modes
    define_scene func_slow -mode func -liberty $slow_libs
    define_scene func_fast -mode func -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
} elseif {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}

# Take wire values from the kit's layout flow, which sign-off extraction also follows
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
