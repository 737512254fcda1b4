# ============================================================================
# break_layout.tcl : a routed top with one wire fault, extracted again
# ============================================================================

# OPEN_CASE_IN   routed layout (.odb) to copy
# OPEN_CASE_OUT  folder and name of the broken copy (.odb and .spef)
# OPEN_CASE      moved: the load htree_arm0 moves 2 um off the end of
#                        htree_root_net's wire, so that net is partly joined
#                unrouted: htree_quarter0_net loses its wires
#                none: the copy is extracted unchanged

source flow/common/kit.tcl
read_db $::env(OPEN_CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(OPEN_CASE) {
  moved {
    set inst [$block findInst htree_arm0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
  unrouted {
    odb::dbWire_destroy [[$block findNet htree_quarter0_net] getWire]
  }
  none {}
  default {
    error "unknown case $::env(OPEN_CASE)"
  }
}

write_db $::env(OPEN_CASE_OUT).odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OPEN_CASE_OUT).spef
