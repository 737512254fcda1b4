# pcl_lane: one lane partition of the 5-tuple range classifier

kind = "block"
kit  = "asap7"

# planned size, 27,000 cells
cells = 27000

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# the lane's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# outline at RTL freeze: 202.176 x 112.320 um from 53% lane utilization
# (specification, section 7.1)
[[goal]]
figure = "die_area_um2"
max    = 22710
