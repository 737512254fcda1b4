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
# in both directions. A pad stands on one M9 strap of its rail (VDD straps at
# x = 20.388 + 25k um, VSS at 7.888 + 25k um) and feeds it at three points,
# 6 um apart, within its width. The table below is written by
# flow/top/bumps.py.
[power]
mode = "func"
sources.VDD = [
  ["M9",  20.388,  24.000], ["M9",  20.388,  30.000], ["M9",  20.388,  36.000],
  ["M9",  70.388,  24.000], ["M9",  70.388,  30.000], ["M9",  70.388,  36.000],
  ["M9", 120.388,  24.000], ["M9", 120.388,  30.000], ["M9", 120.388,  36.000],
  ["M9", 170.388,  24.000], ["M9", 170.388,  30.000], ["M9", 170.388,  36.000],
  ["M9", 220.388,  24.000], ["M9", 220.388,  30.000], ["M9", 220.388,  36.000],
  ["M9", 270.388,  24.000], ["M9", 270.388,  30.000], ["M9", 270.388,  36.000],
  ["M9", 320.388,  24.000], ["M9", 320.388,  30.000], ["M9", 320.388,  36.000],
  ["M9", 370.388,  24.000], ["M9", 370.388,  30.000], ["M9", 370.388,  36.000],
  ["M9", 420.388,  24.000], ["M9", 420.388,  30.000], ["M9", 420.388,  36.000],
  ["M9", 470.388,  24.000], ["M9", 470.388,  30.000], ["M9", 470.388,  36.000],
  ["M9", 520.388,  24.000], ["M9", 520.388,  30.000], ["M9", 520.388,  36.000],
  ["M9", 570.388,  24.000], ["M9", 570.388,  30.000], ["M9", 570.388,  36.000],
  ["M9", 620.388,  24.000], ["M9", 620.388,  30.000], ["M9", 620.388,  36.000],
  ["M9", 670.388,  24.000], ["M9", 670.388,  30.000], ["M9", 670.388,  36.000],
  ["M9", 720.388,  24.000], ["M9", 720.388,  30.000], ["M9", 720.388,  36.000],
  ["M9", 770.388,  24.000], ["M9", 770.388,  30.000], ["M9", 770.388,  36.000],
  ["M9", 820.388,  24.000], ["M9", 820.388,  30.000], ["M9", 820.388,  36.000],
  ["M9",  20.388,  74.000], ["M9",  20.388,  80.000], ["M9",  20.388,  86.000],
  ["M9",  70.388,  74.000], ["M9",  70.388,  80.000], ["M9",  70.388,  86.000],
  ["M9", 120.388,  74.000], ["M9", 120.388,  80.000], ["M9", 120.388,  86.000],
  ["M9", 170.388,  74.000], ["M9", 170.388,  80.000], ["M9", 170.388,  86.000],
  ["M9", 220.388,  74.000], ["M9", 220.388,  80.000], ["M9", 220.388,  86.000],
  ["M9", 270.388,  74.000], ["M9", 270.388,  80.000], ["M9", 270.388,  86.000],
  ["M9", 320.388,  74.000], ["M9", 320.388,  80.000], ["M9", 320.388,  86.000],
  ["M9", 370.388,  74.000], ["M9", 370.388,  80.000], ["M9", 370.388,  86.000],
  ["M9", 420.388,  74.000], ["M9", 420.388,  80.000], ["M9", 420.388,  86.000],
  ["M9", 470.388,  74.000], ["M9", 470.388,  80.000], ["M9", 470.388,  86.000],
  ["M9", 520.388,  74.000], ["M9", 520.388,  80.000], ["M9", 520.388,  86.000],
  ["M9", 570.388,  74.000], ["M9", 570.388,  80.000], ["M9", 570.388,  86.000],
  ["M9", 620.388,  74.000], ["M9", 620.388,  80.000], ["M9", 620.388,  86.000],
  ["M9", 670.388,  74.000], ["M9", 670.388,  80.000], ["M9", 670.388,  86.000],
  ["M9", 720.388,  74.000], ["M9", 720.388,  80.000], ["M9", 720.388,  86.000],
  ["M9", 770.388,  74.000], ["M9", 770.388,  80.000], ["M9", 770.388,  86.000],
  ["M9", 820.388,  74.000], ["M9", 820.388,  80.000], ["M9", 820.388,  86.000],
  ["M9",  20.388, 124.000], ["M9",  20.388, 130.000], ["M9",  20.388, 136.000],
  ["M9",  70.388, 124.000], ["M9",  70.388, 130.000], ["M9",  70.388, 136.000],
  ["M9", 120.388, 124.000], ["M9", 120.388, 130.000], ["M9", 120.388, 136.000],
  ["M9", 170.388, 124.000], ["M9", 170.388, 130.000], ["M9", 170.388, 136.000],
  ["M9", 220.388, 124.000], ["M9", 220.388, 130.000], ["M9", 220.388, 136.000],
  ["M9", 270.388, 124.000], ["M9", 270.388, 130.000], ["M9", 270.388, 136.000],
  ["M9", 320.388, 124.000], ["M9", 320.388, 130.000], ["M9", 320.388, 136.000],
  ["M9", 370.388, 124.000], ["M9", 370.388, 130.000], ["M9", 370.388, 136.000],
  ["M9", 420.388, 124.000], ["M9", 420.388, 130.000], ["M9", 420.388, 136.000],
  ["M9", 470.388, 124.000], ["M9", 470.388, 130.000], ["M9", 470.388, 136.000],
  ["M9", 520.388, 124.000], ["M9", 520.388, 130.000], ["M9", 520.388, 136.000],
  ["M9", 570.388, 124.000], ["M9", 570.388, 130.000], ["M9", 570.388, 136.000],
  ["M9", 620.388, 124.000], ["M9", 620.388, 130.000], ["M9", 620.388, 136.000],
  ["M9", 670.388, 124.000], ["M9", 670.388, 130.000], ["M9", 670.388, 136.000],
  ["M9", 720.388, 124.000], ["M9", 720.388, 130.000], ["M9", 720.388, 136.000],
  ["M9", 770.388, 124.000], ["M9", 770.388, 130.000], ["M9", 770.388, 136.000],
  ["M9", 820.388, 124.000], ["M9", 820.388, 130.000], ["M9", 820.388, 136.000],
  ["M9",  20.388, 174.000], ["M9",  20.388, 180.000], ["M9",  20.388, 186.000],
  ["M9",  70.388, 174.000], ["M9",  70.388, 180.000], ["M9",  70.388, 186.000],
  ["M9", 120.388, 174.000], ["M9", 120.388, 180.000], ["M9", 120.388, 186.000],
  ["M9", 170.388, 174.000], ["M9", 170.388, 180.000], ["M9", 170.388, 186.000],
  ["M9", 220.388, 174.000], ["M9", 220.388, 180.000], ["M9", 220.388, 186.000],
  ["M9", 270.388, 174.000], ["M9", 270.388, 180.000], ["M9", 270.388, 186.000],
  ["M9", 320.388, 174.000], ["M9", 320.388, 180.000], ["M9", 320.388, 186.000],
  ["M9", 370.388, 174.000], ["M9", 370.388, 180.000], ["M9", 370.388, 186.000],
  ["M9", 420.388, 174.000], ["M9", 420.388, 180.000], ["M9", 420.388, 186.000],
  ["M9", 470.388, 174.000], ["M9", 470.388, 180.000], ["M9", 470.388, 186.000],
  ["M9", 520.388, 174.000], ["M9", 520.388, 180.000], ["M9", 520.388, 186.000],
  ["M9", 570.388, 174.000], ["M9", 570.388, 180.000], ["M9", 570.388, 186.000],
  ["M9", 620.388, 174.000], ["M9", 620.388, 180.000], ["M9", 620.388, 186.000],
  ["M9", 670.388, 174.000], ["M9", 670.388, 180.000], ["M9", 670.388, 186.000],
  ["M9", 720.388, 174.000], ["M9", 720.388, 180.000], ["M9", 720.388, 186.000],
  ["M9", 770.388, 174.000], ["M9", 770.388, 180.000], ["M9", 770.388, 186.000],
  ["M9", 820.388, 174.000], ["M9", 820.388, 180.000], ["M9", 820.388, 186.000],
  ["M9",  20.388, 224.000], ["M9",  20.388, 230.000], ["M9",  20.388, 236.000],
  ["M9",  70.388, 224.000], ["M9",  70.388, 230.000], ["M9",  70.388, 236.000],
  ["M9", 120.388, 224.000], ["M9", 120.388, 230.000], ["M9", 120.388, 236.000],
  ["M9", 170.388, 224.000], ["M9", 170.388, 230.000], ["M9", 170.388, 236.000],
  ["M9", 220.388, 224.000], ["M9", 220.388, 230.000], ["M9", 220.388, 236.000],
  ["M9", 270.388, 224.000], ["M9", 270.388, 230.000], ["M9", 270.388, 236.000],
  ["M9", 320.388, 224.000], ["M9", 320.388, 230.000], ["M9", 320.388, 236.000],
  ["M9", 370.388, 224.000], ["M9", 370.388, 230.000], ["M9", 370.388, 236.000],
  ["M9", 420.388, 224.000], ["M9", 420.388, 230.000], ["M9", 420.388, 236.000],
  ["M9", 470.388, 224.000], ["M9", 470.388, 230.000], ["M9", 470.388, 236.000],
  ["M9", 520.388, 224.000], ["M9", 520.388, 230.000], ["M9", 520.388, 236.000],
  ["M9", 570.388, 224.000], ["M9", 570.388, 230.000], ["M9", 570.388, 236.000],
  ["M9", 620.388, 224.000], ["M9", 620.388, 230.000], ["M9", 620.388, 236.000],
  ["M9", 670.388, 224.000], ["M9", 670.388, 230.000], ["M9", 670.388, 236.000],
  ["M9", 720.388, 224.000], ["M9", 720.388, 230.000], ["M9", 720.388, 236.000],
  ["M9", 770.388, 224.000], ["M9", 770.388, 230.000], ["M9", 770.388, 236.000],
  ["M9", 820.388, 224.000], ["M9", 820.388, 230.000], ["M9", 820.388, 236.000],
]
sources.VSS = [
  ["M9",  32.888,  49.000], ["M9",  32.888,  55.000], ["M9",  32.888,  61.000],
  ["M9",  82.888,  49.000], ["M9",  82.888,  55.000], ["M9",  82.888,  61.000],
  ["M9", 132.888,  49.000], ["M9", 132.888,  55.000], ["M9", 132.888,  61.000],
  ["M9", 182.888,  49.000], ["M9", 182.888,  55.000], ["M9", 182.888,  61.000],
  ["M9", 232.888,  49.000], ["M9", 232.888,  55.000], ["M9", 232.888,  61.000],
  ["M9", 282.888,  49.000], ["M9", 282.888,  55.000], ["M9", 282.888,  61.000],
  ["M9", 332.888,  49.000], ["M9", 332.888,  55.000], ["M9", 332.888,  61.000],
  ["M9", 382.888,  49.000], ["M9", 382.888,  55.000], ["M9", 382.888,  61.000],
  ["M9", 432.888,  49.000], ["M9", 432.888,  55.000], ["M9", 432.888,  61.000],
  ["M9", 482.888,  49.000], ["M9", 482.888,  55.000], ["M9", 482.888,  61.000],
  ["M9", 532.888,  49.000], ["M9", 532.888,  55.000], ["M9", 532.888,  61.000],
  ["M9", 582.888,  49.000], ["M9", 582.888,  55.000], ["M9", 582.888,  61.000],
  ["M9", 632.888,  49.000], ["M9", 632.888,  55.000], ["M9", 632.888,  61.000],
  ["M9", 682.888,  49.000], ["M9", 682.888,  55.000], ["M9", 682.888,  61.000],
  ["M9", 732.888,  49.000], ["M9", 732.888,  55.000], ["M9", 732.888,  61.000],
  ["M9", 782.888,  49.000], ["M9", 782.888,  55.000], ["M9", 782.888,  61.000],
  ["M9", 832.888,  49.000], ["M9", 832.888,  55.000], ["M9", 832.888,  61.000],
  ["M9",  32.888,  99.000], ["M9",  32.888, 105.000], ["M9",  32.888, 111.000],
  ["M9",  82.888,  99.000], ["M9",  82.888, 105.000], ["M9",  82.888, 111.000],
  ["M9", 132.888,  99.000], ["M9", 132.888, 105.000], ["M9", 132.888, 111.000],
  ["M9", 182.888,  99.000], ["M9", 182.888, 105.000], ["M9", 182.888, 111.000],
  ["M9", 232.888,  99.000], ["M9", 232.888, 105.000], ["M9", 232.888, 111.000],
  ["M9", 282.888,  99.000], ["M9", 282.888, 105.000], ["M9", 282.888, 111.000],
  ["M9", 332.888,  99.000], ["M9", 332.888, 105.000], ["M9", 332.888, 111.000],
  ["M9", 382.888,  99.000], ["M9", 382.888, 105.000], ["M9", 382.888, 111.000],
  ["M9", 432.888,  99.000], ["M9", 432.888, 105.000], ["M9", 432.888, 111.000],
  ["M9", 482.888,  99.000], ["M9", 482.888, 105.000], ["M9", 482.888, 111.000],
  ["M9", 532.888,  99.000], ["M9", 532.888, 105.000], ["M9", 532.888, 111.000],
  ["M9", 582.888,  99.000], ["M9", 582.888, 105.000], ["M9", 582.888, 111.000],
  ["M9", 632.888,  99.000], ["M9", 632.888, 105.000], ["M9", 632.888, 111.000],
  ["M9", 682.888,  99.000], ["M9", 682.888, 105.000], ["M9", 682.888, 111.000],
  ["M9", 732.888,  99.000], ["M9", 732.888, 105.000], ["M9", 732.888, 111.000],
  ["M9", 782.888,  99.000], ["M9", 782.888, 105.000], ["M9", 782.888, 111.000],
  ["M9", 832.888,  99.000], ["M9", 832.888, 105.000], ["M9", 832.888, 111.000],
  ["M9",  32.888, 149.000], ["M9",  32.888, 155.000], ["M9",  32.888, 161.000],
  ["M9",  82.888, 149.000], ["M9",  82.888, 155.000], ["M9",  82.888, 161.000],
  ["M9", 132.888, 149.000], ["M9", 132.888, 155.000], ["M9", 132.888, 161.000],
  ["M9", 182.888, 149.000], ["M9", 182.888, 155.000], ["M9", 182.888, 161.000],
  ["M9", 232.888, 149.000], ["M9", 232.888, 155.000], ["M9", 232.888, 161.000],
  ["M9", 282.888, 149.000], ["M9", 282.888, 155.000], ["M9", 282.888, 161.000],
  ["M9", 332.888, 149.000], ["M9", 332.888, 155.000], ["M9", 332.888, 161.000],
  ["M9", 382.888, 149.000], ["M9", 382.888, 155.000], ["M9", 382.888, 161.000],
  ["M9", 432.888, 149.000], ["M9", 432.888, 155.000], ["M9", 432.888, 161.000],
  ["M9", 482.888, 149.000], ["M9", 482.888, 155.000], ["M9", 482.888, 161.000],
  ["M9", 532.888, 149.000], ["M9", 532.888, 155.000], ["M9", 532.888, 161.000],
  ["M9", 582.888, 149.000], ["M9", 582.888, 155.000], ["M9", 582.888, 161.000],
  ["M9", 632.888, 149.000], ["M9", 632.888, 155.000], ["M9", 632.888, 161.000],
  ["M9", 682.888, 149.000], ["M9", 682.888, 155.000], ["M9", 682.888, 161.000],
  ["M9", 732.888, 149.000], ["M9", 732.888, 155.000], ["M9", 732.888, 161.000],
  ["M9", 782.888, 149.000], ["M9", 782.888, 155.000], ["M9", 782.888, 161.000],
  ["M9", 832.888, 149.000], ["M9", 832.888, 155.000], ["M9", 832.888, 161.000],
  ["M9",  32.888, 199.000], ["M9",  32.888, 205.000], ["M9",  32.888, 211.000],
  ["M9",  82.888, 199.000], ["M9",  82.888, 205.000], ["M9",  82.888, 211.000],
  ["M9", 132.888, 199.000], ["M9", 132.888, 205.000], ["M9", 132.888, 211.000],
  ["M9", 182.888, 199.000], ["M9", 182.888, 205.000], ["M9", 182.888, 211.000],
  ["M9", 232.888, 199.000], ["M9", 232.888, 205.000], ["M9", 232.888, 211.000],
  ["M9", 282.888, 199.000], ["M9", 282.888, 205.000], ["M9", 282.888, 211.000],
  ["M9", 332.888, 199.000], ["M9", 332.888, 205.000], ["M9", 332.888, 211.000],
  ["M9", 382.888, 199.000], ["M9", 382.888, 205.000], ["M9", 382.888, 211.000],
  ["M9", 432.888, 199.000], ["M9", 432.888, 205.000], ["M9", 432.888, 211.000],
  ["M9", 482.888, 199.000], ["M9", 482.888, 205.000], ["M9", 482.888, 211.000],
  ["M9", 532.888, 199.000], ["M9", 532.888, 205.000], ["M9", 532.888, 211.000],
  ["M9", 582.888, 199.000], ["M9", 582.888, 205.000], ["M9", 582.888, 211.000],
  ["M9", 632.888, 199.000], ["M9", 632.888, 205.000], ["M9", 632.888, 211.000],
  ["M9", 682.888, 199.000], ["M9", 682.888, 205.000], ["M9", 682.888, 211.000],
  ["M9", 732.888, 199.000], ["M9", 732.888, 205.000], ["M9", 732.888, 211.000],
  ["M9", 782.888, 199.000], ["M9", 782.888, 205.000], ["M9", 782.888, 211.000],
  ["M9", 832.888, 199.000], ["M9", 832.888, 205.000], ["M9", 832.888, 211.000],
  ["M9",  32.888, 249.000], ["M9",  32.888, 255.000], ["M9",  32.888, 261.000],
  ["M9",  82.888, 249.000], ["M9",  82.888, 255.000], ["M9",  82.888, 261.000],
  ["M9", 132.888, 249.000], ["M9", 132.888, 255.000], ["M9", 132.888, 261.000],
  ["M9", 182.888, 249.000], ["M9", 182.888, 255.000], ["M9", 182.888, 261.000],
  ["M9", 232.888, 249.000], ["M9", 232.888, 255.000], ["M9", 232.888, 261.000],
  ["M9", 282.888, 249.000], ["M9", 282.888, 255.000], ["M9", 282.888, 261.000],
  ["M9", 332.888, 249.000], ["M9", 332.888, 255.000], ["M9", 332.888, 261.000],
  ["M9", 382.888, 249.000], ["M9", 382.888, 255.000], ["M9", 382.888, 261.000],
  ["M9", 432.888, 249.000], ["M9", 432.888, 255.000], ["M9", 432.888, 261.000],
  ["M9", 482.888, 249.000], ["M9", 482.888, 255.000], ["M9", 482.888, 261.000],
  ["M9", 532.888, 249.000], ["M9", 532.888, 255.000], ["M9", 532.888, 261.000],
  ["M9", 582.888, 249.000], ["M9", 582.888, 255.000], ["M9", 582.888, 261.000],
  ["M9", 632.888, 249.000], ["M9", 632.888, 255.000], ["M9", 632.888, 261.000],
  ["M9", 682.888, 249.000], ["M9", 682.888, 255.000], ["M9", 682.888, 261.000],
  ["M9", 732.888, 249.000], ["M9", 732.888, 255.000], ["M9", 732.888, 261.000],
  ["M9", 782.888, 249.000], ["M9", 782.888, 255.000], ["M9", 782.888, 261.000],
  ["M9", 832.888, 249.000], ["M9", 832.888, 255.000], ["M9", 832.888, 261.000],
]

