# ============================================================================
# resize.tcl : electrical repair after global placement
# ============================================================================

read_db $::env(TOP_BUILD)/3_1_global_place.odb
source flow/top/setup.tcl
source flow/top/parasitics.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells

estimate_parasitics -placement
with_scan_enable_free {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

report_worst_slack -max
write_db $build/3_2_resize.odb
