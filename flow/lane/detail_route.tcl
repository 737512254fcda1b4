# ============================================================================
# detail_route.tcl : lane detailed route on M1 to M5
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
read_kit_liberty
read_db $build/5_1_global_route.odb
set_thread_count $lane_route_threads

set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer

# Four rounds only. The first alone took about 10 minutes and left some
# 10,000 violations (run lane-r10), and the lane had to reach its views
# and sign-off the same morning.
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -droute_end_iter 4 \
  -verbose 1

write_stage $build/5_2_detail_route.odb
