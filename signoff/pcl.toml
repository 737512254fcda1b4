# ============================================================================
# pcl.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/pcl.limits.toml"
design  = "design.json"

# The flat top with eight lanes takes several times a block's tool time.
patience = 2

# The top's build folder, the folder of the lane's abstract and layout,
# and that of its timing views, by default the routed lane's hand-off
# views. Until they exist, make passes the folders that the layout was made
# with (build/pcl/lane_placed for the abstract, build/pcl/lane_tree for the
# views after the lane's tree), and the early run in CI passes
# build/pcl/lane_placed for both. The placed lane has no GDS, which only
# the early run, judging no layout, can do without.
[vars]
top           = "build/pcl"
lane_abstract = "build/pcl_lane"
lane_views    = "build/pcl_lane"

[files]
synth = "$top/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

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

# The top's clock tree is balanced against the lane's own insertion, so the
# lane is timed by views that carry it, from the routed lane or else from
# the lane after its clock tree. The placed lane's views have an ideal clock
# and load each column node with every flop's clock pin.
#
# The lane is a hardened block, so its layout comes with its abstract and
# the top's decks judge the merged GDS. The levels check then asks for the
# lane's own passing run on the same GDS.
[[macro]]
name = "pcl_lane"
lef  = "$lane_abstract/pcl_lane.lef"
gds  = "$lane_abstract/pcl_lane.gds"
lib  = { slow = "$lane_views/pcl_lane_ss.lib", typical = "$lane_views/pcl_lane_tt.lib", fast = "$lane_views/pcl_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"

# ----------------------------------------------------------------------------
# Supply, from the bump map
# ----------------------------------------------------------------------------

# Each rail has 16 um bump pads on a 50 um grid, VSS offset by half a pitch
# in both directions. A pad covers three M9 straps of its rail (VDD straps at
# x = 20.388 + 5k um, VSS at 22.888 + 5k um, 1.5 um wide) and feeds each at
# three points, 6 um apart. The table below is written by flow/top/bumps.py.
[power]
mode = "func"
sources.VDD = [
  ["M9",  15.388,  24.000], ["M9",  15.388,  30.000], ["M9",  15.388,  36.000],
  ["M9",  20.388,  24.000], ["M9",  20.388,  30.000], ["M9",  20.388,  36.000],
  ["M9",  25.388,  24.000], ["M9",  25.388,  30.000], ["M9",  25.388,  36.000],
  ["M9",  65.388,  24.000], ["M9",  65.388,  30.000], ["M9",  65.388,  36.000],
  ["M9",  70.388,  24.000], ["M9",  70.388,  30.000], ["M9",  70.388,  36.000],
  ["M9",  75.388,  24.000], ["M9",  75.388,  30.000], ["M9",  75.388,  36.000],
  ["M9", 115.388,  24.000], ["M9", 115.388,  30.000], ["M9", 115.388,  36.000],
  ["M9", 120.388,  24.000], ["M9", 120.388,  30.000], ["M9", 120.388,  36.000],
  ["M9", 125.388,  24.000], ["M9", 125.388,  30.000], ["M9", 125.388,  36.000],
  ["M9", 165.388,  24.000], ["M9", 165.388,  30.000], ["M9", 165.388,  36.000],
  ["M9", 170.388,  24.000], ["M9", 170.388,  30.000], ["M9", 170.388,  36.000],
  ["M9", 175.388,  24.000], ["M9", 175.388,  30.000], ["M9", 175.388,  36.000],
  ["M9", 215.388,  24.000], ["M9", 215.388,  30.000], ["M9", 215.388,  36.000],
  ["M9", 220.388,  24.000], ["M9", 220.388,  30.000], ["M9", 220.388,  36.000],
  ["M9", 225.388,  24.000], ["M9", 225.388,  30.000], ["M9", 225.388,  36.000],
  ["M9", 265.388,  24.000], ["M9", 265.388,  30.000], ["M9", 265.388,  36.000],
  ["M9", 270.388,  24.000], ["M9", 270.388,  30.000], ["M9", 270.388,  36.000],
  ["M9", 275.388,  24.000], ["M9", 275.388,  30.000], ["M9", 275.388,  36.000],
  ["M9", 315.388,  24.000], ["M9", 315.388,  30.000], ["M9", 315.388,  36.000],
  ["M9", 320.388,  24.000], ["M9", 320.388,  30.000], ["M9", 320.388,  36.000],
  ["M9", 325.388,  24.000], ["M9", 325.388,  30.000], ["M9", 325.388,  36.000],
  ["M9", 365.388,  24.000], ["M9", 365.388,  30.000], ["M9", 365.388,  36.000],
  ["M9", 370.388,  24.000], ["M9", 370.388,  30.000], ["M9", 370.388,  36.000],
  ["M9", 375.388,  24.000], ["M9", 375.388,  30.000], ["M9", 375.388,  36.000],
  ["M9", 415.388,  24.000], ["M9", 415.388,  30.000], ["M9", 415.388,  36.000],
  ["M9", 420.388,  24.000], ["M9", 420.388,  30.000], ["M9", 420.388,  36.000],
  ["M9", 425.388,  24.000], ["M9", 425.388,  30.000], ["M9", 425.388,  36.000],
  ["M9", 465.388,  24.000], ["M9", 465.388,  30.000], ["M9", 465.388,  36.000],
  ["M9", 470.388,  24.000], ["M9", 470.388,  30.000], ["M9", 470.388,  36.000],
  ["M9", 475.388,  24.000], ["M9", 475.388,  30.000], ["M9", 475.388,  36.000],
  ["M9", 515.388,  24.000], ["M9", 515.388,  30.000], ["M9", 515.388,  36.000],
  ["M9", 520.388,  24.000], ["M9", 520.388,  30.000], ["M9", 520.388,  36.000],
  ["M9", 525.388,  24.000], ["M9", 525.388,  30.000], ["M9", 525.388,  36.000],
  ["M9", 565.388,  24.000], ["M9", 565.388,  30.000], ["M9", 565.388,  36.000],
  ["M9", 570.388,  24.000], ["M9", 570.388,  30.000], ["M9", 570.388,  36.000],
  ["M9", 575.388,  24.000], ["M9", 575.388,  30.000], ["M9", 575.388,  36.000],
  ["M9", 615.388,  24.000], ["M9", 615.388,  30.000], ["M9", 615.388,  36.000],
  ["M9", 620.388,  24.000], ["M9", 620.388,  30.000], ["M9", 620.388,  36.000],
  ["M9", 625.388,  24.000], ["M9", 625.388,  30.000], ["M9", 625.388,  36.000],
  ["M9", 665.388,  24.000], ["M9", 665.388,  30.000], ["M9", 665.388,  36.000],
  ["M9", 670.388,  24.000], ["M9", 670.388,  30.000], ["M9", 670.388,  36.000],
  ["M9", 675.388,  24.000], ["M9", 675.388,  30.000], ["M9", 675.388,  36.000],
  ["M9", 715.388,  24.000], ["M9", 715.388,  30.000], ["M9", 715.388,  36.000],
  ["M9", 720.388,  24.000], ["M9", 720.388,  30.000], ["M9", 720.388,  36.000],
  ["M9", 725.388,  24.000], ["M9", 725.388,  30.000], ["M9", 725.388,  36.000],
  ["M9", 765.388,  24.000], ["M9", 765.388,  30.000], ["M9", 765.388,  36.000],
  ["M9", 770.388,  24.000], ["M9", 770.388,  30.000], ["M9", 770.388,  36.000],
  ["M9", 775.388,  24.000], ["M9", 775.388,  30.000], ["M9", 775.388,  36.000],
  ["M9", 815.388,  24.000], ["M9", 815.388,  30.000], ["M9", 815.388,  36.000],
  ["M9", 820.388,  24.000], ["M9", 820.388,  30.000], ["M9", 820.388,  36.000],
  ["M9", 825.388,  24.000], ["M9", 825.388,  30.000], ["M9", 825.388,  36.000],
  ["M9",  15.388,  74.000], ["M9",  15.388,  80.000], ["M9",  15.388,  86.000],
  ["M9",  20.388,  74.000], ["M9",  20.388,  80.000], ["M9",  20.388,  86.000],
  ["M9",  25.388,  74.000], ["M9",  25.388,  80.000], ["M9",  25.388,  86.000],
  ["M9",  65.388,  74.000], ["M9",  65.388,  80.000], ["M9",  65.388,  86.000],
  ["M9",  70.388,  74.000], ["M9",  70.388,  80.000], ["M9",  70.388,  86.000],
  ["M9",  75.388,  74.000], ["M9",  75.388,  80.000], ["M9",  75.388,  86.000],
  ["M9", 115.388,  74.000], ["M9", 115.388,  80.000], ["M9", 115.388,  86.000],
  ["M9", 120.388,  74.000], ["M9", 120.388,  80.000], ["M9", 120.388,  86.000],
  ["M9", 125.388,  74.000], ["M9", 125.388,  80.000], ["M9", 125.388,  86.000],
  ["M9", 165.388,  74.000], ["M9", 165.388,  80.000], ["M9", 165.388,  86.000],
  ["M9", 170.388,  74.000], ["M9", 170.388,  80.000], ["M9", 170.388,  86.000],
  ["M9", 175.388,  74.000], ["M9", 175.388,  80.000], ["M9", 175.388,  86.000],
  ["M9", 215.388,  74.000], ["M9", 215.388,  80.000], ["M9", 215.388,  86.000],
  ["M9", 220.388,  74.000], ["M9", 220.388,  80.000], ["M9", 220.388,  86.000],
  ["M9", 225.388,  74.000], ["M9", 225.388,  80.000], ["M9", 225.388,  86.000],
  ["M9", 265.388,  74.000], ["M9", 265.388,  80.000], ["M9", 265.388,  86.000],
  ["M9", 270.388,  74.000], ["M9", 270.388,  80.000], ["M9", 270.388,  86.000],
  ["M9", 275.388,  74.000], ["M9", 275.388,  80.000], ["M9", 275.388,  86.000],
  ["M9", 315.388,  74.000], ["M9", 315.388,  80.000], ["M9", 315.388,  86.000],
  ["M9", 320.388,  74.000], ["M9", 320.388,  80.000], ["M9", 320.388,  86.000],
  ["M9", 325.388,  74.000], ["M9", 325.388,  80.000], ["M9", 325.388,  86.000],
  ["M9", 365.388,  74.000], ["M9", 365.388,  80.000], ["M9", 365.388,  86.000],
  ["M9", 370.388,  74.000], ["M9", 370.388,  80.000], ["M9", 370.388,  86.000],
  ["M9", 375.388,  74.000], ["M9", 375.388,  80.000], ["M9", 375.388,  86.000],
  ["M9", 415.388,  74.000], ["M9", 415.388,  80.000], ["M9", 415.388,  86.000],
  ["M9", 420.388,  74.000], ["M9", 420.388,  80.000], ["M9", 420.388,  86.000],
  ["M9", 425.388,  74.000], ["M9", 425.388,  80.000], ["M9", 425.388,  86.000],
  ["M9", 465.388,  74.000], ["M9", 465.388,  80.000], ["M9", 465.388,  86.000],
  ["M9", 470.388,  74.000], ["M9", 470.388,  80.000], ["M9", 470.388,  86.000],
  ["M9", 475.388,  74.000], ["M9", 475.388,  80.000], ["M9", 475.388,  86.000],
  ["M9", 515.388,  74.000], ["M9", 515.388,  80.000], ["M9", 515.388,  86.000],
  ["M9", 520.388,  74.000], ["M9", 520.388,  80.000], ["M9", 520.388,  86.000],
  ["M9", 525.388,  74.000], ["M9", 525.388,  80.000], ["M9", 525.388,  86.000],
  ["M9", 565.388,  74.000], ["M9", 565.388,  80.000], ["M9", 565.388,  86.000],
  ["M9", 570.388,  74.000], ["M9", 570.388,  80.000], ["M9", 570.388,  86.000],
  ["M9", 575.388,  74.000], ["M9", 575.388,  80.000], ["M9", 575.388,  86.000],
  ["M9", 615.388,  74.000], ["M9", 615.388,  80.000], ["M9", 615.388,  86.000],
  ["M9", 620.388,  74.000], ["M9", 620.388,  80.000], ["M9", 620.388,  86.000],
  ["M9", 625.388,  74.000], ["M9", 625.388,  80.000], ["M9", 625.388,  86.000],
  ["M9", 665.388,  74.000], ["M9", 665.388,  80.000], ["M9", 665.388,  86.000],
  ["M9", 670.388,  74.000], ["M9", 670.388,  80.000], ["M9", 670.388,  86.000],
  ["M9", 675.388,  74.000], ["M9", 675.388,  80.000], ["M9", 675.388,  86.000],
  ["M9", 715.388,  74.000], ["M9", 715.388,  80.000], ["M9", 715.388,  86.000],
  ["M9", 720.388,  74.000], ["M9", 720.388,  80.000], ["M9", 720.388,  86.000],
  ["M9", 725.388,  74.000], ["M9", 725.388,  80.000], ["M9", 725.388,  86.000],
  ["M9", 765.388,  74.000], ["M9", 765.388,  80.000], ["M9", 765.388,  86.000],
  ["M9", 770.388,  74.000], ["M9", 770.388,  80.000], ["M9", 770.388,  86.000],
  ["M9", 775.388,  74.000], ["M9", 775.388,  80.000], ["M9", 775.388,  86.000],
  ["M9", 815.388,  74.000], ["M9", 815.388,  80.000], ["M9", 815.388,  86.000],
  ["M9", 820.388,  74.000], ["M9", 820.388,  80.000], ["M9", 820.388,  86.000],
  ["M9", 825.388,  74.000], ["M9", 825.388,  80.000], ["M9", 825.388,  86.000],
  ["M9",  15.388, 124.000], ["M9",  15.388, 130.000], ["M9",  15.388, 136.000],
  ["M9",  20.388, 124.000], ["M9",  20.388, 130.000], ["M9",  20.388, 136.000],
  ["M9",  25.388, 124.000], ["M9",  25.388, 130.000], ["M9",  25.388, 136.000],
  ["M9",  65.388, 124.000], ["M9",  65.388, 130.000], ["M9",  65.388, 136.000],
  ["M9",  70.388, 124.000], ["M9",  70.388, 130.000], ["M9",  70.388, 136.000],
  ["M9",  75.388, 124.000], ["M9",  75.388, 130.000], ["M9",  75.388, 136.000],
  ["M9", 115.388, 124.000], ["M9", 115.388, 130.000], ["M9", 115.388, 136.000],
  ["M9", 120.388, 124.000], ["M9", 120.388, 130.000], ["M9", 120.388, 136.000],
  ["M9", 125.388, 124.000], ["M9", 125.388, 130.000], ["M9", 125.388, 136.000],
  ["M9", 165.388, 124.000], ["M9", 165.388, 130.000], ["M9", 165.388, 136.000],
  ["M9", 170.388, 124.000], ["M9", 170.388, 130.000], ["M9", 170.388, 136.000],
  ["M9", 175.388, 124.000], ["M9", 175.388, 130.000], ["M9", 175.388, 136.000],
  ["M9", 215.388, 124.000], ["M9", 215.388, 130.000], ["M9", 215.388, 136.000],
  ["M9", 220.388, 124.000], ["M9", 220.388, 130.000], ["M9", 220.388, 136.000],
  ["M9", 225.388, 124.000], ["M9", 225.388, 130.000], ["M9", 225.388, 136.000],
  ["M9", 265.388, 124.000], ["M9", 265.388, 130.000], ["M9", 265.388, 136.000],
  ["M9", 270.388, 124.000], ["M9", 270.388, 130.000], ["M9", 270.388, 136.000],
  ["M9", 275.388, 124.000], ["M9", 275.388, 130.000], ["M9", 275.388, 136.000],
  ["M9", 315.388, 124.000], ["M9", 315.388, 130.000], ["M9", 315.388, 136.000],
  ["M9", 320.388, 124.000], ["M9", 320.388, 130.000], ["M9", 320.388, 136.000],
  ["M9", 325.388, 124.000], ["M9", 325.388, 130.000], ["M9", 325.388, 136.000],
  ["M9", 365.388, 124.000], ["M9", 365.388, 130.000], ["M9", 365.388, 136.000],
  ["M9", 370.388, 124.000], ["M9", 370.388, 130.000], ["M9", 370.388, 136.000],
  ["M9", 375.388, 124.000], ["M9", 375.388, 130.000], ["M9", 375.388, 136.000],
  ["M9", 415.388, 124.000], ["M9", 415.388, 130.000], ["M9", 415.388, 136.000],
  ["M9", 420.388, 124.000], ["M9", 420.388, 130.000], ["M9", 420.388, 136.000],
  ["M9", 425.388, 124.000], ["M9", 425.388, 130.000], ["M9", 425.388, 136.000],
  ["M9", 465.388, 124.000], ["M9", 465.388, 130.000], ["M9", 465.388, 136.000],
  ["M9", 470.388, 124.000], ["M9", 470.388, 130.000], ["M9", 470.388, 136.000],
  ["M9", 475.388, 124.000], ["M9", 475.388, 130.000], ["M9", 475.388, 136.000],
  ["M9", 515.388, 124.000], ["M9", 515.388, 130.000], ["M9", 515.388, 136.000],
  ["M9", 520.388, 124.000], ["M9", 520.388, 130.000], ["M9", 520.388, 136.000],
  ["M9", 525.388, 124.000], ["M9", 525.388, 130.000], ["M9", 525.388, 136.000],
  ["M9", 565.388, 124.000], ["M9", 565.388, 130.000], ["M9", 565.388, 136.000],
  ["M9", 570.388, 124.000], ["M9", 570.388, 130.000], ["M9", 570.388, 136.000],
  ["M9", 575.388, 124.000], ["M9", 575.388, 130.000], ["M9", 575.388, 136.000],
  ["M9", 615.388, 124.000], ["M9", 615.388, 130.000], ["M9", 615.388, 136.000],
  ["M9", 620.388, 124.000], ["M9", 620.388, 130.000], ["M9", 620.388, 136.000],
  ["M9", 625.388, 124.000], ["M9", 625.388, 130.000], ["M9", 625.388, 136.000],
  ["M9", 665.388, 124.000], ["M9", 665.388, 130.000], ["M9", 665.388, 136.000],
  ["M9", 670.388, 124.000], ["M9", 670.388, 130.000], ["M9", 670.388, 136.000],
  ["M9", 675.388, 124.000], ["M9", 675.388, 130.000], ["M9", 675.388, 136.000],
  ["M9", 715.388, 124.000], ["M9", 715.388, 130.000], ["M9", 715.388, 136.000],
  ["M9", 720.388, 124.000], ["M9", 720.388, 130.000], ["M9", 720.388, 136.000],
  ["M9", 725.388, 124.000], ["M9", 725.388, 130.000], ["M9", 725.388, 136.000],
  ["M9", 765.388, 124.000], ["M9", 765.388, 130.000], ["M9", 765.388, 136.000],
  ["M9", 770.388, 124.000], ["M9", 770.388, 130.000], ["M9", 770.388, 136.000],
  ["M9", 775.388, 124.000], ["M9", 775.388, 130.000], ["M9", 775.388, 136.000],
  ["M9", 815.388, 124.000], ["M9", 815.388, 130.000], ["M9", 815.388, 136.000],
  ["M9", 820.388, 124.000], ["M9", 820.388, 130.000], ["M9", 820.388, 136.000],
  ["M9", 825.388, 124.000], ["M9", 825.388, 130.000], ["M9", 825.388, 136.000],
  ["M9",  15.388, 174.000], ["M9",  15.388, 180.000], ["M9",  15.388, 186.000],
  ["M9",  20.388, 174.000], ["M9",  20.388, 180.000], ["M9",  20.388, 186.000],
  ["M9",  25.388, 174.000], ["M9",  25.388, 180.000], ["M9",  25.388, 186.000],
  ["M9",  65.388, 174.000], ["M9",  65.388, 180.000], ["M9",  65.388, 186.000],
  ["M9",  70.388, 174.000], ["M9",  70.388, 180.000], ["M9",  70.388, 186.000],
  ["M9",  75.388, 174.000], ["M9",  75.388, 180.000], ["M9",  75.388, 186.000],
  ["M9", 115.388, 174.000], ["M9", 115.388, 180.000], ["M9", 115.388, 186.000],
  ["M9", 120.388, 174.000], ["M9", 120.388, 180.000], ["M9", 120.388, 186.000],
  ["M9", 125.388, 174.000], ["M9", 125.388, 180.000], ["M9", 125.388, 186.000],
  ["M9", 165.388, 174.000], ["M9", 165.388, 180.000], ["M9", 165.388, 186.000],
  ["M9", 170.388, 174.000], ["M9", 170.388, 180.000], ["M9", 170.388, 186.000],
  ["M9", 175.388, 174.000], ["M9", 175.388, 180.000], ["M9", 175.388, 186.000],
  ["M9", 215.388, 174.000], ["M9", 215.388, 180.000], ["M9", 215.388, 186.000],
  ["M9", 220.388, 174.000], ["M9", 220.388, 180.000], ["M9", 220.388, 186.000],
  ["M9", 225.388, 174.000], ["M9", 225.388, 180.000], ["M9", 225.388, 186.000],
  ["M9", 265.388, 174.000], ["M9", 265.388, 180.000], ["M9", 265.388, 186.000],
  ["M9", 270.388, 174.000], ["M9", 270.388, 180.000], ["M9", 270.388, 186.000],
  ["M9", 275.388, 174.000], ["M9", 275.388, 180.000], ["M9", 275.388, 186.000],
  ["M9", 315.388, 174.000], ["M9", 315.388, 180.000], ["M9", 315.388, 186.000],
  ["M9", 320.388, 174.000], ["M9", 320.388, 180.000], ["M9", 320.388, 186.000],
  ["M9", 325.388, 174.000], ["M9", 325.388, 180.000], ["M9", 325.388, 186.000],
  ["M9", 365.388, 174.000], ["M9", 365.388, 180.000], ["M9", 365.388, 186.000],
  ["M9", 370.388, 174.000], ["M9", 370.388, 180.000], ["M9", 370.388, 186.000],
  ["M9", 375.388, 174.000], ["M9", 375.388, 180.000], ["M9", 375.388, 186.000],
  ["M9", 415.388, 174.000], ["M9", 415.388, 180.000], ["M9", 415.388, 186.000],
  ["M9", 420.388, 174.000], ["M9", 420.388, 180.000], ["M9", 420.388, 186.000],
  ["M9", 425.388, 174.000], ["M9", 425.388, 180.000], ["M9", 425.388, 186.000],
  ["M9", 465.388, 174.000], ["M9", 465.388, 180.000], ["M9", 465.388, 186.000],
  ["M9", 470.388, 174.000], ["M9", 470.388, 180.000], ["M9", 470.388, 186.000],
  ["M9", 475.388, 174.000], ["M9", 475.388, 180.000], ["M9", 475.388, 186.000],
  ["M9", 515.388, 174.000], ["M9", 515.388, 180.000], ["M9", 515.388, 186.000],
  ["M9", 520.388, 174.000], ["M9", 520.388, 180.000], ["M9", 520.388, 186.000],
  ["M9", 525.388, 174.000], ["M9", 525.388, 180.000], ["M9", 525.388, 186.000],
  ["M9", 565.388, 174.000], ["M9", 565.388, 180.000], ["M9", 565.388, 186.000],
  ["M9", 570.388, 174.000], ["M9", 570.388, 180.000], ["M9", 570.388, 186.000],
  ["M9", 575.388, 174.000], ["M9", 575.388, 180.000], ["M9", 575.388, 186.000],
  ["M9", 615.388, 174.000], ["M9", 615.388, 180.000], ["M9", 615.388, 186.000],
  ["M9", 620.388, 174.000], ["M9", 620.388, 180.000], ["M9", 620.388, 186.000],
  ["M9", 625.388, 174.000], ["M9", 625.388, 180.000], ["M9", 625.388, 186.000],
  ["M9", 665.388, 174.000], ["M9", 665.388, 180.000], ["M9", 665.388, 186.000],
  ["M9", 670.388, 174.000], ["M9", 670.388, 180.000], ["M9", 670.388, 186.000],
  ["M9", 675.388, 174.000], ["M9", 675.388, 180.000], ["M9", 675.388, 186.000],
  ["M9", 715.388, 174.000], ["M9", 715.388, 180.000], ["M9", 715.388, 186.000],
  ["M9", 720.388, 174.000], ["M9", 720.388, 180.000], ["M9", 720.388, 186.000],
  ["M9", 725.388, 174.000], ["M9", 725.388, 180.000], ["M9", 725.388, 186.000],
  ["M9", 765.388, 174.000], ["M9", 765.388, 180.000], ["M9", 765.388, 186.000],
  ["M9", 770.388, 174.000], ["M9", 770.388, 180.000], ["M9", 770.388, 186.000],
  ["M9", 775.388, 174.000], ["M9", 775.388, 180.000], ["M9", 775.388, 186.000],
  ["M9", 815.388, 174.000], ["M9", 815.388, 180.000], ["M9", 815.388, 186.000],
  ["M9", 820.388, 174.000], ["M9", 820.388, 180.000], ["M9", 820.388, 186.000],
  ["M9", 825.388, 174.000], ["M9", 825.388, 180.000], ["M9", 825.388, 186.000],
  ["M9",  15.388, 224.000], ["M9",  15.388, 230.000], ["M9",  15.388, 236.000],
  ["M9",  20.388, 224.000], ["M9",  20.388, 230.000], ["M9",  20.388, 236.000],
  ["M9",  25.388, 224.000], ["M9",  25.388, 230.000], ["M9",  25.388, 236.000],
  ["M9",  65.388, 224.000], ["M9",  65.388, 230.000], ["M9",  65.388, 236.000],
  ["M9",  70.388, 224.000], ["M9",  70.388, 230.000], ["M9",  70.388, 236.000],
  ["M9",  75.388, 224.000], ["M9",  75.388, 230.000], ["M9",  75.388, 236.000],
  ["M9", 115.388, 224.000], ["M9", 115.388, 230.000], ["M9", 115.388, 236.000],
  ["M9", 120.388, 224.000], ["M9", 120.388, 230.000], ["M9", 120.388, 236.000],
  ["M9", 125.388, 224.000], ["M9", 125.388, 230.000], ["M9", 125.388, 236.000],
  ["M9", 165.388, 224.000], ["M9", 165.388, 230.000], ["M9", 165.388, 236.000],
  ["M9", 170.388, 224.000], ["M9", 170.388, 230.000], ["M9", 170.388, 236.000],
  ["M9", 175.388, 224.000], ["M9", 175.388, 230.000], ["M9", 175.388, 236.000],
  ["M9", 215.388, 224.000], ["M9", 215.388, 230.000], ["M9", 215.388, 236.000],
  ["M9", 220.388, 224.000], ["M9", 220.388, 230.000], ["M9", 220.388, 236.000],
  ["M9", 225.388, 224.000], ["M9", 225.388, 230.000], ["M9", 225.388, 236.000],
  ["M9", 265.388, 224.000], ["M9", 265.388, 230.000], ["M9", 265.388, 236.000],
  ["M9", 270.388, 224.000], ["M9", 270.388, 230.000], ["M9", 270.388, 236.000],
  ["M9", 275.388, 224.000], ["M9", 275.388, 230.000], ["M9", 275.388, 236.000],
  ["M9", 315.388, 224.000], ["M9", 315.388, 230.000], ["M9", 315.388, 236.000],
  ["M9", 320.388, 224.000], ["M9", 320.388, 230.000], ["M9", 320.388, 236.000],
  ["M9", 325.388, 224.000], ["M9", 325.388, 230.000], ["M9", 325.388, 236.000],
  ["M9", 365.388, 224.000], ["M9", 365.388, 230.000], ["M9", 365.388, 236.000],
  ["M9", 370.388, 224.000], ["M9", 370.388, 230.000], ["M9", 370.388, 236.000],
  ["M9", 375.388, 224.000], ["M9", 375.388, 230.000], ["M9", 375.388, 236.000],
  ["M9", 415.388, 224.000], ["M9", 415.388, 230.000], ["M9", 415.388, 236.000],
  ["M9", 420.388, 224.000], ["M9", 420.388, 230.000], ["M9", 420.388, 236.000],
  ["M9", 425.388, 224.000], ["M9", 425.388, 230.000], ["M9", 425.388, 236.000],
  ["M9", 465.388, 224.000], ["M9", 465.388, 230.000], ["M9", 465.388, 236.000],
  ["M9", 470.388, 224.000], ["M9", 470.388, 230.000], ["M9", 470.388, 236.000],
  ["M9", 475.388, 224.000], ["M9", 475.388, 230.000], ["M9", 475.388, 236.000],
  ["M9", 515.388, 224.000], ["M9", 515.388, 230.000], ["M9", 515.388, 236.000],
  ["M9", 520.388, 224.000], ["M9", 520.388, 230.000], ["M9", 520.388, 236.000],
  ["M9", 525.388, 224.000], ["M9", 525.388, 230.000], ["M9", 525.388, 236.000],
  ["M9", 565.388, 224.000], ["M9", 565.388, 230.000], ["M9", 565.388, 236.000],
  ["M9", 570.388, 224.000], ["M9", 570.388, 230.000], ["M9", 570.388, 236.000],
  ["M9", 575.388, 224.000], ["M9", 575.388, 230.000], ["M9", 575.388, 236.000],
  ["M9", 615.388, 224.000], ["M9", 615.388, 230.000], ["M9", 615.388, 236.000],
  ["M9", 620.388, 224.000], ["M9", 620.388, 230.000], ["M9", 620.388, 236.000],
  ["M9", 625.388, 224.000], ["M9", 625.388, 230.000], ["M9", 625.388, 236.000],
  ["M9", 665.388, 224.000], ["M9", 665.388, 230.000], ["M9", 665.388, 236.000],
  ["M9", 670.388, 224.000], ["M9", 670.388, 230.000], ["M9", 670.388, 236.000],
  ["M9", 675.388, 224.000], ["M9", 675.388, 230.000], ["M9", 675.388, 236.000],
  ["M9", 715.388, 224.000], ["M9", 715.388, 230.000], ["M9", 715.388, 236.000],
  ["M9", 720.388, 224.000], ["M9", 720.388, 230.000], ["M9", 720.388, 236.000],
  ["M9", 725.388, 224.000], ["M9", 725.388, 230.000], ["M9", 725.388, 236.000],
  ["M9", 765.388, 224.000], ["M9", 765.388, 230.000], ["M9", 765.388, 236.000],
  ["M9", 770.388, 224.000], ["M9", 770.388, 230.000], ["M9", 770.388, 236.000],
  ["M9", 775.388, 224.000], ["M9", 775.388, 230.000], ["M9", 775.388, 236.000],
  ["M9", 815.388, 224.000], ["M9", 815.388, 230.000], ["M9", 815.388, 236.000],
  ["M9", 820.388, 224.000], ["M9", 820.388, 230.000], ["M9", 820.388, 236.000],
  ["M9", 825.388, 224.000], ["M9", 825.388, 230.000], ["M9", 825.388, 236.000],
]
sources.VSS = [
  ["M9",  27.888,  49.000], ["M9",  27.888,  55.000], ["M9",  27.888,  61.000],
  ["M9",  32.888,  49.000], ["M9",  32.888,  55.000], ["M9",  32.888,  61.000],
  ["M9",  37.888,  49.000], ["M9",  37.888,  55.000], ["M9",  37.888,  61.000],
  ["M9",  77.888,  49.000], ["M9",  77.888,  55.000], ["M9",  77.888,  61.000],
  ["M9",  82.888,  49.000], ["M9",  82.888,  55.000], ["M9",  82.888,  61.000],
  ["M9",  87.888,  49.000], ["M9",  87.888,  55.000], ["M9",  87.888,  61.000],
  ["M9", 127.888,  49.000], ["M9", 127.888,  55.000], ["M9", 127.888,  61.000],
  ["M9", 132.888,  49.000], ["M9", 132.888,  55.000], ["M9", 132.888,  61.000],
  ["M9", 137.888,  49.000], ["M9", 137.888,  55.000], ["M9", 137.888,  61.000],
  ["M9", 177.888,  49.000], ["M9", 177.888,  55.000], ["M9", 177.888,  61.000],
  ["M9", 182.888,  49.000], ["M9", 182.888,  55.000], ["M9", 182.888,  61.000],
  ["M9", 187.888,  49.000], ["M9", 187.888,  55.000], ["M9", 187.888,  61.000],
  ["M9", 227.888,  49.000], ["M9", 227.888,  55.000], ["M9", 227.888,  61.000],
  ["M9", 232.888,  49.000], ["M9", 232.888,  55.000], ["M9", 232.888,  61.000],
  ["M9", 237.888,  49.000], ["M9", 237.888,  55.000], ["M9", 237.888,  61.000],
  ["M9", 277.888,  49.000], ["M9", 277.888,  55.000], ["M9", 277.888,  61.000],
  ["M9", 282.888,  49.000], ["M9", 282.888,  55.000], ["M9", 282.888,  61.000],
  ["M9", 287.888,  49.000], ["M9", 287.888,  55.000], ["M9", 287.888,  61.000],
  ["M9", 327.888,  49.000], ["M9", 327.888,  55.000], ["M9", 327.888,  61.000],
  ["M9", 332.888,  49.000], ["M9", 332.888,  55.000], ["M9", 332.888,  61.000],
  ["M9", 337.888,  49.000], ["M9", 337.888,  55.000], ["M9", 337.888,  61.000],
  ["M9", 377.888,  49.000], ["M9", 377.888,  55.000], ["M9", 377.888,  61.000],
  ["M9", 382.888,  49.000], ["M9", 382.888,  55.000], ["M9", 382.888,  61.000],
  ["M9", 387.888,  49.000], ["M9", 387.888,  55.000], ["M9", 387.888,  61.000],
  ["M9", 427.888,  49.000], ["M9", 427.888,  55.000], ["M9", 427.888,  61.000],
  ["M9", 432.888,  49.000], ["M9", 432.888,  55.000], ["M9", 432.888,  61.000],
  ["M9", 437.888,  49.000], ["M9", 437.888,  55.000], ["M9", 437.888,  61.000],
  ["M9", 477.888,  49.000], ["M9", 477.888,  55.000], ["M9", 477.888,  61.000],
  ["M9", 482.888,  49.000], ["M9", 482.888,  55.000], ["M9", 482.888,  61.000],
  ["M9", 487.888,  49.000], ["M9", 487.888,  55.000], ["M9", 487.888,  61.000],
  ["M9", 527.888,  49.000], ["M9", 527.888,  55.000], ["M9", 527.888,  61.000],
  ["M9", 532.888,  49.000], ["M9", 532.888,  55.000], ["M9", 532.888,  61.000],
  ["M9", 537.888,  49.000], ["M9", 537.888,  55.000], ["M9", 537.888,  61.000],
  ["M9", 577.888,  49.000], ["M9", 577.888,  55.000], ["M9", 577.888,  61.000],
  ["M9", 582.888,  49.000], ["M9", 582.888,  55.000], ["M9", 582.888,  61.000],
  ["M9", 587.888,  49.000], ["M9", 587.888,  55.000], ["M9", 587.888,  61.000],
  ["M9", 627.888,  49.000], ["M9", 627.888,  55.000], ["M9", 627.888,  61.000],
  ["M9", 632.888,  49.000], ["M9", 632.888,  55.000], ["M9", 632.888,  61.000],
  ["M9", 637.888,  49.000], ["M9", 637.888,  55.000], ["M9", 637.888,  61.000],
  ["M9", 677.888,  49.000], ["M9", 677.888,  55.000], ["M9", 677.888,  61.000],
  ["M9", 682.888,  49.000], ["M9", 682.888,  55.000], ["M9", 682.888,  61.000],
  ["M9", 687.888,  49.000], ["M9", 687.888,  55.000], ["M9", 687.888,  61.000],
  ["M9", 727.888,  49.000], ["M9", 727.888,  55.000], ["M9", 727.888,  61.000],
  ["M9", 732.888,  49.000], ["M9", 732.888,  55.000], ["M9", 732.888,  61.000],
  ["M9", 737.888,  49.000], ["M9", 737.888,  55.000], ["M9", 737.888,  61.000],
  ["M9", 777.888,  49.000], ["M9", 777.888,  55.000], ["M9", 777.888,  61.000],
  ["M9", 782.888,  49.000], ["M9", 782.888,  55.000], ["M9", 782.888,  61.000],
  ["M9", 787.888,  49.000], ["M9", 787.888,  55.000], ["M9", 787.888,  61.000],
  ["M9", 827.888,  49.000], ["M9", 827.888,  55.000], ["M9", 827.888,  61.000],
  ["M9", 832.888,  49.000], ["M9", 832.888,  55.000], ["M9", 832.888,  61.000],
  ["M9",  27.888,  99.000], ["M9",  27.888, 105.000], ["M9",  27.888, 111.000],
  ["M9",  32.888,  99.000], ["M9",  32.888, 105.000], ["M9",  32.888, 111.000],
  ["M9",  37.888,  99.000], ["M9",  37.888, 105.000], ["M9",  37.888, 111.000],
  ["M9",  77.888,  99.000], ["M9",  77.888, 105.000], ["M9",  77.888, 111.000],
  ["M9",  82.888,  99.000], ["M9",  82.888, 105.000], ["M9",  82.888, 111.000],
  ["M9",  87.888,  99.000], ["M9",  87.888, 105.000], ["M9",  87.888, 111.000],
  ["M9", 127.888,  99.000], ["M9", 127.888, 105.000], ["M9", 127.888, 111.000],
  ["M9", 132.888,  99.000], ["M9", 132.888, 105.000], ["M9", 132.888, 111.000],
  ["M9", 137.888,  99.000], ["M9", 137.888, 105.000], ["M9", 137.888, 111.000],
  ["M9", 177.888,  99.000], ["M9", 177.888, 105.000], ["M9", 177.888, 111.000],
  ["M9", 182.888,  99.000], ["M9", 182.888, 105.000], ["M9", 182.888, 111.000],
  ["M9", 187.888,  99.000], ["M9", 187.888, 105.000], ["M9", 187.888, 111.000],
  ["M9", 227.888,  99.000], ["M9", 227.888, 105.000], ["M9", 227.888, 111.000],
  ["M9", 232.888,  99.000], ["M9", 232.888, 105.000], ["M9", 232.888, 111.000],
  ["M9", 237.888,  99.000], ["M9", 237.888, 105.000], ["M9", 237.888, 111.000],
  ["M9", 277.888,  99.000], ["M9", 277.888, 105.000], ["M9", 277.888, 111.000],
  ["M9", 282.888,  99.000], ["M9", 282.888, 105.000], ["M9", 282.888, 111.000],
  ["M9", 287.888,  99.000], ["M9", 287.888, 105.000], ["M9", 287.888, 111.000],
  ["M9", 327.888,  99.000], ["M9", 327.888, 105.000], ["M9", 327.888, 111.000],
  ["M9", 332.888,  99.000], ["M9", 332.888, 105.000], ["M9", 332.888, 111.000],
  ["M9", 337.888,  99.000], ["M9", 337.888, 105.000], ["M9", 337.888, 111.000],
  ["M9", 377.888,  99.000], ["M9", 377.888, 105.000], ["M9", 377.888, 111.000],
  ["M9", 382.888,  99.000], ["M9", 382.888, 105.000], ["M9", 382.888, 111.000],
  ["M9", 387.888,  99.000], ["M9", 387.888, 105.000], ["M9", 387.888, 111.000],
  ["M9", 427.888,  99.000], ["M9", 427.888, 105.000], ["M9", 427.888, 111.000],
  ["M9", 432.888,  99.000], ["M9", 432.888, 105.000], ["M9", 432.888, 111.000],
  ["M9", 437.888,  99.000], ["M9", 437.888, 105.000], ["M9", 437.888, 111.000],
  ["M9", 477.888,  99.000], ["M9", 477.888, 105.000], ["M9", 477.888, 111.000],
  ["M9", 482.888,  99.000], ["M9", 482.888, 105.000], ["M9", 482.888, 111.000],
  ["M9", 487.888,  99.000], ["M9", 487.888, 105.000], ["M9", 487.888, 111.000],
  ["M9", 527.888,  99.000], ["M9", 527.888, 105.000], ["M9", 527.888, 111.000],
  ["M9", 532.888,  99.000], ["M9", 532.888, 105.000], ["M9", 532.888, 111.000],
  ["M9", 537.888,  99.000], ["M9", 537.888, 105.000], ["M9", 537.888, 111.000],
  ["M9", 577.888,  99.000], ["M9", 577.888, 105.000], ["M9", 577.888, 111.000],
  ["M9", 582.888,  99.000], ["M9", 582.888, 105.000], ["M9", 582.888, 111.000],
  ["M9", 587.888,  99.000], ["M9", 587.888, 105.000], ["M9", 587.888, 111.000],
  ["M9", 627.888,  99.000], ["M9", 627.888, 105.000], ["M9", 627.888, 111.000],
  ["M9", 632.888,  99.000], ["M9", 632.888, 105.000], ["M9", 632.888, 111.000],
  ["M9", 637.888,  99.000], ["M9", 637.888, 105.000], ["M9", 637.888, 111.000],
  ["M9", 677.888,  99.000], ["M9", 677.888, 105.000], ["M9", 677.888, 111.000],
  ["M9", 682.888,  99.000], ["M9", 682.888, 105.000], ["M9", 682.888, 111.000],
  ["M9", 687.888,  99.000], ["M9", 687.888, 105.000], ["M9", 687.888, 111.000],
  ["M9", 727.888,  99.000], ["M9", 727.888, 105.000], ["M9", 727.888, 111.000],
  ["M9", 732.888,  99.000], ["M9", 732.888, 105.000], ["M9", 732.888, 111.000],
  ["M9", 737.888,  99.000], ["M9", 737.888, 105.000], ["M9", 737.888, 111.000],
  ["M9", 777.888,  99.000], ["M9", 777.888, 105.000], ["M9", 777.888, 111.000],
  ["M9", 782.888,  99.000], ["M9", 782.888, 105.000], ["M9", 782.888, 111.000],
  ["M9", 787.888,  99.000], ["M9", 787.888, 105.000], ["M9", 787.888, 111.000],
  ["M9", 827.888,  99.000], ["M9", 827.888, 105.000], ["M9", 827.888, 111.000],
  ["M9", 832.888,  99.000], ["M9", 832.888, 105.000], ["M9", 832.888, 111.000],
  ["M9",  27.888, 149.000], ["M9",  27.888, 155.000], ["M9",  27.888, 161.000],
  ["M9",  32.888, 149.000], ["M9",  32.888, 155.000], ["M9",  32.888, 161.000],
  ["M9",  37.888, 149.000], ["M9",  37.888, 155.000], ["M9",  37.888, 161.000],
  ["M9",  77.888, 149.000], ["M9",  77.888, 155.000], ["M9",  77.888, 161.000],
  ["M9",  82.888, 149.000], ["M9",  82.888, 155.000], ["M9",  82.888, 161.000],
  ["M9",  87.888, 149.000], ["M9",  87.888, 155.000], ["M9",  87.888, 161.000],
  ["M9", 127.888, 149.000], ["M9", 127.888, 155.000], ["M9", 127.888, 161.000],
  ["M9", 132.888, 149.000], ["M9", 132.888, 155.000], ["M9", 132.888, 161.000],
  ["M9", 137.888, 149.000], ["M9", 137.888, 155.000], ["M9", 137.888, 161.000],
  ["M9", 177.888, 149.000], ["M9", 177.888, 155.000], ["M9", 177.888, 161.000],
  ["M9", 182.888, 149.000], ["M9", 182.888, 155.000], ["M9", 182.888, 161.000],
  ["M9", 187.888, 149.000], ["M9", 187.888, 155.000], ["M9", 187.888, 161.000],
  ["M9", 227.888, 149.000], ["M9", 227.888, 155.000], ["M9", 227.888, 161.000],
  ["M9", 232.888, 149.000], ["M9", 232.888, 155.000], ["M9", 232.888, 161.000],
  ["M9", 237.888, 149.000], ["M9", 237.888, 155.000], ["M9", 237.888, 161.000],
  ["M9", 277.888, 149.000], ["M9", 277.888, 155.000], ["M9", 277.888, 161.000],
  ["M9", 282.888, 149.000], ["M9", 282.888, 155.000], ["M9", 282.888, 161.000],
  ["M9", 287.888, 149.000], ["M9", 287.888, 155.000], ["M9", 287.888, 161.000],
  ["M9", 327.888, 149.000], ["M9", 327.888, 155.000], ["M9", 327.888, 161.000],
  ["M9", 332.888, 149.000], ["M9", 332.888, 155.000], ["M9", 332.888, 161.000],
  ["M9", 337.888, 149.000], ["M9", 337.888, 155.000], ["M9", 337.888, 161.000],
  ["M9", 377.888, 149.000], ["M9", 377.888, 155.000], ["M9", 377.888, 161.000],
  ["M9", 382.888, 149.000], ["M9", 382.888, 155.000], ["M9", 382.888, 161.000],
  ["M9", 387.888, 149.000], ["M9", 387.888, 155.000], ["M9", 387.888, 161.000],
  ["M9", 427.888, 149.000], ["M9", 427.888, 155.000], ["M9", 427.888, 161.000],
  ["M9", 432.888, 149.000], ["M9", 432.888, 155.000], ["M9", 432.888, 161.000],
  ["M9", 437.888, 149.000], ["M9", 437.888, 155.000], ["M9", 437.888, 161.000],
  ["M9", 477.888, 149.000], ["M9", 477.888, 155.000], ["M9", 477.888, 161.000],
  ["M9", 482.888, 149.000], ["M9", 482.888, 155.000], ["M9", 482.888, 161.000],
  ["M9", 487.888, 149.000], ["M9", 487.888, 155.000], ["M9", 487.888, 161.000],
  ["M9", 527.888, 149.000], ["M9", 527.888, 155.000], ["M9", 527.888, 161.000],
  ["M9", 532.888, 149.000], ["M9", 532.888, 155.000], ["M9", 532.888, 161.000],
  ["M9", 537.888, 149.000], ["M9", 537.888, 155.000], ["M9", 537.888, 161.000],
  ["M9", 577.888, 149.000], ["M9", 577.888, 155.000], ["M9", 577.888, 161.000],
  ["M9", 582.888, 149.000], ["M9", 582.888, 155.000], ["M9", 582.888, 161.000],
  ["M9", 587.888, 149.000], ["M9", 587.888, 155.000], ["M9", 587.888, 161.000],
  ["M9", 627.888, 149.000], ["M9", 627.888, 155.000], ["M9", 627.888, 161.000],
  ["M9", 632.888, 149.000], ["M9", 632.888, 155.000], ["M9", 632.888, 161.000],
  ["M9", 637.888, 149.000], ["M9", 637.888, 155.000], ["M9", 637.888, 161.000],
  ["M9", 677.888, 149.000], ["M9", 677.888, 155.000], ["M9", 677.888, 161.000],
  ["M9", 682.888, 149.000], ["M9", 682.888, 155.000], ["M9", 682.888, 161.000],
  ["M9", 687.888, 149.000], ["M9", 687.888, 155.000], ["M9", 687.888, 161.000],
  ["M9", 727.888, 149.000], ["M9", 727.888, 155.000], ["M9", 727.888, 161.000],
  ["M9", 732.888, 149.000], ["M9", 732.888, 155.000], ["M9", 732.888, 161.000],
  ["M9", 737.888, 149.000], ["M9", 737.888, 155.000], ["M9", 737.888, 161.000],
  ["M9", 777.888, 149.000], ["M9", 777.888, 155.000], ["M9", 777.888, 161.000],
  ["M9", 782.888, 149.000], ["M9", 782.888, 155.000], ["M9", 782.888, 161.000],
  ["M9", 787.888, 149.000], ["M9", 787.888, 155.000], ["M9", 787.888, 161.000],
  ["M9", 827.888, 149.000], ["M9", 827.888, 155.000], ["M9", 827.888, 161.000],
  ["M9", 832.888, 149.000], ["M9", 832.888, 155.000], ["M9", 832.888, 161.000],
  ["M9",  27.888, 199.000], ["M9",  27.888, 205.000], ["M9",  27.888, 211.000],
  ["M9",  32.888, 199.000], ["M9",  32.888, 205.000], ["M9",  32.888, 211.000],
  ["M9",  37.888, 199.000], ["M9",  37.888, 205.000], ["M9",  37.888, 211.000],
  ["M9",  77.888, 199.000], ["M9",  77.888, 205.000], ["M9",  77.888, 211.000],
  ["M9",  82.888, 199.000], ["M9",  82.888, 205.000], ["M9",  82.888, 211.000],
  ["M9",  87.888, 199.000], ["M9",  87.888, 205.000], ["M9",  87.888, 211.000],
  ["M9", 127.888, 199.000], ["M9", 127.888, 205.000], ["M9", 127.888, 211.000],
  ["M9", 132.888, 199.000], ["M9", 132.888, 205.000], ["M9", 132.888, 211.000],
  ["M9", 137.888, 199.000], ["M9", 137.888, 205.000], ["M9", 137.888, 211.000],
  ["M9", 177.888, 199.000], ["M9", 177.888, 205.000], ["M9", 177.888, 211.000],
  ["M9", 182.888, 199.000], ["M9", 182.888, 205.000], ["M9", 182.888, 211.000],
  ["M9", 187.888, 199.000], ["M9", 187.888, 205.000], ["M9", 187.888, 211.000],
  ["M9", 227.888, 199.000], ["M9", 227.888, 205.000], ["M9", 227.888, 211.000],
  ["M9", 232.888, 199.000], ["M9", 232.888, 205.000], ["M9", 232.888, 211.000],
  ["M9", 237.888, 199.000], ["M9", 237.888, 205.000], ["M9", 237.888, 211.000],
  ["M9", 277.888, 199.000], ["M9", 277.888, 205.000], ["M9", 277.888, 211.000],
  ["M9", 282.888, 199.000], ["M9", 282.888, 205.000], ["M9", 282.888, 211.000],
  ["M9", 287.888, 199.000], ["M9", 287.888, 205.000], ["M9", 287.888, 211.000],
  ["M9", 327.888, 199.000], ["M9", 327.888, 205.000], ["M9", 327.888, 211.000],
  ["M9", 332.888, 199.000], ["M9", 332.888, 205.000], ["M9", 332.888, 211.000],
  ["M9", 337.888, 199.000], ["M9", 337.888, 205.000], ["M9", 337.888, 211.000],
  ["M9", 377.888, 199.000], ["M9", 377.888, 205.000], ["M9", 377.888, 211.000],
  ["M9", 382.888, 199.000], ["M9", 382.888, 205.000], ["M9", 382.888, 211.000],
  ["M9", 387.888, 199.000], ["M9", 387.888, 205.000], ["M9", 387.888, 211.000],
  ["M9", 427.888, 199.000], ["M9", 427.888, 205.000], ["M9", 427.888, 211.000],
  ["M9", 432.888, 199.000], ["M9", 432.888, 205.000], ["M9", 432.888, 211.000],
  ["M9", 437.888, 199.000], ["M9", 437.888, 205.000], ["M9", 437.888, 211.000],
  ["M9", 477.888, 199.000], ["M9", 477.888, 205.000], ["M9", 477.888, 211.000],
  ["M9", 482.888, 199.000], ["M9", 482.888, 205.000], ["M9", 482.888, 211.000],
  ["M9", 487.888, 199.000], ["M9", 487.888, 205.000], ["M9", 487.888, 211.000],
  ["M9", 527.888, 199.000], ["M9", 527.888, 205.000], ["M9", 527.888, 211.000],
  ["M9", 532.888, 199.000], ["M9", 532.888, 205.000], ["M9", 532.888, 211.000],
  ["M9", 537.888, 199.000], ["M9", 537.888, 205.000], ["M9", 537.888, 211.000],
  ["M9", 577.888, 199.000], ["M9", 577.888, 205.000], ["M9", 577.888, 211.000],
  ["M9", 582.888, 199.000], ["M9", 582.888, 205.000], ["M9", 582.888, 211.000],
  ["M9", 587.888, 199.000], ["M9", 587.888, 205.000], ["M9", 587.888, 211.000],
  ["M9", 627.888, 199.000], ["M9", 627.888, 205.000], ["M9", 627.888, 211.000],
  ["M9", 632.888, 199.000], ["M9", 632.888, 205.000], ["M9", 632.888, 211.000],
  ["M9", 637.888, 199.000], ["M9", 637.888, 205.000], ["M9", 637.888, 211.000],
  ["M9", 677.888, 199.000], ["M9", 677.888, 205.000], ["M9", 677.888, 211.000],
  ["M9", 682.888, 199.000], ["M9", 682.888, 205.000], ["M9", 682.888, 211.000],
  ["M9", 687.888, 199.000], ["M9", 687.888, 205.000], ["M9", 687.888, 211.000],
  ["M9", 727.888, 199.000], ["M9", 727.888, 205.000], ["M9", 727.888, 211.000],
  ["M9", 732.888, 199.000], ["M9", 732.888, 205.000], ["M9", 732.888, 211.000],
  ["M9", 737.888, 199.000], ["M9", 737.888, 205.000], ["M9", 737.888, 211.000],
  ["M9", 777.888, 199.000], ["M9", 777.888, 205.000], ["M9", 777.888, 211.000],
  ["M9", 782.888, 199.000], ["M9", 782.888, 205.000], ["M9", 782.888, 211.000],
  ["M9", 787.888, 199.000], ["M9", 787.888, 205.000], ["M9", 787.888, 211.000],
  ["M9", 827.888, 199.000], ["M9", 827.888, 205.000], ["M9", 827.888, 211.000],
  ["M9", 832.888, 199.000], ["M9", 832.888, 205.000], ["M9", 832.888, 211.000],
  ["M9",  27.888, 249.000], ["M9",  27.888, 255.000], ["M9",  27.888, 261.000],
  ["M9",  32.888, 249.000], ["M9",  32.888, 255.000], ["M9",  32.888, 261.000],
  ["M9",  37.888, 249.000], ["M9",  37.888, 255.000], ["M9",  37.888, 261.000],
  ["M9",  77.888, 249.000], ["M9",  77.888, 255.000], ["M9",  77.888, 261.000],
  ["M9",  82.888, 249.000], ["M9",  82.888, 255.000], ["M9",  82.888, 261.000],
  ["M9",  87.888, 249.000], ["M9",  87.888, 255.000], ["M9",  87.888, 261.000],
  ["M9", 127.888, 249.000], ["M9", 127.888, 255.000], ["M9", 127.888, 261.000],
  ["M9", 132.888, 249.000], ["M9", 132.888, 255.000], ["M9", 132.888, 261.000],
  ["M9", 137.888, 249.000], ["M9", 137.888, 255.000], ["M9", 137.888, 261.000],
  ["M9", 177.888, 249.000], ["M9", 177.888, 255.000], ["M9", 177.888, 261.000],
  ["M9", 182.888, 249.000], ["M9", 182.888, 255.000], ["M9", 182.888, 261.000],
  ["M9", 187.888, 249.000], ["M9", 187.888, 255.000], ["M9", 187.888, 261.000],
  ["M9", 227.888, 249.000], ["M9", 227.888, 255.000], ["M9", 227.888, 261.000],
  ["M9", 232.888, 249.000], ["M9", 232.888, 255.000], ["M9", 232.888, 261.000],
  ["M9", 237.888, 249.000], ["M9", 237.888, 255.000], ["M9", 237.888, 261.000],
  ["M9", 277.888, 249.000], ["M9", 277.888, 255.000], ["M9", 277.888, 261.000],
  ["M9", 282.888, 249.000], ["M9", 282.888, 255.000], ["M9", 282.888, 261.000],
  ["M9", 287.888, 249.000], ["M9", 287.888, 255.000], ["M9", 287.888, 261.000],
  ["M9", 327.888, 249.000], ["M9", 327.888, 255.000], ["M9", 327.888, 261.000],
  ["M9", 332.888, 249.000], ["M9", 332.888, 255.000], ["M9", 332.888, 261.000],
  ["M9", 337.888, 249.000], ["M9", 337.888, 255.000], ["M9", 337.888, 261.000],
  ["M9", 377.888, 249.000], ["M9", 377.888, 255.000], ["M9", 377.888, 261.000],
  ["M9", 382.888, 249.000], ["M9", 382.888, 255.000], ["M9", 382.888, 261.000],
  ["M9", 387.888, 249.000], ["M9", 387.888, 255.000], ["M9", 387.888, 261.000],
  ["M9", 427.888, 249.000], ["M9", 427.888, 255.000], ["M9", 427.888, 261.000],
  ["M9", 432.888, 249.000], ["M9", 432.888, 255.000], ["M9", 432.888, 261.000],
  ["M9", 437.888, 249.000], ["M9", 437.888, 255.000], ["M9", 437.888, 261.000],
  ["M9", 477.888, 249.000], ["M9", 477.888, 255.000], ["M9", 477.888, 261.000],
  ["M9", 482.888, 249.000], ["M9", 482.888, 255.000], ["M9", 482.888, 261.000],
  ["M9", 487.888, 249.000], ["M9", 487.888, 255.000], ["M9", 487.888, 261.000],
  ["M9", 527.888, 249.000], ["M9", 527.888, 255.000], ["M9", 527.888, 261.000],
  ["M9", 532.888, 249.000], ["M9", 532.888, 255.000], ["M9", 532.888, 261.000],
  ["M9", 537.888, 249.000], ["M9", 537.888, 255.000], ["M9", 537.888, 261.000],
  ["M9", 577.888, 249.000], ["M9", 577.888, 255.000], ["M9", 577.888, 261.000],
  ["M9", 582.888, 249.000], ["M9", 582.888, 255.000], ["M9", 582.888, 261.000],
  ["M9", 587.888, 249.000], ["M9", 587.888, 255.000], ["M9", 587.888, 261.000],
  ["M9", 627.888, 249.000], ["M9", 627.888, 255.000], ["M9", 627.888, 261.000],
  ["M9", 632.888, 249.000], ["M9", 632.888, 255.000], ["M9", 632.888, 261.000],
  ["M9", 637.888, 249.000], ["M9", 637.888, 255.000], ["M9", 637.888, 261.000],
  ["M9", 677.888, 249.000], ["M9", 677.888, 255.000], ["M9", 677.888, 261.000],
  ["M9", 682.888, 249.000], ["M9", 682.888, 255.000], ["M9", 682.888, 261.000],
  ["M9", 687.888, 249.000], ["M9", 687.888, 255.000], ["M9", 687.888, 261.000],
  ["M9", 727.888, 249.000], ["M9", 727.888, 255.000], ["M9", 727.888, 261.000],
  ["M9", 732.888, 249.000], ["M9", 732.888, 255.000], ["M9", 732.888, 261.000],
  ["M9", 737.888, 249.000], ["M9", 737.888, 255.000], ["M9", 737.888, 261.000],
  ["M9", 777.888, 249.000], ["M9", 777.888, 255.000], ["M9", 777.888, 261.000],
  ["M9", 782.888, 249.000], ["M9", 782.888, 255.000], ["M9", 782.888, 261.000],
  ["M9", 787.888, 249.000], ["M9", 787.888, 255.000], ["M9", 787.888, 261.000],
  ["M9", 827.888, 249.000], ["M9", 827.888, 255.000], ["M9", 827.888, 261.000],
  ["M9", 832.888, 249.000], ["M9", 832.888, 255.000], ["M9", 832.888, 261.000],
]

