# Wetaskiwin-BRC band lane: the specification's limits.
# The lane's port budgets follow the top's floorplan and stand in the
# project's own configuration.

kind = "block"
kit = "asap7"
cells = 54000          # ceiling: twice the lane's estimate of 27,000 cells

[limits]
ir_drop_pct = 0.5      # 3% per rail, shared out as 2.5% top and 0.5% lane

[routing]
top_layer = "M5"

# Clocks: functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 1.88235
uncertainty_ns = [0.010, 0.030]

# Clocks: scan shift mode, created on both clock pins

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Die outline from the starting utilization, set at RTL freeze: 75.492 x
# 60.750 um (specification, Die outline and RTL freeze)

[[goal]]
figure = "die_area_um2"
max = 4587
