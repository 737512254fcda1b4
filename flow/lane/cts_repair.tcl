# ============================================================================
# cts_repair.tcl : lane setup and hold repair at SS and FF
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/common/report.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
set ::clock_tree_built 1
open_corners $build/4_2_cts.odb $::env(LANE_SDC) {ss ff}
apply_dont_use 1
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer
set_wire_rc -clock -layer $lane_clock_layer
estimate_parasitics -placement

report_corner_slacks "after the tree"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -max_utilization 75

# The scan enable is released, so that the shift paths into SE and SI
# are padded too. Its setup in func mode means nothing, since it is held
# at 0 there.
unset_case_analysis [get_ports scan_en]

# The enable reaches every SE pin well before the late flops' clock, and
# hold repair would pad each of the 7,238 pins on its own. A delay chain
# at the root of its tree pads them all at once.
proc worst_enable_hold {} {
  set worst 1e9
  foreach pin [get_pins -hierarchical */SE] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_root [[$enable_buffer findITerm [lindex $buffer_cell 2]] getNet]
set delay_count 0
while {[set worst [worst_enable_hold]] < $lane_enable_hold_margin && $delay_count < 16} {
  insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [get_nets [$enable_root getName]] \
    -buffer_name scan_enable_delay_$delay_count
  estimate_parasitics -placement
  incr delay_count
}
puts [format "scan enable delay chain: %d buffers, worst SE hold %.1f ps" $delay_count [worst_enable_hold]]

repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin \
  -max_buffer_percent 25 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]

# Only the new and resized cells move
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_corner_slacks "after repair"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_sinks $reports/cts_clock_corners.txt {ss ff}
report_cell_counts $reports/cells_cts.txt "lane after the tree and repair"
report_hold_share $reports/hold_buffers_cts.txt

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold_ff.txt
report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold_ss.txt

write_stage $build/4_3_cts_repair.odb
