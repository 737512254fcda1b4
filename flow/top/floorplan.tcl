# ============================================================================
# floorplan.tcl : die, lane placement, rows and placement guides
# ============================================================================

source flow/top/setup.tcl

read_verilog $build/1_synth.v
link_design pcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid and lane outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set lane_master [[ord::get_db] findMaster pcl_lane]
set lane_width  [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lane_sites  [expr {($lane_width + $site_width - 1) / $site_width}]
set lane_rows   [expr {($lane_height + $row_height - 1) / $row_height}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Lane pin tracks
# ----------------------------------------------------------------------------

# The lane's pins sit on its own tracks, which follow the platform pattern
# from its origin as the top's do from the die origin. A lane is on track
# when its origin, or its far edge for a mirrored axis, keeps that pattern.
# Pitch and offset are read from the lane's pins, per direction.
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      if {[info exists track_pitch($direction)]} {
        continue
      }
      set track_pitch($direction) [$layer getPitch]
      if {$direction eq "HORIZONTAL"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set track_offset($direction) [expr {$center % [$layer getPitch]}]
    }
  }
}

# Smallest change of count n, in steps of step, that puts n * step at the
# given residue modulo the pitch
proc on_pattern {nominal step pitch residue} {
  for {set change 0} {$change < $pitch} {incr change} {
    foreach count [list [expr {$nominal + $change}] [expr {$nominal - $change}]] {
      if {$count >= 0 && ($count * $step - $residue) % $pitch == 0} {
        return $count
      }
    }
  }
  utl::error FLW 6 "no grid position puts the lane on track"
}

set pitch_x  $track_pitch(VERTICAL)
set offset_x $track_offset(VERTICAL)
set pitch_y  $track_pitch(HORIZONTAL)
set offset_y $track_offset(HORIZONTAL)

# ----------------------------------------------------------------------------
# Spine, channels and edge margin
# ----------------------------------------------------------------------------

# The spine carries the packet bus on M6 at 75% of the tracks.
set spine_height 50.0
set bus_bits     [llength [get_ports pbus_in*]]
set m6_pitch     [um [[$tech findLayer M6] getPitch]]
set bus_height   [expr {$bus_bits * $m6_pitch / 0.75}]
if {$bus_height > $spine_height} {
  utl::error FLW 1 "spine of $spine_height um is below the $bus_height um that the bus needs"
}

set channel_width 8.0
set edge_margin   4.0

proc sites {microns} {
  return [expr {int(round($microns * $::dbu / $::site_width))}]
}
proc rows {microns} {
  return [expr {int(round($microns * $::dbu / $::row_height))}]
}

# Upper lanes (MX) keep x and mirror y, lower lanes (MY) keep y and mirror
# x. Margins, channel and spine move by whole sites and rows, so that the
# upper lanes and the lower row's y are on track as well as on the grid.
set edge_sites    [on_pattern [sites $edge_margin] $site_width $pitch_x 0]
set column_sites  [on_pattern [sites [expr {[um $lane_width] + $channel_width}]] $site_width $pitch_x 0]
set channel_sites [expr {$column_sites - $lane_sites}]
set edge_rows     [on_pattern [rows $edge_margin] $row_height $pitch_y 0]
set upper_residue [expr {2 * $offset_y - $lane_height}]
set upper_rows    [on_pattern [expr {$edge_rows + $lane_rows + [rows $spine_height]}] $row_height $pitch_y $upper_residue]
set spine_rows    [expr {$upper_rows - $edge_rows - $lane_rows}]

# The lower row shifts right by the few sites that put its mirrored x
# pins on track.
set column_pitch  [expr {$column_sites * $site_width}]
set upper_x0      [expr {$edge_sites * $site_width}]
set lower_residue [expr {2 * $offset_x - $lane_width}]
set lower_sites   $edge_sites
while {($lower_sites * $site_width - $lower_residue) % $pitch_x != 0} {
  incr lower_sites
}
set lower_x0      [expr {$lower_sites * $site_width}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set core_x0 $upper_x0
set core_y0 [expr {$edge_rows * $row_height}]
set core_x1 [expr {$lower_x0 + 3 * $column_pitch + $lane_sites * $site_width}]
set core_y1 [expr {$core_y0 + (2 * $lane_rows + $spine_rows) * $row_height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan \
  -die_area  [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]] \
  -site      $site_name
source $platform/openRoad/make_tracks.tcl

utl::info FLW 2 "lane [um $lane_width] x [um $lane_height] um, spine [um [expr {$spine_rows * $row_height}]] um, channel [um [expr {$channel_sites * $site_width}]] um"
utl::info FLW 3 "die [um $die_x1] x [um $die_y1] um, core [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]"

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The upper row runs west to east with its spine edge down (MX). The lower
# row runs back east to west, mirrored in x (MY), so that u_lane4 sits
# under u_lane3 and the ring closes at the west end. place_macro would
# move a lane that is off track, so a move means the arithmetic above is
# wrong.
set lower_y $core_y0
set upper_y [expr {$upper_rows * $row_height}]

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set name [$inst getName]
  regexp {u_lane(\d+)$} $name -> index
  if {$index < 4} {
    set x      [expr {$upper_x0 + $index * $column_pitch}]
    set y      $upper_y
    set orient MX
  } else {
    set x      [expr {$lower_x0 + (7 - $index) * $column_pitch}]
    set y      $lower_y
    set orient MY
  }
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    utl::error FLW 7 "$name moved to [um [$box xMin]] [um [$box yMin]] from [um $x] [um $y]"
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and channel guides
# ----------------------------------------------------------------------------

set row_halo 1.08
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

set upper_boxes {}
set lower_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] eq "MX"} {
    lappend upper_boxes $corners
  } else {
    lappend lower_boxes $corners
  }
}

# Soft blockages mark the channels between lanes for the placer, while
# repair buffers for the crossings may still be legalised there.
foreach boxes [list $upper_boxes $lower_boxes] {
  set boxes [lsort -integer -index 0 $boxes]
  for {set column 0} {$column < [llength $boxes] - 1} {incr column} {
    lassign [lindex $boxes $column] - y0 x0 y1
    set x1 [lindex $boxes $column+1 0]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

write_db $build/2_1_floorplan.odb
