# ============================================================================
# fill.tcl : lane filler cells and the final database
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
read_kit_liberty
read_db $build/5_2_detail_route.odb

# Rows that hold SLVT cells from repair take the SLVT fillers
filler_placement [concat $lane_fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

# Rows left without a cell are counted, because sign-off wants every row filled
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed [expr {$placed + [$master getWidth]}]
  }
}
set row_length 0
foreach row [$block getRows] {
  set row_length [expr {$row_length + [[$row getBBox] dx]}]
}
puts [format "row sites filled: %.4f" [expr {double($placed) / $row_length}]]

write_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/pcl_lane_final.v
