# ============================================================================
# fill.tcl : top filler cells and parasitics for the ECO
# ============================================================================

read_db $::env(TOP_BUILD)/5_2_detail_route.odb
source flow/top/setup.tcl

# SLVT cells need their own implant in the fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/5_3_fill.odb

# Parasitics for the ECO, after the database is written, because the
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_fill.spef
