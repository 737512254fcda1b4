# ============================================================================
# corners.tcl : slow and fast views for the top's back end
# ============================================================================

source flow/common/kit.tcl

set platform $kit_dir
set build    $::env(TOP_BUILD)

set_thread_count 4
source $platform/liberty_suppressions.tcl

# Each corner reads the kit's LVT and SLVT cells and the lane's own view of
# that corner. The session's corners are named as the lane views are.
set corner_names {}
foreach {corner kit_corner} {ss SS ff FF} {
  if {[info exists ::env(LANE_LIB_[string toupper $corner])]} {
    lappend corner_names $corner
    dict set corner_kit $corner $kit_corner
  }
}
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [concat [kit_liberty LVT [dict get $corner_kit $corner]] [kit_liberty SLVT [dict get $corner_kit $corner]]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(LANE_LIB_[string toupper $corner])
}

# Scan enable freed for buffering and hold, as in the placement stages
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $body
  set_case_analysis 0 [get_ports scan_en]
}

# Worst setup and hold slack and setup TNS of every corner, in ps
proc report_corner_slacks {title} {
  puts "slack $title"
  foreach name [sta::get_scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
