# Gloxinia-DSRC revision C, per-channel overload flags as an ECO on revision B

include = ["signoff/dsrc.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_revc_feeds.toml"]

# The patched RTL, testbench and model, copied by make revc into the build folder
design = "build/flow/revc/design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

[files]
synth = "build/flow/revc/synth/dsrc.v"
def = "build/flow/revc/route.def"
gds = "build/flow/revc/dsrc_revc.gds"

# Crossings
# The flags of each channel cross to the ring through a sync_2ff each, like rc_overload, and the shared entry
# for core status (u_loader.rc_overload*) names them.

# Frozen against revision B
# The ECO adds the flag registers, their cones and the read path, so logic and netlist change. Pins, outline,
# ports and the clock tree must stay as in revision B. The new flops join existing leaf nets of the tree, so
# they are its only new sinks. Placement is not kept, because the ECO removes the gates of the old read path,
# which that check counts as moved start cells. The goals below hold the cells that moved.

[frozen]
start = "build/flow/revb/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_burst.ev_channel*", "u_loader.rc_overload_channel*", "u_ring.u_overload*_sync*"]
reason = "the 27 flops of the per-channel overload flags are new sinks of the existing clock tree"

# Moved and added cells
# Revision B has 42,452 standard cells with its antenna diodes and without fill, and at most 1% of them may move
# and at most 1% may be added.

[[goal]]
figure = "die_area_um2"
max = 3018200

[[goal]]
figure = "moved_cell_share"
value = "cells_moved / 42452"
max = 0.01

[[goal]]
figure = "added_cell_share"
value = "cells_added / 42452"
max = 0.01

# Hold
# The ECO's paths may not lower revision B's worst hold slack of 31 ps at the fast corner (run signoff-revb-2).

[[goal]]
figure = "hold_slack_ns"
min = 0.031

# Internal checks, on the patched testbench

[[extra_bench]]
top = "tb_dsrc"
files = ["build/flow/revc/tb/tb_dsrc.sv", "build/flow/revc/tb/bench_internal.sv"]
inc = ["build/flow/revc/tb"]
plusargs = ["+test=resets +seed=7"]

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_revc_feeds.toml"
built = "build/feeds/dsrc_revc_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_revc.pins.csv"
built = "build/handoff/dsrc_revc/dsrc_revc.pins.csv"
