# The specification's limits for the top level, mac_engine.
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the top's own 10,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; the tile takes 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_256x32 = 2.0 }

[timing]
max_delay_ns = 0.9375              # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: eight MACs per cycle per lane, from the workload run's FIGURE lines
[[goal]]
figure = "macs_per_lane_cycle"
value = "bench_macs_per_cycle / bench_lanes"
min = 8.0

[[goal]]
figure = "bench_lanes"
min = 5
max = 7

# Buffer read address to accumulator update
[[goal]]
figure = "bench_latency_cycles"
max = 11
