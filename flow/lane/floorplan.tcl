# ============================================================================
# floorplan.tcl : lane outline, macros, pins and channel blockages
# ============================================================================

source flow/common/open.tcl
source flow/common/report.tcl
source flow/lane/settings.tcl
source flow/lane/pins.tcl

set build $::env(LANE_BUILD)

read_kit_lef
read_kit_liberty
read_verilog $build/1_synth.v
link_design pcl_lane
read_sdc $::env(LANE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

report_cell_counts $build/reports/cells_synth.txt "synthesized netlist"

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_near {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

set cell_area  0.0
set macro_area 0.0
set scan_gain  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_gain [expr {$scan_gain + [master_area $twin] - [master_area $master]}]
  }
}

set placed_cell_area [expr {($cell_area + $scan_gain) * $lane_area_growth}]
set core_area [expr {($placed_cell_area + $macro_area) / $lane_utilization}]

# Height on the row and M4 grid, width on the site and M5 grid
set row_grid   2.16
set site_grid  0.432
set derived_height [snap_near [expr {sqrt($core_area / $lane_aspect)}] $row_grid]
set derived_width  [snap_near [expr {$core_area / $derived_height}] $site_grid]
lassign $lane_core_size core_width core_height

set margin $lane_core_margin
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set derivation [open $build/reports/outline.txt w]
puts $derivation [format "%-28s %10.1f um2" "cells, synthesized" $cell_area]
puts $derivation [format "%-28s %10.1f um2" "scan swap gain" $scan_gain]
puts $derivation [format "%-28s %10.3f" "growth to placement" $lane_area_growth]
puts $derivation [format "%-28s %10.1f um2" "cells, expected placed" $placed_cell_area]
puts $derivation [format "%-28s %10.1f um2" "macros" $macro_area]
puts $derivation [format "%-28s %10.3f" "utilization target" $lane_utilization]
puts $derivation [format "%-28s %10.1f um2" "core, needed" $core_area]
puts $derivation [format "%-28s %10.3f x %.3f um" "core, derived" $derived_width $derived_height]
puts $derivation [format "%-28s %10.3f x %.3f um" "core, fixed at RTL freeze" $core_width $core_height]
puts $derivation [format "%-28s %10.3f" "utilization expected" \
  [expr {($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $derivation [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
close $derivation

initialize_floorplan \
  -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $kit_dir/openRoad/make_tracks.tcl

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach {pattern master_name orient} $lane_macro_orient {
  set lane_macro($pattern) [find_macro $pattern $master_name]
  set orientation($pattern) $orient
}

# Final banks at the west end, pins facing each other across the channel.
# Every corner is on the site grid from the core origin.
set bank0 $lane_macro(u_final_bank0*)
set bank1 $lane_macro(u_final_bank1*)
set x(bank0) $core_lx
set x(bank1) [expr {$core_lx + [snap_up [expr {[macro_width $bank0] + $lane_channel_width}] $site_grid]}]

# Crossproduct tables at the east end, likewise
set ap_ram $lane_macro(u_ap_ram*)
set pp_ram $lane_macro(u_pp_ram*)
set x(ap_ram) [expr {$core_lx + [snap_down [expr {$core_width - [macro_width $ap_ram]}] $site_grid]}]
set x(pp_ram) [expr {$core_lx + [snap_down [expr {$x(ap_ram) - $core_lx - $lane_channel_width - [macro_width $pp_ram]}] $site_grid]}]

# Register-file stacks back to back on the center line, with the source
# field facing west and the destination field facing east
set west_end [expr {$x(bank1) + [macro_width $bank1]}]
set east_end $x(pp_ram)
set center [expr {$core_lx + [snap_near [expr {($west_end + $east_end) / 2 - $core_lx}] $site_grid]}]

proc place_lane_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

foreach pattern {u_final_bank0* u_final_bank1* u_ap_ram* u_pp_ram*} name {bank0 bank1 ap_ram pp_ram} {
  place_lane_macro $lane_macro($pattern) $x($name) $core_ly $orientation($pattern)
}

# Level 8 of each field stands alone on the center line, the two back to
# back, with the source field facing west and the destination field facing
# east. With level 7 on top of level 8 the stacks reached 64.7 um of the
# core's 108 um, and every wire crossing the center shared the 43 um above
# them, where global routing kept 96 gcells of overflow (run lane-r10).
set src_level8 $lane_macro(u_src_addr*u_level8*)
set dst_level8 $lane_macro(u_dst_addr*u_level8*)
set x_src8 [expr {$core_lx + [snap_down [expr {$center - $core_lx - [macro_width $src_level8]}] $site_grid]}]
place_lane_macro $src_level8 $x_src8 $core_ly $orientation(u_src_addr*u_level8*)
place_lane_macro $dst_level8 $center $core_ly $orientation(u_dst_addr*u_level8*)

# Levels 6 and 7 stand at the south edge beside the neighbouring bank or
# table, level 7 on top of level 6, across a channel from level 8 that holds
# the compare logic. Their backs face the bank or table, with the halos
# overlapping so that no sliver row is left.
foreach field {src dst} {
  set level6 $lane_macro(u_${field}_addr*u_level6*)
  set level7 $lane_macro(u_${field}_addr*u_level7*)
  set y7 [expr {$core_ly + [snap_up [expr {[macro_height $level6] + 2 * $lane_macro_halo}] $row_grid]}]
  if {$field eq "src"} {
    set x6 [expr {$core_lx + [snap_up [expr {$x(bank1) + [macro_width $bank1] + $lane_macro_halo - $core_lx}] $site_grid]}]
    set x7 $x6
  } else {
    set x6 [expr {$core_lx + [snap_down [expr {$x(pp_ram) - $lane_macro_halo - [macro_width $level6] - $core_lx}] $site_grid]}]
    set x7 [expr {$core_lx + [snap_down [expr {$x(pp_ram) - $lane_macro_halo - [macro_width $level7] - $core_lx}] $site_grid]}]
  }
  place_lane_macro $level6 $x6 $core_ly $orientation(u_${field}_addr*u_level6*)
  place_lane_macro $level7 $x7 $y7 $orientation(u_${field}_addr*u_level7*)
}

# Halo boxes, which the placers honour and the rows are cut to
set halo [expr {round($lane_macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The macro pins of each pair leave their channel at its spine end, so
# global placement is kept out of that end. Repair may still use it.
proc mouth_blockage {west east} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set top [expr {min([$west_box yMax], [$east_box yMax])}]
  set depth [expr {round($::lane_mouth_depth * $dbu)}]
  set halo  [expr {round($::lane_macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [$west_box xMax] [expr {$top - $depth}] [$east_box xMin] [expr {$top + $halo}]]
  $blockage setSoft
}

mouth_blockage $bank0 $bank1
mouth_blockage $pp_ram $ap_ram

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A first spread within the regions. The pins are placed again once the
# cells have a global placement.
constrain_lane_pins
place_pins -hor_layers $lane_ring_layer -ver_layers $lane_spine_layer \
  -min_distance 2 -min_distance_in_tracks -random

write_stage $build/2_1_floorplan.odb
