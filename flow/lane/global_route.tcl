# ============================================================================
# global_route.tcl : lane global route, congestion map and repair
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
set ::clock_tree_built 1
open_corners $build/4_3_cts_repair.odb $::env(LANE_SDC) {ss ff}
apply_dont_use 1
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer
set_wire_rc -clock -layer $lane_clock_layer

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $lane_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's double-spacing rule is taken off every clock net. With it, the
# router dropped the rule from one net at a time and ran all its rounds
# again after each (GRT-0273, run lane-r9).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The router ends with a few tens of overflowing gcells in the band above
# the register-file stacks (run lane-r9), which the detailed router
# resolves, so congestion is allowed here and counted below
global_route \
  -congestion_iterations $lane_route_iterations \
  -congestion_report_file $reports/congestion.rpt \
  -allow_congestion \
  -verbose

proc report_overflow {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set total 0
  foreach {- overflow} [regexp -all -inline {overflow:(\d+)} $text] {
    incr total $overflow
  }
  puts "global route overflow: $total"
  return $total
}
report_overflow $reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks "at global route"

check_placement -verbose

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# The heat map is filled only in a GUI session
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::fit
save_image -width 2400 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(LANE_CONGESTION_IMAGE)

write_stage $build/5_1_global_route.odb
