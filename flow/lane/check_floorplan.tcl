# ============================================================================
# check_floorplan.tcl : placed lane against floorplan and scan targets
# ============================================================================

source flow/common/open.tcl
source flow/common/report.tcl
source $::env(LANE_SETTINGS)

read_db $::env(LANE_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts [format "check %-40s ok    %s" $item $detail]
  } else {
    puts [format "check %-40s MISS  %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set utilization [lane_utilization]
verdict [expr {abs($utilization - $lane_utilization) <= $lane_utilization_tol + 1e-9}] \
  "utilization" [format "%.2f%%, target %.0f%% +- %.0f" [expr {100 * $utilization}] \
  [expr {100 * $lane_utilization}] [expr {100 * $lane_utilization_tol}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach {pattern master_name orient} $lane_macro_orient {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "orientation $pattern" "[llength $found] instances of $master_name"
    continue
  }
  set inst [lindex $found 0]
  set lane_macro($pattern) $inst
  verdict [expr {[$inst getOrient] eq $orient}] "orientation $pattern" "[$inst getOrient], designed $orient"
}

# Halo box, rows kept clear of it and no cell inside it
set halo [expr {round($lane_macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set has_halo [expr {[$inst getHalo] ne "NULL"}]
  set crossing_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [$row_box xMax] > [lindex $keep_out 0] &&
        [$row_box yMin] < [lindex $keep_out 3] && [$row_box yMax] > [lindex $keep_out 1]} {
      incr crossing_rows
    }
  }
  verdict [expr {$has_halo && $crossing_rows == 0}] "keep-out $name" \
    "halo box $has_halo, rows inside [format %.2f $lane_macro_halo] um: $crossing_rows"
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "cells inside keep-outs" "$intruders"

# Facing pairs, pins into a channel of at least 10 um
foreach {west east} {u_final_bank0* u_final_bank1* u_pp_ram* u_ap_ram*} {
  if {![info exists lane_macro($west)] || ![info exists lane_macro($east)]} continue
  set gap [um [expr {[[$lane_macro($east) getBBox] xMin] - [[$lane_macro($west) getBBox] xMax]}]]
  set facing [expr {[$lane_macro($west) getOrient] eq "MY" && [$lane_macro($east) getOrient] eq "R0"}]
  verdict [expr {$gap >= 10.0 && $facing}] "channel $west $east" [format "%.2f um, facing %d" $gap $facing]
}

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr short_rows
  }
}
verdict [expr {$short_rows == 0}] "rows under 14 um" "$short_rows"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set reach [expr {round($lane_ring_reach * $dbu)}]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[string match ring_in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= [$die yMax] - $reach - $::lane_core_margin * $dbu}]
    set want $lane_ring_layer
  } elseif {[string match ring_out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [$die yMax] - $reach - $::lane_core_margin * $dbu}]
    set want $lane_ring_layer
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
    set want $lane_spine_layer
  }
  incr pins
  if {!$ok || [$layer getName] ne $want} {
    lappend misplaced "$name ([$layer getName])"
  }
}
verdict [expr {![llength $misplaced]}] "pin edges and layers" \
  "$pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Layers and supply
# ----------------------------------------------------------------------------

verdict [expr {$lane_max_layer eq "M5"}] "top routing layer setting" $lane_max_layer

set top_level [[$tech findLayer $lane_max_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "shapes above $lane_max_layer" "$high_shapes"

set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq $lane_spine_layer}] "supply pins $net" "layers $layers"
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "power grid $net, every cell" [expr {$grid_ok ? "" : $message}]
}

# ----------------------------------------------------------------------------
# Scan and flavours
# ----------------------------------------------------------------------------

set plain_flops {}
set scan_flops 0
set floating_enable 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^(DFF|DLL|DHL)} $master_name]} {
    lappend plain_flops "[$inst getName] $master_name"
  } elseif {[string match SDF* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr floating_enable
    }
  }
}
verdict [expr {![llength $plain_flops] && $scan_flops > 0}] "every flop a scan master" \
  "$scan_flops scan, [llength $plain_flops] plain [lrange $plain_flops 0 3]"
verdict [expr {$floating_enable == 0}] "scan inputs connected" "$floating_enable floating"

set share [expr {double($slvt) / $cells}]
verdict [expr {$share <= $lane_slvt_limit}] "SLVT share" \
  [format "%.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $lane_slvt_limit}]]

if {$failures} {
  puts "FAIL lane floorplan: $failures items missed"
  exit 1
}
puts "PASS lane floorplan"
