# Gloxinia-DSRC revision A, flat

include = "signoff/dsrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dsrc.v"
def = "build/flow/place.def"

# Views
# The layout is built on the kit's own LEF views, so sign-off reads the same ones.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

# Scan ports in the functional mode
# The specification budgets them in shift alone. In func they are held to half the period of their chain's
# clock, so that the chain ends stay constrained there too.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement, so the RTL's scan inputs are unread and its scan outputs tied low"
