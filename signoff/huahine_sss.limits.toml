# Huahine-SSS solver macro: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000   # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 3   # static drop per rail

[routing]
top_layer = "TopMetal1"          # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wave_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "probe_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"   # scan ports, and every port in shift
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 4

[[goal]]
figure = "step_loop_cycles"   # cycles of a step beyond its column cycles
value = "bench_step_cycles - 256 / bench_lanes"
max = 11

# OUTLINE
[[goal]]
figure = "die_area_um2"   # 1929.12 x 1285.20 um, fixed at RTL freeze: 53 % starting utilization, 1.5 : 1
min = 2479300
max = 2479310
