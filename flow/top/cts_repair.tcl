# ============================================================================
# cts_repair.tcl : top setup and hold repair at SS and FF
# ============================================================================

set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/4_2_htree.odb
source flow/top/corners.tcl
source flow/top/parasitics.tcl
set_dont_use $dont_use_cells
set reports $build/reports

# The SDC takes the reference register of the port budgets from the
# arrivals that it sees, as sign-off does on the extracted layout, so it is
# read once the wires are estimated. Read before them, on top-r19's
# placement with the leaf balance of flow/top/htree.tcl, it took a register
# 9 ps before the mean at SS, and the hold repair of the inputs then left
# setup at -57.2 ps.
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
report_corner_slacks "after the tree"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin 10
set hold_margin  4

with_scan_enable_free {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Shift paths into SE and SI are padded too, so the enable is freed.
repair_hold_two_passes $hold_margin $setup_margin

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_corner_slacks "after repair"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

group_path -name into_lanes -to   [get_cells u_lane*]
group_path -name from_lanes -from [get_cells u_lane*]

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_3_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/4_3_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/4_3_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_3_electrical.rpt

source flow/common/report.tcl
report_cell_counts $reports/4_3_cells.txt "pcl after the tree and repair"

write_db $build/4_3_cts_repair.odb
