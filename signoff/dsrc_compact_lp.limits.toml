# Gloxinia-DSRC low-power spin of the compact derivative, limits from the specification's targets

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
period_ns = 7.272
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

[[goal]]
figure = "bench_out_bits_per_kcycle"
min = 715

# Outline of the compact derivative: 1.25 to 1 at 65% starting utilization, 1,654 x 1,328 um

[[goal]]
figure = "die_area_um2"
max = 2197000

# Power of the low-power spin on the workload run at the typical corner: 10% under the compact derivative's 25.66 mW

[[goal]]
figure = "power_mw"
max = 23.09
