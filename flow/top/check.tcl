# ============================================================================
# check.tcl : placed top held to its floorplan targets
# ============================================================================

source flow/common/kit.tcl
read_db $::env(TOP_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set spine_target    50.0
set spine_tolerance 1.0
set channel_max     10.0
set aspect_min      2.8
set aspect_max      3.2
set bus_track_use   0.75
set stage_share     {1 3 5}
set stage_tolerance 0.05
set slvt_max        0.28
set lane_chains     24
set lane_count      8

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
proc verdict {passed item detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
verdict [expr {[dict size $lanes] == $lane_count}] lanes "[dict size $lanes] of $lane_count found"

set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
dict for {index inst} $lanes {
  set expected [expr {$index < 4 ? "MX" : "MY"}]
  set box      [$inst getBBox]
  verdict [expr {[$inst getOrient] eq $expected}] orientation \
    "u_lane$index [$inst getOrient], expected $expected"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed \
    "u_lane$index [$inst getPlacementStatus]"
  if {$index < 4} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}

# Rows: upper lanes above the lower ones, columns west to east 0 to 3 and
# 7 to 4, so that u_lane4 is under u_lane3
for {set column 0} {$column < 4} {incr column} {
  set upper [[dict get $lanes $column] getBBox]
  set lower [[dict get $lanes [expr {7 - $column}]] getBBox]
  set overlap [expr {min([$upper xMax], [$lower xMax]) - max([$upper xMin], [$lower xMin])}]
  verdict [expr {[$upper yMin] >= [$lower yMax] && $overlap > [$upper getDX] / 2}] column \
    "u_lane$column over u_lane[expr {7 - $column}], x overlap [um $overlap] um"
}

# Channels between neighbours in each row
foreach row {{0 1 2 3} {7 6 5 4}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[[[dict get $lanes $east] getBBox] xMin] - [[[dict get $lanes $west] getBBox] xMax]}]
    verdict [expr {$gap > 0 && $gap <= $channel_max * $dbu}] channel \
      "u_lane$west to u_lane$east [um $gap] um, at most $channel_max"
  }
}

# Spine and die
set spine   [expr {$spine_y1 - $spine_y0}]
set bus_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {pbus_in*} [$bterm getName]]} {
    incr bus_bits
  }
}
set bus_need [expr {$bus_bits * [[$tech findLayer M6] getPitch] / $bus_track_use}]
verdict [expr {abs($spine - $spine_target * $dbu) <= $spine_tolerance * $dbu}] spine \
  "[um $spine] um, target $spine_target +/- $spine_tolerance"
verdict [expr {$spine >= $bus_need}] spine_bus \
  "[um $spine] um against [um $bus_need] um for $bus_bits wires on M6 at $bus_track_use"

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] aspect \
  "die [um [$die dx]] x [um [$die dy]] um, [format %.2f $aspect] to 1"

# Placement grid and tracks
set row        [lindex [$block getRows] 0]
set site       [$row getSite]
set row_x0     [[$block getCoreArea] xMin]
set row_y0     [lindex [$row getOrigin] 1]
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
proc on_track {layer value vertical} {
  set grid [$::block findTrackGrid $layer]
  set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set pattern 0} {$pattern < $count} {incr pattern} {
    if {$vertical} {
      lassign [$grid getGridPatternX $pattern] origin lines step
    } else {
      lassign [$grid getGridPatternY $pattern] origin lines step
    }
    if {($value - $origin) % $step == 0 && $value >= $origin} {
      return 1
    }
  }
  return 0
}

dict for {index inst} $lanes {
  set box [$inst getBBox]
  set on_grid [expr {([$box xMin] - $row_x0) % [$site getWidth] == 0 && ([$box yMin] - $row_y0) % [$site getHeight] == 0}]
  verdict $on_grid placement_grid "u_lane$index at [um [$box xMin]] [um [$box yMin]] um"
  set off 0
  set checked 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set pin_box [$iterm getBBox]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set center [expr {$vertical ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr checked
      if {![on_track $layer $center $vertical]} {
        incr off
      }
    }
  }
  verdict [expr {$off == 0 && $checked > 0}] pins_on_track "u_lane$index $off of $checked pins off track"
}

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

# Column of lane k, for its header, result and scan pins
proc column_box {index} {
  set column [expr {$index < 4 ? $index : 7 - $index}]
  return [[dict get $::lanes $column] getBBox]
}

set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}

set pin_misses [dict create]
set pin_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit  0
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  set pin_box [$bterm getBBox]
  set layer   [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set layer   [$layer getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {[$pin_box yMax] == [$die yMax] ? "north" :
                  [$pin_box yMin] == [$die yMin] ? "south" :
                  [$pin_box xMin] == [$die xMin] ? "west" :
                  [$pin_box xMax] == [$die xMax] ? "east" : "inside"}]

  # Expected edge, layers and span
  set lane -1
  if {[regexp {^(hdr_|res_)} $base]} {
    set lane [expr {$bit / ([dict get $bus_width $base] / $lane_count)}]
  } elseif {$base in {scan_in scan_out} && $bit < $lane_count * $lane_chains} {
    set lane [expr {$bit / $lane_chains}]
  }
  if {$name eq "clk"} {
    set group clk
    set want_edge north
    set want_layers {M7}
    set center [expr {([$die xMin] + [$die xMax]) / 2}]
    set ok_span [expr {abs($x - $center) <= 2 * $dbu}]
  } elseif {$lane >= 0} {
    set group [expr {[string match hdr_* $base] ? "hdr" : [string match res_* $base] ? "res" : "lane_scan"}]
    set want_edge [expr {$group eq "hdr" || ($group eq "lane_scan" && $lane < 4) ? "north" : "south"}]
    set want_layers {M7}
    set column [column_box $lane]
    set ok_span [expr {$x >= [$column xMin] && $x <= [$column xMax]}]
  } elseif {[regexp {^(pbus_in|cfg_|rst_n|scan_en)} $name]} {
    set group west
    set want_edge west
    set want_layers {M4 M6}
    set ok_span [expr {$y >= $spine_y0 && $y <= $spine_y1}]
  } else {
    set group east
    set want_edge east
    set want_layers {M4 M6}
    set ok_span [expr {$y >= $spine_y0 && $y <= $spine_y1}]
  }
  dict incr pin_counts $group
  if {$edge ne $want_edge || $layer ni $want_layers || !$ok_span} {
    dict lappend pin_misses $group "$name ($edge $layer)"
  }
}
foreach group {clk hdr res lane_scan west east} {
  set misses [expr {[dict exists $pin_misses $group] ? [dict get $pin_misses $group] : {}}]
  set count  [expr {[dict exists $pin_counts $group] ? [dict get $pin_counts $group] : 0}]
  verdict [expr {[llength $misses] == 0 && $count > 0}] pins_$group \
    "$count pins, [llength $misses] off side, layer or span [lrange $misses 0 3]"
}

# ----------------------------------------------------------------------------
# Registers in the spine
# ----------------------------------------------------------------------------

proc flops_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [expr {max(1, [llength $insts])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc in_spine {insts} {
  set outside 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box yMin] < $::spine_y0 || [$box yMax] > $::spine_y1} {
      incr outside
    }
  }
  return $outside
}

# Bus stages in their thirds, near 1/6, 1/2 and 5/6 of the width
for {set stage 0} {$stage < 3} {incr stage} {
  set flops  [flops_of "u_pbus_stage$stage.*"]
  lassign [centroid $flops] x
  set share  [expr {double($x - [$die xMin]) / [$die dx]}]
  set target [expr {[lindex $stage_share $stage] / 6.0}]
  set third  [expr {$share >= $stage / 3.0 && $share <= ($stage + 1) / 3.0}]
  verdict [expr {[llength $flops] > 0 && $third && abs($share - $target) <= $stage_tolerance && [in_spine $flops] == 0}] \
    pbus_stage$stage "[llength $flops] flops at [format %.3f $share] of the width, target [format %.3f $target]"
}

# Header and result registers of each lane in the spine under its column
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set column [column_box $lane]
  foreach unit {header result} {
    set flops [flops_of "u_${unit}_stage$lane.*"]
    lassign [centroid $flops] x
    verdict [expr {[llength $flops] > 0 && $x >= [$column xMin] && $x <= [$column xMax] && [in_spine $flops] == 0}] \
      ${unit}_stage$lane "[llength $flops] flops, centroid x [um $x] um in column [um [$column xMin]] to [um [$column xMax]]"
  }
}

# Configuration decoder and encoder at the west end, in the first column
set west_column [[dict get $lanes 0] getBBox]
foreach unit {u_cfg_in_buffer u_cfg_decoder u_cfg_encoder} {
  set flops [flops_of "$unit.*"]
  lassign [centroid $flops] x
  verdict [expr {[llength $flops] > 0 && $x <= [$west_column xMax] && [in_spine $flops] == 0}] $unit \
    "[llength $flops] flops, centroid x [um $x] um, west column ends at [um [$west_column xMax]]"
}

# Every flop a scan master
set plain 0
set scan  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
verdict [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain"

# SLVT only from timing repair, within its share of the standard cells
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {double($slvt) / max(1, $cells)}]
verdict [expr {$share <= $slvt_max}] slvt "$slvt of $cells cells, [format %.1f [expr {100 * $share}]]%, at most [format %.0f [expr {100 * $slvt_max}]]%"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Every shape of both nets, lane pins included, must connect to the M9 pins.
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  verdict $connected supply_$net [expr {$connected ? "connected" : $message}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
