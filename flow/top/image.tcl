# ============================================================================
# image.tcl : picture of the placed top
# ============================================================================

source flow/common/kit.tcl
read_db $::env(TOP_ODB)

# Supply straps are hidden, so that lanes, cells and pins can be seen.
# Below about 1.5 pixels a row the viewer leaves standard cells out, which
# sets the width.
save_image -width 8000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(TOP_IMAGE)
