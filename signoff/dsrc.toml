# Gloxinia-DSRC revision A, flat

include = ["signoff/dsrc.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_feeds.toml"]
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
def = "build/flow/route.def"
gds = "build/flow/dsrc.gds"

# Chip feed points
# The feed file is generated from the routed DEF (make feeds), and sign-off holds it equal to a fresh one.

[[rebuilt]]
committed = "signoff/dsrc_feeds.toml"
built = "build/feeds/dsrc_feeds.toml"

# Pin order
# The pin order view is generated from the routed database (make handoff), and sign-off holds it equal to a fresh one.

[[rebuilt]]
committed = "views/dsrc.pins.csv"
built = "build/handoff/dsrc/dsrc.pins.csv"

# Internal checks
# The main testbench reads only the ports. This second build adds checks bound to the SRAM and clock gate cells
# (idle memories after power-up and stops, the resampler's stages emptying together), which catch faults that no
# port shows.

[[extra_bench]]
top = "tb_dsrc"
files = ["tb/tb_dsrc.sv", "tb/bench_internal.sv"]
inc = ["tb"]
plusargs = ["+test=resets +seed=7"]
