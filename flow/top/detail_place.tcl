# ============================================================================
# detail_place.tcl : legalisation and setup repair at the slow corner
# ============================================================================

read_db $::env(TOP_BUILD)/3_2_resize.odb
source flow/top/setup.tcl
source flow/top/parasitics.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set reports $build/reports

# ----------------------------------------------------------------------------
# Legalise, repair, legalise
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Slews are repaired again where the legaliser moved cells.
with_scan_enable_free {
  repair_design -slew_margin 20 -cap_margin 20
}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Paths into and out of the lanes are grouped apart from the top's own.
group_path -name into_lanes -to   [get_cells u_lane*]
group_path -name from_lanes -from [get_cells u_lane*]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_3_setup.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_3_timing.txt
report_worst_slack -max -digits 1 >> $reports/3_3_timing.txt
report_tns -digits 1 >> $reports/3_3_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt

source flow/common/report.tcl
report_cell_counts $reports/3_3_cells.txt "pcl placed"
report_design_area

write_db $build/3_3_place.odb
