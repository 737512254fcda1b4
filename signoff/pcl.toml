# ============================================================================
# pcl.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/pcl.limits.toml"
design  = "design.json"

[files]
synth = "build/pcl/1_synth.v"
odb   = "build/pcl/6_final.odb"
gds   = "build/pcl/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcl.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_shift.sdc"]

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
# Hardened lane, eight copies
# ----------------------------------------------------------------------------

[[macro]]
name = "pcl_lane"
lef  = "build/pcl_lane/pcl_lane.lef"
lib  = { slow = "build/pcl_lane/pcl_lane_ss.lib", typical = "build/pcl_lane/pcl_lane_tt.lib", fast = "build/pcl_lane/pcl_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"
