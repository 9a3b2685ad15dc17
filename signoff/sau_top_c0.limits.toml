# sau_top, revision C0: the specification's limits, with the power recovery goal
kind = "block"
kit = "asap7"
# twice the 17,000-cell estimate of the top's own logic
cells = 34000

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.033]

[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# scan shift from the tester, 20% of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the top's share of the 3% static drop, fed at its bump points
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# cycles per query-row tile, printed by the workload run as FIGURE tile_cycles
[[goal]]
figure = "bench_tile_cycles"
max = 140

# eight partitions in a row with channels of at most 10 um, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 219000

# power of the unit at TT on the workload run's activity: eight partitions at
# 41.5 mW and the top's own logic, 10% under release 1.0's 377.62 mW
[[goal]]
figure = "power_mw"
max = 342
