# ============================================================================
# lane_model.tcl : Liberty view of the hardened lane at one corner
# ============================================================================

source flow/common/kit.tcl
source flow/common/liberty_buses.tcl

set_thread_count 4
source $kit_dir/liberty_suppressions.tcl
read_db $::env(LANE_ODB)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# One corner per session. With several loaded, every view takes the slow
# clock-to-output. The kit's macros have a typical view only, which serves
# every corner.
set corner $::env(LANE_CORNER)
foreach lib [concat [kit_liberty LVT $corner] [kit_liberty SLVT $corner] $macro_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Lane constraints without a clock driver
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc. The
# lane's SDC leaves that driver out when this flag is set.
set ::lane_timing_model 1
if {[info exists ::env(LANE_TREE)] && $::env(LANE_TREE)} {
  set ::clock_tree_built 1
}
source $::env(LANE_SDC)

# A lane with its clock tree gives arcs that carry its insertion. Its tree
# is estimated on M5, as the lane's own flow does.
source $kit_dir/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

write_timing_model -library_name pcl_lane_[string tolower $corner] -cell_name pcl_lane $::env(LANE_LIB)

# ----------------------------------------------------------------------------
# Bus groups
# ----------------------------------------------------------------------------

group_liberty_buses $::env(LANE_LIB)
