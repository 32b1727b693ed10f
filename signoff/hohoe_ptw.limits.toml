kind = "block"
kit = "asap7"

# a ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_128x64 = 1.5

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "bus_in*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "bus_out*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outline fixed at RTL freeze: 198.396 x 133.920 um, 50% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 26500
max = 26640

# figures printed by the workload run
[[goal]]
figure = "bench_lookup_rate_pct"
min = 99

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_bus_latency_cycles"
min = 2
max = 2
