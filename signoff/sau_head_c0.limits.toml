# sau_head, revision C0: the specification's limits, with the power recovery goal
kind = "block"
kit = "asap7"
# twice the 28,000-cell estimate
cells = 56000

[timing]
max_slew_ns = 0.110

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

# the partition's share of the 3% static drop, fed at its own pins
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# analysis power of the value banks and the row-state macro
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_128x64 = 0.6 }

# cycles per query-row tile, printed by the workload run as FIGURE tile_cycles
[[goal]]
figure = "bench_tile_cycles"
max = 140

# the outline that 56% starting utilization gives at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 21900

# power at TT on the workload run's activity, 10% under release 1.0's 46.05 mW
[[goal]]
figure = "power_mw"
max = 41.5
