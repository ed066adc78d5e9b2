kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken as active
[power]
macro_mw.fakeram_256x128 = 3.0

# clocks: the 1,050 MHz speed grade of the same block; every other limit
# is the 1.0 GHz part's
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# sample input, from the fetch unit across the core
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# cost return and decision output, to the abutting RDO engine
[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and cost-to-issue latency
[[goal]]
figure = "bench_ctu_cycles"
max = 2048

[[goal]]
figure = "bench_max_cost_latency"
max = 4

# outline fixed at RTL freeze: bounding box of the L at 54% utilization,
# side 220.32 um on the placement grid
[[goal]]
figure = "die_area_um2"
max = 48541
