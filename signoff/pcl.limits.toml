# pcl: top level of the 5-tuple range classifier

kind = "block"
kit  = "asap7"

# planned size of the top's own logic, 9,000 cells (specification, section 7.1)
cells = 9000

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

# functional interfaces
[[timing.port]]
name     = "hdr_*"
modes    = ["func"]
input_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "pbus_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.450]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# test ports seen in functional mode, half a period each way
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

# every port in scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# sustained workload, lowest lane, million lookups per second
[[goal]]
figure = "bench_lookup_rate_mlps"
min    = 1190

# header pins to result pins, every lookup of the workload
[[goal]]
figure = "bench_latency_max_cycles"
max    = 26

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_latency_max_cycles - bench_latency_min_cycles"
max    = 0

# packet buffer bus, input pins to output pins
[[goal]]
figure = "bench_pbus_latency_cycles"
min    = 3
max    = 3

# outline at RTL freeze: eight lane outlines of 202.176 x 112.320 um from
# 53% lane utilization, a 50.76 um spine and 8.208 um channels give a die
# of 841.32 x 284.04 um (specification, section 7.1)
[[goal]]
figure = "die_area_um2"
max    = 238970
