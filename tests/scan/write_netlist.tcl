# ============================================================================
# write_netlist.tcl : Verilog netlist of a stage database
# ============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
