# Gloxinia-DSRC revision D1, a metal-only fix on revision D's spares, the first metal stepping

include = ["signoff/dsrc.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_revd1_feeds.toml"]

# Revision C's patched RTL, testbench and model with the patches of revision D1, copied by make revd1-bench
design = "build/flow/revd1/design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

# The resynthesized patched RTL is the netlist that the routed fix is proved against.

[files]
synth = "build/flow/revd1/synth/dsrc.v"
def = "build/flow/revd1/route.def"
gds = "build/flow/revd1/dsrc_revd1.gds"

# Frozen against revision D
# The fix reconnects spares and routes the changed nets, so every cell, fill included, stays in its place with its
# size, and the ports, pins and outline stay. The fix changes Metal1 to Metal5 and Via1 to Via4 (see the
# specification, section Revision D1), so only the layers above them are held.

[frozen]
start = "build/flow/revd/route.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal fix on the spares of revision D; the base layers and the layers above Metal5 stay as they are"

# No cell added, moved or resized

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "die_area_um2"
max = 3018200

# Hold
# The fix's paths may not lower revision C's worst hold slack of 31 ps at the fast corner (run signoff-revc-2).

[[goal]]
figure = "hold_slack_ns"
min = 0.031

# Internal checks, on the patched testbench
# The start check of run start_clears needs the loader's hierarchy, which the mutants' flattened RTL lacks, so the
# extra bench runs the reset run as revision C's does, and make bench-revd1 runs the start check.

[[extra_bench]]
top = "tb_dsrc"
files = ["build/flow/revd1/tb/tb_dsrc.sv", "build/flow/revd1/tb/bench_internal.sv"]
inc = ["build/flow/revd1/tb"]
plusargs = ["+test=resets +seed=7"]

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_revd1_feeds.toml"
built = "build/feeds/dsrc_revd1_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_revd1.pins.csv"
built = "build/handoff/dsrc_revd1/dsrc_revd1.pins.csv"
