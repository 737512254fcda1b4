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

# Port registers (header, result and bus stages) of each column
proc column_port_registers {column_x} {
  lmap group [column_flops $column_x] {
    lmap inst $group {
      expr {[regexp {^u_(header|result|pbus)_stage} [$inst getName]] ? $inst : [continue]}
    }
  }
}

# Mean arrival at SS of a column's port registers less the mean arrival of
# its two lanes' flops, which is their taps' arrival plus the lane's own
# flop insertion
proc column_offset {column registers insertion} {
  set lane_times {}
  foreach index [list $column [expr {7 - $column}]] {
    lappend lane_times [arrival_at [get_pins u_lane$index/clk] ss]
  }
  set flop_times [lmap inst $registers {arrival_at [get_pins [$inst getName]/CLK] ss}]
  expr {[mean $flop_times] - [mean $lane_times] - $insertion}
}

# Delay buffers of a column, in the order of the chain from its column node
proc delay_line {column} {
  set block [ord::get_db_block]
  set net [$block findNet htree_column${column}_net]
  set line {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match htree_delay${column}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend line $next
    set net [[$next findITerm Y] getNet]
  }
  return $line
}

# Master swap of a cell that the tree stage has frozen
proc swap_master {inst master} {
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $frozen
}

# Fine balance of a column by flavour. Each delay buffer swapped from LVT to
# SLVT is a few ps faster at SS, a step well under the 25 ps of a whole
# buffer. Swaps stop once the offset is within half a step or changes sign,
# keeping the better of the last two. The parasitics are estimated again by
# the caller's command after every swap.
proc trim_delay_line {column registers insertion slow fast estimate} {
  set slow_master [[ord::get_db] findMaster $slow]
  set fast_master [[ord::get_db] findMaster $fast]
  set offset [column_offset $column $registers $insertion]
  set step 5.0
  set attempts [expr {2 * [llength [delay_line $column]]}]
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    if {abs($offset) <= $step / 2} break
    set from [expr {$offset > 0 ? $slow_master : $fast_master}]
    set to   [expr {$offset > 0 ? $fast_master : $slow_master}]
    set cell ""
    foreach inst [lreverse [delay_line $column]] {
      if {[$inst getMaster] eq $from} {
        set cell $inst
        break
      }
    }
    if {$cell eq ""} break
    swap_master $cell $to
    uplevel #0 $estimate
    set previous $offset
    set offset [column_offset $column $registers $insertion]
    if {abs($previous - $offset) > 0.5} {
      set step [expr {abs($previous - $offset)}]
    }
    if {$previous * $offset < 0} {
      if {abs($previous) < abs($offset)} {
        swap_master $cell $from
        uplevel #0 $estimate
        set offset [column_offset $column $registers $insertion]
      }
      break
    }
  }
  set fast_count [llength [lmap inst [delay_line $column] {expr {[$inst getMaster] eq $fast_master ? $inst : [continue]}}]]
  list $offset $fast_count [llength [delay_line $column]]
}
