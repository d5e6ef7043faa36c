# The 160 MHz grade of the engine: clk 6.25 ns, aclk = clk / 2 = 12.5 ns. Port budgets keep their
# absolute values, since the abutting neighbour and the fabric across the die are no faster at this grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]
optional = true

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "s_axi*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_2"
load_ff = 30
against = "mean"

[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_2"
load_ff = 30
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30
against = "mean"

[[goal]]
figure = "iteration_cycle_margin"
value = "12000 + 24000 / bench_lanes - bench_iteration_cycles"
min = 0

# at least 4.5 full iterations with one Armijo trial per 1 kHz control period at 160 MHz
[[goal]]
figure = "iterations_per_ms"
value = "160000 / bench_iteration_cycles"
min = 4.5

# the outline of the 140 MHz grade, 1,270.08 x 1,905.12 um, so that either grade fits the chip's site
[[goal]]
figure = "die_area_um2"
max = 2419655
