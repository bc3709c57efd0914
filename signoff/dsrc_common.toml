# Gloxinia-DSRC, settings that the revisions and the speed grade share
# Modes are set in each configuration, since the speed grade has constraints of its own.

# Views
# The layout is built on the kit's own LEF views, so sign-off reads the same ones.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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

# Crossings between the ring and core clocks

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode passes both reset ports straight through the reset synchronisers, so scan controls the flops directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through a reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rc_run*", "u_ring.rc_request*", "u_ring.rc_ring_alive*"]
reason = "run, table request and ring status enter the core through a sync_2ff each"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.rc_acknowledge*", "u_loader.ctl_running*", "u_loader.rc_overload*", "u_loader.rc_frame_error*",
        "u_loader.rc_core_alive*"]
reason = "acknowledge and core status enter the ring through a sync_2ff each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rc_kind*", "u_ring.rc_memory*", "u_ring.rc_address*", "u_ring.rc_wdata*"]
gated_by = ["u_loader.u_request_sync.stage2*"]
reason = "command, address and write data are held stable while the request is high, and the core reads them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rc_mode*", "u_ring.rc_ratio_n*", "u_ring.rc_ratio_d*"]
gated_by = ["u_loader.u_run_sync.stage2*"]
reason = "mode and ratio cannot change while run is high, and the core captures them behind the synchronised run"

[[crossing]]
scheme = "qualified"
from = ["u_loader.rc_rdata*"]
gated_by = ["u_ring.u_acknowledge_sync.stage2*"]
reason = "read data is held stable while the acknowledge is high, and the ring takes it behind the synchronised acknowledge"

# Size
# The customer's requirements plan about 32,000 cells, half the planned size in the locked limits, so the
# netlist is also held to 1.5 times the requirement's figure.

[[goal]]
figure = "logic_cells"
max = 48000
