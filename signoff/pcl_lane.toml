# ============================================================================
# pcl_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/pcl_lane.limits.toml"
design  = "designs/pcl_lane.json"

[files]
synth = "build/pcl_lane/1_synth.v"
odb   = "build/pcl_lane/6_final.odb"
gds   = "build/pcl_lane/6_final.gds"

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"
