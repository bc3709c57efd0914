# Gloxinia-DSRC 160 MHz speed grade: revision A closed again at a 6.25 ns core period

include = ["signoff/dsrc_160.limits.toml", "signoff/dsrc_common.toml", "signoff/dsrc_160_feeds.toml"]

# Revision A's RTL, testbench and model, with the core clock at the grade's period, so that every bench run and
# the workload run for power go at 6.25 ns (written by make g160-design)
design = "build/flow160/design.json"

[files]
synth = "build/flow160/synth/dsrc.v"
def = "build/flow160/route.def"
gds = "build/flow160/dsrc.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dsrc_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrc_160_shift.sdc"]

# Drop-in for revision A
# The grade takes revision A's place in the chip, so its outline, ports, pins and pin order must equal revision
# A's routed layout. Its netlist, placement and clock tree are its own.

[frozen]
start = "build/flow/route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in for revision A, so the chip's floorplan and its routing to the block stay as they are"

# Chip feed points

[[rebuilt]]
committed = "signoff/dsrc_160_feeds.toml"
built = "build/feeds/dsrc_160_feeds.toml"

# Pin order

[[rebuilt]]
committed = "views/dsrc_160.pins.csv"
built = "build/handoff/dsrc_160/dsrc_160.pins.csv"

# Internal checks
# The main testbench reads only the ports. This second build adds checks bound to the SRAM and clock gate cells
# (idle memories after power-up and stops, the resampler's stages emptying together), which catch faults that no
# port shows.

[[extra_bench]]
top = "tb_dsrc"
files = ["tb/tb_dsrc.sv", "tb/bench_internal.sv"]
inc = ["tb"]
plusargs = ["+test=resets +seed=7"]
