# ============================================================================
# image.tcl : picture of the placed lane
# ============================================================================

source flow/common/open.tcl

read_db $::env(LANE_BUILD)/3_place.odb

# Straps hidden, so that cells, macros and pins can be seen
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LANE_IMAGE)
