# The two-lane derivative of the engine (LANES = 2) at the core clock of 140 MHz: the engine's
# function and interfaces with two FMA lanes, in an outline of its own sized at 53% utilization.
# Planned size about 50,000 cells after synthesis (specification, Units: 48,575 for the core with two
# lanes and about 1,650 for the interfaces).
kind = "block"
kit = "ihp-sg13g2"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 14.284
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

# two FMA lanes, as the derivative's bench reports them
[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 2
max = 2

# about five full iterations with one Armijo trial per 1 kHz control period at 140 MHz
[[goal]]
figure = "iterations_per_ms"
value = "140000 / bench_iteration_cycles"
min = 5.0

# the derivative's outline, frozen at its first floorplan: 1,395.84 x 2,094.12 um
# (53% utilization, 1.5 times as tall as wide, sized from its first synthesis)
[[goal]]
figure = "die_area_um2"
max = 2923057
