# ============================================================================
# setup.tcl : views and libraries for every top stage
# ============================================================================

source flow/common/kit.tcl

set platform $::env(PLATFORM_DIR)
set build    $::env(TOP_BUILD)

set_thread_count 4
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views, unless a checkpoint already holds them
# ----------------------------------------------------------------------------

if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $tech_lef
  read_lef $cell_lef_lvt
  read_lef $cell_lef_slvt
  read_lef $::env(LANE_LEF)
}

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------

# LVT is the base flavour. SLVT is loaded for the resizer only.
foreach lib [concat $liberty_lvt_ss $liberty_slvt_ss] {
  read_liberty $lib
}
read_liberty $::env(LANE_LIB)
