# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

read_db $::env(TOP_BUILD)/2_5_scan.odb
source flow/top/setup.tcl
source flow/top/parasitics.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  set site [$row getSite]
}
set row_height [$site getHeight]
set site_width [$site getWidth]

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
set spine_rows [lsort -integer [lmap y [dict keys $row_orient] {
  expr {$y >= $spine_y0 && $y + $row_height <= $spine_y1 ? $y : [continue]}
}]]

# ----------------------------------------------------------------------------
# Packet bus stages
# ----------------------------------------------------------------------------

# The flops of u_pbus_stage0, 1 and 2 are placed as arrays at 1/6, 1/2 and
# 5/6 of the die width, four bits a row, in the bit order of the pins on
# the west and east edges. They stay FIRM through global placement and are
# legalised with the rest of the cells afterwards.
set stage_share {1 3 5}
set columns     4
set bus_flops   {}
for {set stage 0} {$stage < 3} {incr stage} {
  set pattern [format {^u_pbus_stage%d\..*\[(\d+)\\?\]} $stage]
  set flops   [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set flops $bit $inst
    }
  }
  set count [dict size $flops]
  if {$count == 0} {
    utl::error FLW 20 "no flops found for u_pbus_stage$stage"
  }

  set array_rows [expr {($count + $columns - 1) / $columns}]
  set first_row  [expr {([llength $spine_rows] - $array_rows) / 2}]
  set flop_width [[[dict get $flops 0] getMaster] getWidth]
  set pitch_x    [expr {$flop_width + 2 * $site_width}]
  set center_x   [expr {[$die xMax] * [lindex $stage_share $stage] / 6}]
  set x0         [expr {($center_x - $columns * $pitch_x / 2) / $site_width * $site_width}]

  foreach bit [lsort -integer [dict keys $flops]] {
    set inst [dict get $flops $bit]
    set y    [lindex $spine_rows [expr {$first_row + $bit / $columns}]]
    set x    [expr {$x0 + ($bit % $columns) * $pitch_x}]
    $inst setLocation $x $y
    $inst setOrient [dict get $row_orient $y]
    $inst setPlacementStatus FIRM
    lappend bus_flops $inst
  }
  utl::info FLW 21 "u_pbus_stage$stage: $count flops from x = [expr {double($x0) / $dbu}] um"
}

# ----------------------------------------------------------------------------
# Lane reset register
# ----------------------------------------------------------------------------

# The register that drives every lane's rst_n was placed at the spine's
# west end, pulled there by the reset pin, and its path to u_lane3/rst_n at
# the east end missed setup by 81.1 ps at SS after the tree (top-r10). It
# is placed at the die's center, two rows below the middle bus array, so
# that no lane pin is more than about a third of the die away. It is found
# by tracing back from u_lane0/rst_n through buffers and inverters.
proc driving_flop {iterm} {
  for {set hop 0} {$hop < 8} {incr hop} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    set is_flop 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set is_flop 1
      }
    }
    if {$is_flop} {
      return $inst
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}
set reset_flop [driving_flop [[$block findInst u_lane0] findITerm rst_n]]
if {$reset_flop eq ""} {
  utl::error FLW 23 "no register found behind u_lane0/rst_n"
}
set middle_array_rows [expr {([dict size $flops] + $columns - 1) / $columns}]
set reset_row [lindex $spine_rows [expr {([llength $spine_rows] - $middle_array_rows) / 2 - 2}]]
set reset_x   [expr {([$die xMax] / 2) / $site_width * $site_width}]
$reset_flop setLocation $reset_x $reset_row
$reset_flop setOrient [dict get $row_orient $reset_row]
$reset_flop setPlacementStatus FIRM
lappend bus_flops $reset_flop
utl::info FLW 24 "[$reset_flop getName] placed at ([expr {double($reset_x) / $dbu}], [expr {double($reset_row) / $dbu}]) um"

# ----------------------------------------------------------------------------
# Pins after a first placement
# ----------------------------------------------------------------------------

# The floorplan's pins were placed before any cell. A placement without
# them shows where each register wants its pin, and the pins are placed
# again within their spans.
global_placement -skip_io -density 0.60
source flow/top/pin_plan.tcl

# ----------------------------------------------------------------------------
# Port buffers and global placement
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own next to the pin.
with_scan_enable_free {
  buffer_ports -inputs -outputs
}

global_placement \
  -timing_driven \
  -density        0.60 \
  -pad_left       1 \
  -pad_right      1

# The arrays are released for legalisation around the taps.
foreach inst $bus_flops {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Cells left over the lanes and channels
# ----------------------------------------------------------------------------

# Pulled by the north and south pins, about a tenth of the cells end global
# placement over a lane or in a channel, where the legaliser would carry
# them up to 100 um away. Each is moved straight into the nearest spine row
# at its own x before repair, so that its nets are estimated where it will
# stay.
set bottom_row [lindex $spine_rows 0]
set top_row    [lindex $spine_rows end]
set moved      0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y   [$box yMin]
  if {$y >= $bottom_row && $y <= $top_row} {
    continue
  }
  set row [expr {$y < $bottom_row ? $bottom_row : $top_row}]
  $inst setLocation [$box xMin] $row
  $inst setOrient [dict get $row_orient $row]
  incr moved
}
utl::info FLW 22 "$moved cells moved from over the lanes into the spine"

estimate_parasitics -placement
report_worst_slack -max
write_db $build/3_1_global_place.odb
