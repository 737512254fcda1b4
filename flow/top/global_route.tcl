# ============================================================================
# global_route.tcl : top global route, spine usage and repair
# ============================================================================

set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/4_3_cts_repair.odb
source flow/top/corners.tcl
source flow/top/parasitics.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set reports $build/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Clock nets above the leaves, the H-tree among them, run on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity kept back for the detailed router
foreach {layer adjustment} {M2 0.30 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corner_slacks "at global route"

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin 20 -cap_margin 20
}
# Buffer removal is left out. Its first move, on the reset net into
# u_lane3, made the incremental router drive an edge's usage below zero
# (GRT-0228, usage 65535, top-r10), with and without the tree's rule;
# without that move the same repair runs through.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_hold_two_passes 4 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slacks "at global route, repaired"
check_placement -verbose

# ----------------------------------------------------------------------------
# Spine tracks
# ----------------------------------------------------------------------------

# The bus needs its M6 tracks across the whole spine. Route guides that
# cross a cut line of the spine are counted on M6 and M7 at each sixth of
# the die width and set against the tracks that the spine offers.
set die [$block getDieArea]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    } else {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    }
  }
}
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m6_tracks [expr {($spine_y1 - $spine_y0) / $m6_pitch}]
set usage [open $reports/5_1_spine_tracks.txt w]
puts $usage [format "%-10s %10s %10s %10s" "cut x um" "M6 nets" "M6 tracks" "use"]
for {set sixth 1} {$sixth < 6} {incr sixth} {
  set cut [expr {[$die xMax] * $sixth / 6}]
  set crossing [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "M6"} continue
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
        dict set crossing [$net getName] 1
      }
    }
  }
  puts $usage [format "%-10.1f %10d %10d %9.1f%%" [expr {double($cut) / $dbu}] [dict size $crossing] $m6_tracks \
    [expr {100.0 * [dict size $crossing] / $m6_tracks}]]
}
close $usage
puts [exec cat $reports/5_1_spine_tracks.txt]

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

save_image -width 4000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(TOP_CONGESTION_IMAGE)

write_db $build/5_1_global_route.odb
