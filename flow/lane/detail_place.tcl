# ============================================================================
# detail_place.tcl : lane legalization and placed timing reports
# ============================================================================

source flow/common/open.tcl
source flow/common/report.tcl
source flow/lane/settings.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
open_stage $build/3_2_repair_timing.odb $::env(LANE_SDC)
apply_dont_use 1

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_cell_counts $reports/cells_place.txt "placed lane"
puts [format "utilization %.4f" [lane_utilization]]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/place_hold.txt

set summary [open $reports/place_timing.txt w]
puts $summary [format "%-20s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-20s %10.4f" "utilization" [lane_utilization]]
close $summary

set in [open $reports/place_timing.txt]
puts [read $in]
close $in

write_stage $build/3_place.odb
