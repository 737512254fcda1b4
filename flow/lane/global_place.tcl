# ============================================================================
# global_place.tcl : lane global placement, pins and design repair
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/lane/pins.tcl

set build $::env(LANE_BUILD)
open_stage $build/2_4_scan_swap.odb $::env(LANE_SDC)
apply_dont_use 0
set_routing_layers -signal $lane_min_layer-$lane_max_layer

# ----------------------------------------------------------------------------
# Placement with the pins ignored, then pins, then placement again
# ----------------------------------------------------------------------------

global_placement -skip_io -density $lane_place_density

constrain_lane_pins
place_pins -hor_layers $lane_ring_layer -ver_layers $lane_spine_layer \
  -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $lane_place_density

# ----------------------------------------------------------------------------
# Tie cells, port buffers and electrical repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, the high one on every macro
# write mask. Each load gets its own tie next to it.
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

estimate_parasitics -placement

# The resizer leaves nets under case analysis alone. The scan enable is
# released here so that it gets its port buffer and a tree for shift mode.
unset_case_analysis [get_ports scan_en]

buffer_ports -inputs -outputs
repair_design
global_connect

set_case_analysis 0 [get_ports scan_en]

report_worst_slack -max
report_tns

write_stage $build/3_1_global_place.odb
