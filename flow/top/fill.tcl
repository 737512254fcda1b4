# ============================================================================
# fill.tcl : top filler cells, final database and netlist
# ============================================================================

read_db $::env(TOP_BUILD)/5_2_detail_route.odb
source flow/top/setup.tcl

# SLVT cells need their own implant in the fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/pcl_final.v

# Parasitics for flat timing, after the database is written, because the
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
