# ============================================================================
# routed_image.tcl : picture of the routed top
# ============================================================================

source flow/common/kit.tcl
read_db $::env(TOP_ODB)

save_image -width 8000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(TOP_IMAGE)
