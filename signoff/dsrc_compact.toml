# Gloxinia-DSRC compact derivative: revision D1's function in a 1.25 to 1 outline at 65% starting utilization

include = ["signoff/dsrc_compact.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_compact_feeds.toml"]

# Revision D1's patched RTL, testbench and model, copied by make revd1-bench
design = "build/flow/revd1/design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_shift.sdc"]

[files]
synth = "build/compact/synth/dsrc.v"
def = "build/compact/route.def"
gds = "build/compact/dsrc.gds"

# Internal checks, on revision D1's patched testbench
# The start check of run start_clears needs the loader's hierarchy, which the mutants' flattened RTL lacks, so the
# extra bench runs the reset run, as revision D1's does.

[[extra_bench]]
top = "tb_dsrc"
files = ["build/flow/revd1/tb/tb_dsrc.sv", "build/flow/revd1/tb/bench_internal.sv"]
inc = ["build/flow/revd1/tb"]
plusargs = ["+test=resets +seed=7"]

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_compact_feeds.toml"
built = "build/feeds/dsrc_compact_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_compact.pins.csv"
built = "build/handoff/dsrc_compact/dsrc_compact.pins.csv"
