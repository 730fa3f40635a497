# Wetaskiwin-BRC top level: the specification's limits.
# Port budgets of the lane, crossings, utilization, skew, insertion delay,
# SLVT share and hold-buffer area are measured by the project's own scripts.

kind = "block"
kit = "asap7"
cells = 30000          # ceiling: twice the top's own estimate of 15,000 cells

[limits]
ir_drop_pct = 2.5      # 3% per rail, shared out as 2.5% top and 0.5% lane

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_64x64 = 3.0, fakeram7_256x32 = 2.0 }

# Clocks: functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["adc_clk*"]
modes = ["func"]
period_ns = 1.88235
uncertainty_ns = [0.010, 0.030]

# Clocks: scan shift mode

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode, against the mean clock arrival

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# Drivers and loads, every port in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the sustained workload

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"    # the bench's FIGURE latency_cycles
max = 21

# Die outline from the starting utilization, set at RTL freeze: the L's
# bounding box of 327.024 x 291.6 um (specification, Die outline and RTL freeze)

[[goal]]
figure = "die_area_um2"
max = 95361
