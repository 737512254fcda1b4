# ============================================================================
# setup.tcl : views and libraries for every top stage
# ============================================================================

source flow/common/kit.tcl

set platform $kit_dir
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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, and the resizer then leaves its
# net alone, although it reaches every SE pin and switches in shift. Port
# buffering and electrical repair run with it freed, and timing repair
# with it held again, as sign-off times the functional mode.
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $body
  set_case_analysis 0 [get_ports scan_en]
}
