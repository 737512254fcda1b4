# ============================================================================
# lane_sta.tcl : routed lane timed alone, one mode and corner
# ============================================================================

set mode   $::env(LANE_MODE)
set corner $::env(LANE_CORNER)
set build  $::env(LANE_BUILD)
set odb    $build/6_final.odb
set spef   $build/6_final.spef

source flow/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set missing {}
foreach path [list $odb $spef] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL lane $mode $corner: missing [join $missing {, }]"
  exit 1
}

set kit_corner [string toupper $corner]
foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_db $odb
read_spef $spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/pcl_lane.sdc
} else {
  read_sdc constraints/pcl_lane_shift.sdc
}
puts "lane $mode $corner: $odb, $spef"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/lane_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/lane_${mode}_${corner}_hold.rpt

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "lane %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]

set failures 0
if {$corner eq "ss"} {
  set passed [expr {$setup_wns >= 0}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] lane $mode $corner setup: WNS [format %.1f $setup_wns] ps"
  incr failures [expr {!$passed}]
}
set passed [expr {$hold_wns >= 0}]
puts "[expr {$passed ? "PASS" : "FAIL"}] lane $mode $corner hold: WNS [format %.1f $hold_wns] ps"
incr failures [expr {!$passed}]
exit [expr {$failures ? 1 : 0}]
