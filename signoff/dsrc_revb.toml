# Gloxinia-DSRC revision B, the northern tenth of the outline ceded

include = ["signoff/dsrc.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_revb_feeds.toml"]
design = "design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

[files]
synth = "build/flow/synth/dsrc.v"
def = "build/flow/revb/route.def"
gds = "build/flow/revb/dsrc_revb.gds"

# Frozen against revision A
# Revision B is a script on revision A's routed layout, so its netlist, clock tree and pin order must match
# revision A's, with only buffers and resized cells allowed in the logic.

[frozen]
start = "build/flow/route.def"
keep = ["logic", "ports", "clock_tree", "pin_order"]
reason = "revision B cedes the northern tenth of revision A's outline and may change only the north pins' places, the grid above the new edge and the wires of the north pins' nets"

# Outline and moved cells
# Revision A has 42,452 standard cells with its antenna diodes and without fill (placed_cells of run signoff-4),
# and at most a quarter of them may move.

[[goal]]
figure = "die_area_um2"
max = 3018200

[[goal]]
figure = "moved_cell_share"
value = "cells_moved / 42452"
max = 0.25

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_revb_feeds.toml"
built = "build/feeds/dsrc_revb_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_revb.pins.csv"
built = "build/handoff/dsrc_revb/dsrc_revb.pins.csv"

# Internal checks
# The main testbench reads only the ports. This second build adds checks bound to the SRAM and clock gate cells
# (idle memories after power-up and stops, the resampler's stages emptying together), which catch faults that no
# port shows.

[[extra_bench]]
top = "tb_dsrc"
files = ["tb/tb_dsrc.sv", "tb/bench_internal.sv"]
inc = ["tb"]
plusargs = ["+test=resets +seed=7"]
