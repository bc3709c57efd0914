# Gloxinia-DSRC revision D, revision C with spare cells, the base of the next stepping

include = ["signoff/dsrc.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_revd_feeds.toml"]

# Revision C's patched RTL, testbench and model, since the spares add no function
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
def = "build/flow/revd/route.def"
gds = "build/flow/revd/dsrc_revd.gds"

# Crossings
# The same as revision C's, from the shared entries.

# Frozen against revision C
# The spares go only into sites that fill held, so every cell of revision C stays in place with its size, and the
# clock tree, ports, pins and outline stay too. The spares and their tie cells are new cells, and the fill is
# placed again around them.

[frozen]
start = "build/flow/revc/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*"]
reason = "the spare cells and their tie cells are added in sites that fill cells held; the spare flops' clock pins are tied low"

# No cell of revision C moves or changes its size, and the spares are the only new cells

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 836

[[goal]]
figure = "die_area_um2"
max = 3018200

# Hold
# The spares may not lower revision C's worst hold slack of 31 ps at the fast corner (run signoff-revc-2).

[[goal]]
figure = "hold_slack_ns"
min = 0.031

# Internal checks, on revision C's patched testbench

[[extra_bench]]
top = "tb_dsrc"
files = ["build/flow/revc/tb/tb_dsrc.sv", "build/flow/revc/tb/bench_internal.sv"]
inc = ["build/flow/revc/tb"]
plusargs = ["+test=resets +seed=7"]

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_revd_feeds.toml"
built = "build/feeds/dsrc_revd_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_revd.pins.csv"
built = "build/handoff/dsrc_revd/dsrc_revd.pins.csv"
