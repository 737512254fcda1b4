# ============================================================================
# repair_timing.tcl : lane setup repair at placement, SLVT allowed
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl

set build $::env(LANE_BUILD)
open_stage $build/3_1_global_place.odb $::env(LANE_SDC)
apply_dont_use 1
set_routing_layers -signal $lane_min_layer-$lane_max_layer

# Repair works on legal positions, because legalizing after repair cost up
# to 24 ps on the ring paths. The margin covers the second legalization.
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
global_connect

report_worst_slack -max
report_tns

write_stage $build/3_2_repair_timing.odb
