# ============================================================================
# pin_plan.tcl : pin sides, layers and order along the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Lane columns and spine, from the placed lanes
# ----------------------------------------------------------------------------

set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set box [$inst getBBox]
  dict set column_x0 $index [$box xMin]
  dict set column_x1 $index [$box xMax]
  if {$index < 4} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}

# Pins of lane k are bit slices [k*w +: w] of each bus, and the scan bits
# [24k +: 24] of scan_in and scan_out. Bits 192 and up are the top's own chains.
set lane_count  8
set lane_chains 24
set bus_width   [dict create]
foreach port [get_ports *] {
  if {[regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
    dict incr bus_width $base
  }
}
proc lane_of {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    return -1
  }
  if {$base in {scan_in scan_out}} {
    set lane [expr {$bit / $::lane_chains}]
    return [expr {$lane < $::lane_count ? $lane : -1}]
  }
  return [expr {$bit / ([dict get $::bus_width $base] / $::lane_count)}]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(hdr_|res_|scan_in|scan_out)} $name]} {
    dict lappend lane_pins [lane_of $name] $name
  } elseif {[regexp {^(pbus_in|cfg_|rst_n|scan_en)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^pbus_out} $name]} {
    lappend east_pins $name
  }
}
set east_pins [concat $east_pins [dict get $lane_pins -1]]

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------

# Pins keep 1 um clear of the ends of their span.
set inset $dbu

# The clock enters at the center of the north edge, where the H-tree starts.
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
place_pin -pin_name clk -layer M7 -location [list [um $center_x] [um [$die yMax]]] \
  -pin_size {0.032 0.5} -force_to_die_boundary

# Headers of both lanes of a column, and the scan pins of its upper lane,
# sit above that column. Results and the lower lane's scan pins sit below.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set column_lane [expr {$lane < 4 ? $lane : 7 - $lane}]
  set x0 [um [expr {[dict get $column_x0 $column_lane] + $inset}]]
  set x1 [um [expr {[dict get $column_x1 $column_lane] - $inset}]]
  set north {}
  set south {}
  foreach name [dict get $lane_pins $lane] {
    if {[string match hdr_* $name] || ($lane < 4 && [string match scan_* $name])} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $north -region top:$x0-$x1
  set_io_pin_constraint -pin_names $south -region bottom:$x0-$x1
}

# ----------------------------------------------------------------------------
# West and east edges, over the spine
# ----------------------------------------------------------------------------

# The bus runs straight across the spine in bit order, as its stages are
# placed. Even bits are on M4 and odd bits on M6, bit 0 lowest.
proc place_bus {bus edge_x y0 y1} {
  set bits [lsort -integer [lmap port [get_ports $bus*] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    set bit
  }]]
  set pitch [expr {double($y1 - $y0) / [llength $bits]}]
  foreach bit $bits {
    set layer [expr {$bit % 2 ? "M6" : "M4"}]
    set width [expr {$bit % 2 ? 0.032 : 0.024}]
    set y     [expr {$y0 + ($bit - $bit % 2 + 1) * $pitch}]
    place_pin -pin_name $bus\[$bit\] -layer $layer -pin_size [list 0.084 $width] \
      -location [list [um $edge_x] [um $y]] -force_to_die_boundary
  }
}

set bus_y0 [expr {$spine_y0 + $inset}]
set bus_y1 [expr {$spine_y1 - $inset}]
place_bus pbus_in  [$die xMin] $bus_y0 $bus_y1
place_bus pbus_out [$die xMax] $bus_y0 $bus_y1

# Configuration, reset and scan enable on the west edge, and the top's own
# scan chains on the east edge, share the spine with the bus.
set y0 [um [expr {$spine_y0 + $inset}]]
set y1 [um [expr {$spine_y1 - $inset}]]
set west_rest [lsearch -all -inline -not -glob $west_pins pbus_in*]
set east_rest [lsearch -all -inline -not -glob $east_pins pbus_out*]
set_io_pin_constraint -pin_names $west_rest -region left:$y0-$y1
set_io_pin_constraint -pin_names $east_rest -region right:$y0-$y1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Within its span, each pin goes where its cells pull it once they are
# placed.
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 1 -min_distance_in_tracks
