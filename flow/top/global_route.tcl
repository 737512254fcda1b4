# ============================================================================
# global_route.tcl : top global route, spine usage and repair
# ============================================================================

set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/4_3_cts_repair.odb
source flow/top/corners.tcl
source flow/top/parasitics.tcl
source flow/top/clock.tcl
set_dont_use $dont_use_cells
set reports $build/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Clock nets above the leaves, the H-tree among them, run on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity kept back for the detailed router
foreach {layer adjustment} {M2 0.30 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

# The SDC takes its reference register from the arrivals that it sees, so
# it is read once the routed wires are estimated
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
report_corner_slacks "at global route"

# ----------------------------------------------------------------------------
# Delay lines on the routed estimate
# ----------------------------------------------------------------------------

# The tree stage sets the lines on placement estimates, which take every
# clock wire as M5. The spine trees run on M6 and M7 above their leaves, so
# the lines are set again here by flavour alone. A swap keeps the cell's
# outline and pins, and the route stays valid.
lassign [lane_columns] lanes column_x
set port_groups [column_port_registers $column_x]
set insertion [lane_insertion_ps $::env(LANE_CLOCK_REPORT) ss]
for {set column 0} {$column < 4} {incr column} {
  set before [column_offset $column [lindex $port_groups $column] $insertion]
  lassign [trim_delay_line $column [lindex $port_groups $column] $insertion \
    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL {estimate_parasitics -global_routing}] offset fast count
  utl::info FLW 51 [format "column %d: %d delay buffers, %d of them SLVT, port registers %+.1f ps from the lanes (%+.1f before)" \
    $column $count $fast $offset $before]
}

# A swap marks its nets' parasitics stale, and only the placement estimate
# clears that mark. Left set, it stopped the repair below with EST-0104.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_corner_slacks "at global route, lines set"

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin 20 -cap_margin 20
}
# Buffer removal is left out. Its first move, on the reset net into
# u_lane3, made the incremental router drive an edge's usage below zero
# (GRT-0228, usage 65535, top-r10), with and without the tree's rule;
# without that move the same repair runs through.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_hold_two_passes 4 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slacks "at global route, repaired"
check_placement -verbose

# ----------------------------------------------------------------------------
# Column nets of the H-tree
# ----------------------------------------------------------------------------

# A column net ends on the lanes' clock pins, which the router takes as
# register clock pins, so it routes the net as a leaf on the signal layers
# (M2 to M5 at minimum width in top-r12). Its guides are written again: M6
# along the spine's center line, M7 up and down to each lane clock pin, and
# a via stack at every pin.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set layer_names {M1 M2 M3 M4 M5 M6 M7}

proc snap {value} {
  expr {($value / $::gcell) * $::gcell}
}

proc add_guide {net layer via x0 y0 x1 y1 {term 0}} {
  set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] \
    [odb::new_Rect $x0 $y0 [expr {$x1 + $::gcell}] [expr {$y1 + $::gcell}]] 0]
  $guide setIsConnectedToTerm $term
}

# Guides from the pin's own layer up to top, in the pin's gcell
proc add_stack {net iterm top} {
  set box [$iterm getBBox]
  set x [snap [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [snap [expr {([$box yMin] + [$box yMax]) / 2}]]
  set lowest 6
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set lowest [expr {min($lowest, [lsearch $::layer_names [[$shape getTechLayer] getName]])}]
    }
  }
  set last [lsearch $::layer_names $top]
  for {set index $lowest} {$index <= $last} {incr index} {
    set layer [lindex $::layer_names $index]
    set via [lindex $::layer_names [expr {min($index + 1, $last)}]]
    add_guide $net $layer $via $x $y $x $y [expr {$index == $lowest}]
  }
  list $x $y
}

for {set column 0} {$column < 4} {incr column} {
  set net [$block findNet htree_column${column}_net]
  set driver [[$block findInst htree_column$column] findITerm Y]
  set box [$driver getBBox]
  set center_y [snap [expr {([$box yMin] + [$box yMax]) / 2}]]
  $net clearGuides
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [snap [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [add_stack $net $iterm [expr {$y == $center_y ? "M6" : "M7"}]] x y
    lappend xs $x
    if {$y != $center_y} {
      add_guide $net M7 M7 $x [expr {min($y, $center_y)}] $x [expr {max($y, $center_y)}]
      add_guide $net M6 M7 $x $center_y $x $center_y
    }
  }
  add_guide $net M6 M6 [tcl::mathfunc::min {*}$xs] $center_y [tcl::mathfunc::max {*}$xs] $center_y
}

# Guide length of every H-tree net by layer
set layers_report [open $reports/5_1_htree_layers.txt w]
puts $layers_report [format "%-22s %s" net [join [lmap name $layer_names {format %8s $name}]]]
foreach net [$block getNets] {
  if {![regexp {^htree_(trunk|root|arm\d|quarter\d|column\d)_net$} [$net getName]]} continue
  set length [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr length [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - $gcell}]
  }
  puts $layers_report [format "%-22s %s" [$net getName] [join [lmap name $layer_names {
    format %8.1f [expr {[dict exists $length $name] ? double([dict get $length $name]) / $dbu : 0.0}]
  }]]]
}
close $layers_report
puts [exec cat $reports/5_1_htree_layers.txt]

# ----------------------------------------------------------------------------
# Spine tracks
# ----------------------------------------------------------------------------

# The bus needs its M6 tracks across the whole spine. Route guides that
# cross a cut line of the spine are counted on M6 and M7 at each sixth of
# the die width and set against the tracks that the spine offers.
set die [$block getDieArea]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    } else {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    }
  }
}
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m6_tracks [expr {($spine_y1 - $spine_y0) / $m6_pitch}]
set usage [open $reports/5_1_spine_tracks.txt w]
puts $usage [format "%-10s %10s %10s %10s" "cut x um" "M6 nets" "M6 tracks" "use"]
for {set sixth 1} {$sixth < 6} {incr sixth} {
  set cut [expr {[$die xMax] * $sixth / 6}]
  set crossing [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "M6"} continue
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
        dict set crossing [$net getName] 1
      }
    }
  }
  puts $usage [format "%-10.1f %10d %10d %9.1f%%" [expr {double($cut) / $dbu}] [dict size $crossing] $m6_tracks \
    [expr {100.0 * [dict size $crossing] / $m6_tracks}]]
}
close $usage
puts [exec cat $reports/5_1_spine_tracks.txt]

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

save_image -width 4000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(TOP_CONGESTION_IMAGE)

write_db $build/5_1_global_route.odb
