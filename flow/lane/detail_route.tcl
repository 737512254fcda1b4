# ============================================================================
# detail_route.tcl : lane detailed route on M1 to M5
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports

# Detailed routing starts only from a global route without overflow
set handle [open $reports/global_route_overflow.txt]
set overflow [string trim [read $handle]]
close $handle
if {![string is integer -strict $overflow] || $overflow != 0} {
  error "global route overflow is '$overflow', detailed routing not started"
}
read_kit_liberty
read_db $build/5_1_global_route.odb
set_thread_count $lane_route_threads

set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer

detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -verbose 1

write_stage $build/5_2_detail_route.odb
