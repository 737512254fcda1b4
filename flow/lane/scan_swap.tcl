# ============================================================================
# scan_swap.tcl : lane flops to scan masters, chains unstitched
# ============================================================================

source flow/common/open.tcl
source flow/common/scan_swap.tcl

set build $::env(LANE_BUILD)
open_stage $build/2_3_pdn.odb $::env(LANE_SDC)

set swapped [swap_scan_flops scan_en]
puts "scan swap: $swapped flops"

write_stage $build/2_4_scan_swap.odb
