# ============================================================================
# grid_slivers.tcl : sliver via arrays of the supply grid removed
# ============================================================================

# Where a strap ends a few nanometres inside a crossing strap, pdngen still
# drops a via array into the overlap, and its cuts stand outside both
# metals (V7.AUX.1 where the spine's M7 straps end 20 nm into an M8 strap,
# top-r16). Such arrays above M5 are removed. The straps keep their other
# crossings.
proc remove_sliver_vias {} {
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom >= 5 && min([$box getDX], [$box getDY]) < 100} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::info FLW 70 "$removed sliver via arrays of the supply grid removed"
  return $removed
}
