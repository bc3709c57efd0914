# Gloxinia-DSRC low-power spin of the compact derivative: revision D1's function in the compact's die and pins

include = ["signoff/dsrc_compact_lp.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_compact_lp_feeds.toml"]

# Revision D1's patched RTL with the power patch (make design-lp), and its testbench and model
design = "build/compact_lp/design.json"

[files]
synth = "build/compact_lp/synth/dsrc.v"
def = "build/compact_lp/route.def"
gds = "build/compact_lp/dsrc.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

# Drop-in for the compact derivative
# The spin takes the compact derivative's place in the chip, so its outline, ports, pins and pin order must equal
# the compact's routed layout. Its netlist, placement and clock tree are its own.

[frozen]
start = "build/compact/route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spin is a drop-in for the compact derivative, so the chip's floorplan and its routing to the block stay as they are"

# Internal checks, on revision D1's patched testbench
# The start check of run start_clears needs the loader's hierarchy, which the mutants' flattened RTL lacks, so the
# extra bench runs the reset run, as the compact derivative's does.

[[extra_bench]]
top = "tb_dsrc"
files = ["build/flow/revd1/tb/tb_dsrc.sv", "build/flow/revd1/tb/bench_internal.sv"]
inc = ["build/flow/revd1/tb"]
plusargs = ["+test=resets +seed=7"]

# Chip feed points, the compact derivative's

[[rebuilt]]
committed = "signoff/dsrc_compact_lp_feeds.toml"
built = "build/feeds/dsrc_compact_lp_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_compact_lp.pins.csv"
built = "build/handoff/dsrc_compact_lp/dsrc_compact_lp.pins.csv"
