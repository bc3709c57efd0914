# Gloxinia-DSRC 160 MHz speed grade limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets by interface

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained eight-channel DSD256 run
# At 160 MHz, eight 48 kHz-family DSD256 streams need 615 output bits per 1,000 cycles. The bound stays at
# the 137.5 MHz grade's figure.

[[goal]]
figure = "bench_out_bits_per_kcycle"
min = 715

# Outline of revision A, 2316.38 x 1447.74 um, so that the grade drops into the same place in the chip

[[goal]]
figure = "die_area_um2"
max = 3353600
