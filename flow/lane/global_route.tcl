# ============================================================================
# global_route.tcl : lane global route, congestion map and repair
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/common/report.tcl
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

# Congestion is allowed here and counted below, so that a run with overflow
# still leaves its map. The router writes the report only when overflow
# remains, so an old one is removed first.
file delete -force $reports/congestion.rpt $reports/global_route_overflow.txt
global_route \
  -congestion_iterations $lane_route_iterations \
  -congestion_report_file $reports/congestion.rpt \
  -allow_congestion \
  -verbose

proc report_overflow {path} {
  if {![file exists $path]} {
    puts "global route overflow: 0 (no congestion report written)"
    return 0
  }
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
puts "first route:"
report_overflow $reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks "at global route"

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

# The placement estimate puts every signal on M2 at its own RC, and left
# drivers that were sized for it. On the global route, weak drivers of the
# long read-data and select nets across the lane missed setup by up to
# 375 ps (run lane-r11), so design and timing are repaired again here,
# and the moved cells' nets are routed again.
# The margins leave room for the final full route, after which nothing is
# repaired: in lane-r16 a BUFx3 that drove 100 um of wire across the lane
# reached 457 ps at SS against the 320 ps limit.
# The scan enable is constant in the functional constraints, so its nets
# are repaired with the case taken off. Clock gates copied to a macro's far
# side hung on one enable net and read 400 ps of slew on SE (run lane-r19).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corner_slacks "after design repair at global route"

repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corner_slacks "after setup repair at global route"

# Shift paths are padded too, as in the repair after the tree
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin \
  -max_buffer_percent 25 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental routes leave overflow where repair added cells (GRT-0116
# after setup repair, run lane-r15), so the whole lane is routed again
# once the cells stand still. Detailed routing starts only from no overflow.
file delete -force $reports/congestion.rpt
global_route \
  -congestion_iterations $lane_route_iterations \
  -congestion_report_file $reports/congestion.rpt \
  -allow_congestion \
  -verbose
set overflow [report_overflow $reports/congestion.rpt]

estimate_parasitics -global_routing
report_corner_slacks "after the full route"

# The full route moves wires that the repairs were judged on. In lane-r17
# it left -34.7 ps of hold at FF that no later stage repaired, and in the
# first try of lane-r18 it took setup at SS from -10.9 to -58.7 ps on the
# read index's fanout across the lane. Setup and hold are repaired once
# more on it, and only the nets that the repair changed are routed again.
# Design is repaired first, since the setup and hold repairs after the
# first design repair left 435 ps of slew against 320 ps at
# final_select[1]_reg/D (lane-r20).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -max_utilization 75
# The scan inputs' minimum delay is lowered for this repair alone, which
# pads their paths by lane_scan_in_hold_extra more; the SDC's own value is
# set again after it. The reference is the SDC's own (outside, set by
# constraints/pcl_lane.sdc).
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$::outside -min [expr {-$lane_scan_in_hold_extra}] $scan_inputs
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $lane_route_hold_margin -setup_margin $lane_setup_margin \
  -max_buffer_percent 25 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$::outside -min 0 $scan_inputs
file delete -force $reports/congestion_hold.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_hold.rpt
incr overflow [report_overflow $reports/congestion_hold.rpt]
set handle [open $reports/global_route_overflow.txt w]
puts $handle $overflow
close $handle

estimate_parasitics -global_routing
report_corner_slacks "after repair at global route"

global_connect
check_placement -verbose
report_hold_share $reports/hold_buffers_route.txt
report_cell_counts $reports/cells_route.txt "lane after repair at global route"
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/route_hold_ff.txt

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
