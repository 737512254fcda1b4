# ============================================================================
# top_sta.tcl : routed top timed with lane views, one corner
# ============================================================================

# One mode and one corner a session, as sign-off times them. Setup is
# judged at SS, hold at every corner.
set mode   $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set top    $::env(TOP_BUILD)
set odb    $top/6_final.odb
set spef   $top/6_final.spef

source flow/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set kit_corner [string toupper $corner]
set lane_lib   $::env(LANE_LIB_$kit_corner)
set missing {}
foreach path [list $odb $spef $lane_lib] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL top $mode $corner: missing [join $missing {, }]"
  exit 1
}

foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner] [list $lane_lib]] {
  read_liberty $lib
}
read_db $odb
read_spef $spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/pcl.sdc
} else {
  read_sdc constraints/pcl_shift.sdc
}
puts "top $mode $corner: $odb, $spef, [file tail $lane_lib]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set reports $top/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/top_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/top_${mode}_${corner}_hold.rpt

proc violators {side} {
  set count 0
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "top %s %s: setup WNS %.1f ps, %d endpoints below 0, hold WNS %.1f ps TNS %.1f ps, %d endpoints below 0" \
  $mode $corner $setup_wns [violators max] $hold_wns $hold_tns [violators min]]

set failures 0
if {$corner eq "ss"} {
  set passed [expr {$setup_wns >= 0}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] top $mode $corner setup: WNS [format %.1f $setup_wns] ps"
  incr failures [expr {!$passed}]
}
set passed [expr {$hold_wns >= 0}]
puts "[expr {$passed ? "PASS" : "FAIL"}] top $mode $corner hold: WNS [format %.1f $hold_wns] ps"
incr failures [expr {!$passed}]
exit [expr {$failures ? 1 : 0}]
