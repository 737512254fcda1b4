# ============================================================================
# scan_swap.tcl : top flops to scan masters, chains unstitched
# ============================================================================

read_db $::env(TOP_BUILD)/2_4_pdn.odb
source flow/top/setup.tcl
source flow/common/scan_swap.tcl

set swapped [swap_scan_flops scan_en]

# A flop without a scan twin would be left out of every chain.
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
utl::info FLW 10 "$swapped flops swapped to scan masters, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 11 "$plain flops have no scan twin"
}

write_db $build/2_5_scan.odb
