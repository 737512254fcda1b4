# ============================================================================
# timing_model.tcl : Liberty view of the routed lane, one corner
# ============================================================================

source flow/common/open.tcl
source flow/common/liberty_buses.tcl

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)
set kit_corner [string toupper $corner]
source $kit_dir/liberty_suppressions.tcl

# One corner a session. With several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_db $build/6_final.odb

# write_timing_model adds the clock port's driving cell to every arc, so
# the lane's SDC leaves it out for a view
set ::lane_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# extract_parasitics alone fills the database and leaves the timer without
# wires, so the routed lane's SPEF is read instead.
read_spef $build/6_final.spef
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

set lib $build/pcl_lane_$corner.lib
write_timing_model -library_name pcl_lane_$corner -cell_name pcl_lane $lib.partial
group_liberty_buses $lib.partial
file rename -force $lib.partial $lib
