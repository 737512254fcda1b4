# ============================================================================
# tapcell.tcl : well taps and end caps in the spine and channels
# ============================================================================

read_db $::env(TOP_BUILD)/2_2_pins.odb
source flow/top/setup.tcl

# The kit's tap cell serves as end cap too. Rows were cut around the lanes
# in the floorplan, so no halo is given here.
tapcell \
  -distance        25 \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master

write_db $build/2_3_tapcell.odb
