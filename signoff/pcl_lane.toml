# ============================================================================
# pcl_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/pcl_lane.limits.toml"
design  = "designs/pcl_lane.json"

[files]
synth = "build/pcl_lane/1_synth.v"
odb   = "build/pcl_lane/6_final.odb"
gds   = "build/pcl_lane/pcl_lane.gds"

# ----------------------------------------------------------------------------
# Port budgets of the lane, from the floorplan (specification, section 6.1)
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "hdr_*"
modes    = ["func"]
input_ns = [0.0, 0.250]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Of the top's half period inside the block, the lane takes 0.4 of the
# period (specification, section 9)
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcl_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with own models in place of the kit's
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Bench at the lane's own pins
# ----------------------------------------------------------------------------

# The main bench reaches the lane only through the top's decoder, which
# sends at most one command every two cycles. This bench drives the ring and
# header pins directly, with commands in consecutive cycles, and resets the
# lane by its own rst_n.
[[extra_bench]]
top      = "pcl_lane_tb"
files    = ["tb/pcl_model_pkg.sv", "tb/pcl_order_pkg.sv", "tb/pcl_lane_bench_pkg.sv", "tb/pcl_lane_tb.sv"]
plusargs = ["+test=order", "+test=reset"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"
