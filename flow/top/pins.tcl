# ============================================================================
# pins.tcl : first pin placement, before the cells
# ============================================================================

read_db $::env(TOP_BUILD)/2_1_floorplan.odb
source flow/top/setup.tcl

source flow/top/pin_plan.tcl

write_db $build/2_2_pins.odb
