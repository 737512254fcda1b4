# ============================================================================
# clock.tcl : clock arrivals and the top's clock geometry
# ============================================================================

# Rising clock arrival at a pin in ps, one entry a corner. The SDC has
# sourced the sign-off helpers that hold ::clock_arrival.
proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set found {}
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $arrivals] {
    dict for {corner seconds} [dict get $arrivals $clock] {
      dict set found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# A session with one corner answers for any corner name.
proc arrival_at {pin corner} {
  set arrival [arrival_ps $pin]
  if {[dict exists $arrival $corner]} {
    return [dict get $arrival $corner]
  }
  if {[dict size $arrival] == 1} {
    return [lindex [dict values $arrival] 0]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flop clock pins of the top, one list a lane column, by the x of the flop
# against the column borders
proc column_flops {column_x} {
  set borders {}
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    lappend borders [expr {([lindex $column_x $column-1] + [lindex $column_x $column]) / 2.0}]
  }
  set groups [lrepeat [llength $column_x] {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set column 0
    foreach border $borders {
      if {$x > $border} {
        incr column
      }
    }
    lset groups $column [concat [lindex $groups $column] [list $inst]]
  }
  return $groups
}

# Lane instances by index and the x of each column's clock node, midway
# between the clock pins of its upper and lower lane
proc lane_columns {} {
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  set column_x {}
  for {set column 0} {$column < 4} {incr column} {
    set total 0.0
    foreach index [list $column [expr {7 - $column}]] {
      set box [[[dict get $lanes $index] findITerm clk] getBBox]
      set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend column_x [expr {$total / 2.0}]
  }
  list $lanes $column_x
}

# Mean flop insertion of the lane at a corner, from the lane's own clock
# report (flops row of each corner)
proc lane_insertion_ps {report corner} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp "^$corner\\s+flops\\s+\\d+\\s+\\S+\\s+(\\S+)" $line -> value]} {
      set found $value
    }
  }
  if {![info exists found]} {
    utl::error FLW 40 "no $corner flop insertion in $report"
  }
  return $found
}
