# ============================================================================
# routed_image.tcl : picture of the routed lane
# ============================================================================

source flow/common/open.tcl

read_db $::env(LANE_BUILD)/6_final.odb

save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LANE_IMAGE)
