# ============================================================================
# tapcell.tcl : lane row cuts, end caps and well taps
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl

set build $::env(LANE_BUILD)
open_stage $build/2_1_floorplan.odb $::env(LANE_SDC)

# The kit's tap is its own end cap. Rows are cut at the macro halos.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $lane_macro_halo \
  -halo_width_y $lane_macro_halo

write_stage $build/2_2_tapcell.odb
