# ============================================================================
# report.tcl : cell counts and utilization of a level
# ============================================================================

proc cell_group {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macros }
  if {[string match TAPCELL* $name]} { return taps }
  if {[string match TIE* $name]} { return ties }
  if {[string match ICG* $name]} { return "clock gates" }
  if {[regexp {^(DFF|SDF)} $name]} { return flops }
  if {[regexp {^(BUF|INV|HB)} $name]} { return "buffers and inverters" }
  return logic
}

# One row a group, with the SLVT share of the standard cells
proc report_cell_counts {path title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {flops "clock gates" "buffers and inverters" ties logic taps macros}
  foreach group $groups {
    set count($group) 0
    set area($group) 0.0
  }
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set group [cell_group $master]
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$group ne "macros"} {
      incr cells
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set out [open $path w]
  puts $out "$title"
  puts $out [format "%-24s %8s %12s" group cells "area um2"]
  set total_count 0
  set total_area 0.0
  foreach group $groups {
    puts $out [format "%-24s %8d %12.1f" $group $count($group) $area($group)]
    incr total_count $count($group)
    set total_area [expr {$total_area + $area($group)}]
  }
  puts $out [format "%-24s %8d %12.1f" total $total_count $total_area]
  puts $out [format "%-24s %8d %11.1f%%" "SLVT cells" $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  close $out

  set in [open $path]
  puts [read $in]
  close $in
}

# Standard cells, taps and macros over the core
proc lane_utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$used / (double([$core dx]) * [$core dy])}
}
