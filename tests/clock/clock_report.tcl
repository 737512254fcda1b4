# ============================================================================
# clock_report.tcl : clock insertion, skew and cell shares at one corner
# ============================================================================

# One corner a session. The lanes enter by their timing view at that
# corner, and their own sinks by the lane's clock report, because the flat
# netlist of a routed lane is not read here.
set corner $::env(CLOCK_CORNER)
foreach other {SS FF} {
  if {$other ne [string toupper $corner]} {
    unset -nocomplain ::env(LANE_LIB_$other)
  }
}

set ::clock_tree_built 1
read_db $::env(TOP_ODB)
source flow/top/corners.tcl
source flow/top/parasitics.tcl
source flow/top/clock.tcl
read_sdc $::env(TOP_SDC)
set reports $build/reports
file mkdir $reports

# Extracted parasitics are only used by the timer once read back from
# SPEF. Annotated straight from the extractor, the nets kept no wire delay.
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/clock_report_$corner.spef
  read_spef $reports/clock_report_$corner.spef
  set parasitics "extracted"
} elseif {[llength [[[ord::get_db_block] findNet htree_trunk_net] getGuides]]} {
  # A globally routed database: the router takes its guides back, with no
  # net to route, and estimates from them.
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit   595.0
set skew_limit        100.0
set tap_limit          20.0
set level_limit        30.0
set top_lane_limit     10.0
set macro_early_limit  40.0
set hold_share_limit    8.0
set slvt_limit         28.0
set channel_limit      10.0

set failures 0
proc verdict {passed item detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::corner $item: $detail"
  if {!$passed} {
    incr ::failures
  }
}

puts "clock report at $corner, top parasitics $parasitics, lanes by [file tail $::env(LANE_LIB_[string toupper $corner])] and [file tail $::env(LANE_CLOCK_REPORT)]"

# ----------------------------------------------------------------------------
# Lane sinks from the lane's own report
# ----------------------------------------------------------------------------

# Rows: corner, sink group, count, min, mean, max and spread in ps, from the
# lane's clk pin
set handle [open $::env(LANE_CLOCK_REPORT)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+)\s+(flops|macros)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> row_corner group count low average high spread]} {
    dict set lane_sinks $row_corner $group [list $low $average $high]
  }
}
close $handle
if {![dict exists $lane_sinks $corner flops] || ![dict exists $lane_sinks $corner macros]} {
  puts "FAIL $corner lane_report: no $corner rows in $::env(LANE_CLOCK_REPORT)"
  exit 1
}
lassign [dict get $lane_sinks $corner flops] lane_flop_min lane_flop_mean lane_flop_max
lassign [dict get $lane_sinks $corner macros] lane_macro_min lane_macro_mean lane_macro_max

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

lassign [lane_columns] lanes column_x
set taps {}
set tap_file [open $reports/taps_$corner.txt w]
foreach index [lsort -integer [dict keys $lanes]] {
  set time [arrival_at [get_pins u_lane$index/clk] $corner]
  dict set taps $index $time
  puts $tap_file [format "u_lane%d %.1f" $index $time]
  puts [format "  tap u_lane%d/clk %7.1f ps" $index $time]
}
close $tap_file
set tap_min [tcl::mathfunc::min {*}[dict values $taps]]
set tap_max [tcl::mathfunc::max {*}[dict values $taps]]
verdict [expr {$tap_max - $tap_min <= $tap_limit}] tap_spread \
  [format "%.1f ps (%.1f to %.1f), limit %.0f" [expr {$tap_max - $tap_min}] $tap_min $tap_max $tap_limit]

# ----------------------------------------------------------------------------
# Top flops
# ----------------------------------------------------------------------------

set top_times {}
set top_slews {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend top_times [arrival_at [get_pins [$inst getName]/CLK] $corner]
    lappend top_slews [list [get_property [get_pins [$inst getName]/CLK] slew_max] [[[$inst findITerm CLK] getNet] getName]]
  }
}
lassign [lindex [lsort -real -index 0 $top_slews] end] slew_worst slew_net
puts [format "  top flop clock pins: slew up to %.1f ps (%s)" $slew_worst $slew_net]
set top_min  [tcl::mathfunc::min {*}$top_times]
set top_max  [tcl::mathfunc::max {*}$top_times]
set top_mean [mean $top_times]
puts [format "  top flops %d: %.1f to %.1f ps, mean %.1f" [llength $top_times] $top_min $top_max $top_mean]

# Lane flops and macros, every copy, from its tap
set lane_flop_times  {}
set lane_macro_times {}
dict for {index time} $taps {
  lappend lane_flop_times  [expr {$time + $lane_flop_min}] [expr {$time + $lane_flop_max}]
  lappend lane_macro_times [expr {$time + $lane_macro_min}] [expr {$time + $lane_macro_max}]
}
set lane_mean [expr {[mean [dict values $taps]] + $lane_flop_mean}]
puts [format "  lane flops: %.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$lane_flop_times] \
  [tcl::mathfunc::max {*}$lane_flop_times] $lane_mean]
puts [format "  lane macros: %.1f to %.1f ps" [tcl::mathfunc::min {*}$lane_macro_times] \
  [tcl::mathfunc::max {*}$lane_macro_times]]

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set all_times [concat $top_times $lane_flop_times $lane_macro_times]
set insertion [tcl::mathfunc::max {*}$all_times]
set earliest  [tcl::mathfunc::min {*}$all_times]
verdict [expr {$insertion <= $insertion_limit}] insertion \
  [format "%.1f ps to the latest flop or SRAM clock pin, limit %.0f" $insertion $insertion_limit]
verdict [expr {$insertion - $earliest <= $skew_limit}] skew \
  [format "%.1f ps over every flop and SRAM clock pin (%.1f to %.1f), limit %.0f" \
    [expr {$insertion - $earliest}] $earliest $insertion $skew_limit]

verdict [expr {$top_max - $top_min <= $level_limit}] skew_top_level \
  [format "%.1f ps over the top's flops, limit %.0f" [expr {$top_max - $top_min}] $level_limit]
verdict [expr {$lane_flop_max - $lane_flop_min <= $level_limit}] skew_lane_level \
  [format "%.1f ps over a lane's flops (lane report), limit %.0f" [expr {$lane_flop_max - $lane_flop_min}] $level_limit]
verdict [expr {abs($top_mean - $lane_mean) <= $top_lane_limit}] skew_top_lanes \
  [format "top mean less lane mean %+.1f ps, limit %.0f" [expr {$top_mean - $lane_mean}] $top_lane_limit]
set macro_offset [expr {$lane_flop_mean - $lane_macro_mean}]
verdict [expr {$macro_offset >= 0 && $macro_offset <= $macro_early_limit}] sram_offset \
  [format "SRAMs %.1f ps before the lane's flops, limit %.0f early" $macro_offset $macro_early_limit]

# ----------------------------------------------------------------------------
# Hold buffers and SLVT, per level
# ----------------------------------------------------------------------------

# Hold buffers are the cells named hold*, as a share of the cell area
# without macros, taps and fillers. SLVT is counted over the same cells.
proc cell_shares {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  list $hold_area $cell_area $slvt $cells
}

lassign [cell_shares $block] hold_area cell_area slvt cells
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict [expr {$hold_share < $hold_share_limit}] hold_buffers_top \
  [format "%.1f of %.1f um2, %.2f%%, limit %.0f%%" $hold_area $cell_area $hold_share $hold_share_limit]
verdict [expr {$slvt_share <= $slvt_limit}] slvt_top \
  [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_limit]

# The lane's shares are measured on its final database, read into a second
# database of this session, so that the cells of the post-route ECO count.
set lane_odb [expr {[info exists ::env(CLOCK_LANE_ODB)] ? $::env(CLOCK_LANE_ODB) : ""}]
set lane_cells 0
if {$lane_odb eq ""} {
  set missing "CLOCK_LANE_ODB is not set"
} elseif {![file exists $lane_odb]} {
  set missing "$lane_odb is missing"
} else {
  set missing "$lane_odb holds no pcl_lane with standard cells"
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $lane_odb
  set lane_block [[$lane_db getChip] getBlock]
  if {[$lane_block getName] eq "pcl_lane"} {
    lassign [cell_shares $lane_block] lane_hold_area lane_cell_area lane_slvt lane_cells
  }
}
if {$lane_cells == 0} {
  verdict 0 hold_buffers_lane $missing
  verdict 0 slvt_lane $missing
} else {
  set lane_hold [expr {100.0 * $lane_hold_area / $lane_cell_area}]
  set lane_slvt_share [expr {100.0 * $lane_slvt / $lane_cells}]
  verdict [expr {$lane_hold < $hold_share_limit}] hold_buffers_lane \
    [format "%.1f of %.1f um2, %.2f%% (%s), limit %.0f%%" $lane_hold_area $lane_cell_area $lane_hold \
      [file tail $lane_odb] $hold_share_limit]
  verdict [expr {$lane_slvt_share <= $slvt_limit}] slvt_lane \
    [format "%d of %d cells, %.1f%% (%s), limit %.0f%%" $lane_slvt $lane_cells $lane_slvt_share \
      [file tail $lane_odb] $slvt_limit]
}

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "  utilization %.1f%% of the core, %.1f%% of the core outside the lanes" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $macro_area) / ($core_area - $macro_area)}]]

foreach row {{0 1 2 3} {7 6 5 4}} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[dict get $lanes [lindex $row $column]] getBBox]
    set east [[dict get $lanes [lindex $row $column+1]] getBBox]
    set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    verdict [expr {$width > 0 && $width <= $channel_limit}] channel \
      [format "u_lane%d to u_lane%d %.3f um, limit %.0f" [lindex $row $column] [lindex $row $column+1] $width $channel_limit]
  }
}

puts "clock report at $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
