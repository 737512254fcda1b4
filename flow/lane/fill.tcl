# ============================================================================
# fill.tcl : lane filler cells and parasitics of the routed lane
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

write_stage $build/5_3_fill.odb

# Parasitics for the repair after routing, extracted after the database is
# written, because extraction drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_3_fill.spef
