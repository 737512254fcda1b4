# ============================================================================
# clock_routed.tcl : clock insertion of the routed lane
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl

set build $::env(LANE_BUILD)
set ::clock_tree_built 1
read_corner_liberty {ss ff}
read_db $build/6_final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
read_sdc $::env(LANE_SDC)

# The top balances its spine trees to the lanes' flop insertion, which the
# routed lane gives about 10 ps later at SS than the tree stage's estimate
report_clock_sinks $build/reports/routed_clock_corners.txt {ss ff}
