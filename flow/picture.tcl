# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {256x16 256x32 256x48 256x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(FLOW_DEF)

save_image -width 1600 $::env(FLOW_IMAGE)
