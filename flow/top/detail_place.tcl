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

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_3_setup.rpt
report_worst_slack -max
report_tns
report_design_area

write_db $build/3_3_place.odb
