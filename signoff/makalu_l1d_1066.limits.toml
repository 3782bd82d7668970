# Makalu-L1D bank, speed grade at 1,066 MHz: the specification's targets

kind = "block"
kit = "asap7"

# planned size 46,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 92000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# the macros' power scales with the clock: 4 mW and 0.6 mW at 960 MHz
macro_mw = { fakeram7_64x256 = 4.45, fakeram7_64x28 = 0.67 }

# clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# functional ports
# The budgets outside the bank stay as at 960 MHz, since the wires across the cluster do not shrink.

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.04]
output_ns = [0.0, 1.04]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and load latency, from the workload run of the testbench

[[goal]]
figure = "bench_load_bytes_per_kcycle"
min = 16000

[[goal]]
figure = "bench_accepted_per_kcycle"
min = 1000

[[goal]]
figure = "bench_load_latency_array"
max = 5

[[goal]]
figure = "bench_load_latency_buffer"
max = 5

[[goal]]
figure = "load_latency_difference"
value = "bench_load_latency_array - bench_load_latency_buffer"
min = 0
max = 0

# outline at RTL freeze: the core that puts the base scan netlist at 44% utilization outside
# the macros, 1.5 times wider than tall (208.98 x 139.32 um); the final drop keeps it
[[goal]]
figure = "die_area_um2"
min = 29000
max = 29120
