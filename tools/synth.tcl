# Synthesis of dsrc

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {256x16 256x32 256x48 256x64}

set_thread_count 8

# Read the slow corner, cells first so that they set the units
# Latches, tri-states, the clock gate without a test enable and the cells that layout adds itself are barred.
read_liberty -dont_use {
    sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dfrbpq_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
} $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $memories {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Read the layers and cell sizes for the wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size $memories {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Keep every register of the source under its own name
# The shaper's duplicated sign flops are equal by design and must stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart in the report while optimising across them
set_keep_hierarchy -all -across

# Read the clock gating settings of a level that asks for them
set gating [expr {[info exists ::env(SYNTH_GATING)] && $::env(SYNTH_GATING) ne ""}]
if {$gating} { source $::env(SYNTH_GATING) }

read_rtl -top dsrc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
if {$gating} { write_hints $out_dir/stages }

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/dsrc.v
