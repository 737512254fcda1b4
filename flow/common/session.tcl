# ============================================================================
# session.tcl : corner sessions and clock arrival measurements
# ============================================================================

proc center_of_box {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Kit corner of each session corner name
set corner_kit {ss SS tt TT ff FF}

# The macros have one typical view, which serves every corner
proc read_corner_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get $::corner_kit $corner]
    foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corners {odb sdc corners} {
  read_corner_liberty $corners
  read_db $odb
  read_sdc $sdc
  source $::kit_dir/setRC.tcl
}

# Rising clock arrival at a pin, in ps, as {corner ps}
proc clock_arrival_ps {pin} {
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

# Clock pins of the flops, the clock gates and the macros
proc clock_sink_pins {} {
  set groups {flops {} gates {} macros {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict lappend groups flops [get_pins [$inst getName]/CLK]
    } elseif {[string match ICG* $name]} {
      dict lappend groups gates [get_pins [$inst getName]/CLK]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
          dict lappend groups macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $groups
}

# Insertion from the clk pin to every sink group, one row a corner and group
proc report_clock_sinks {path corners} {
  set groups [clock_sink_pins]
  set out [open $path w]
  puts $out [format "%-8s %-8s %8s %10s %10s %10s %10s" corner sinks count "min ps" "mean ps" "max ps" "spread ps"]
  foreach corner $corners {
    foreach group {flops gates macros} {
      set times {}
      foreach pin [dict get $groups $group] {
        set arrival [clock_arrival_ps $pin]
        if {[dict exists $arrival $corner]} {
          lappend times [dict get $arrival $corner]
        }
      }
      if {![llength $times]} {
        puts $out [format "%-8s %-8s %8d" $corner $group 0]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set ::clock_sink_mean($corner,$group) $mean
      puts $out [format "%-8s %-8s %8d %10.1f %10.1f %10.1f %10.1f" $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    if {[info exists ::clock_sink_mean($corner,macros)]} {
      puts $out [format "%-8s macro offset, flop mean less macro mean: %.1f ps" $corner \
        [expr {$::clock_sink_mean($corner,flops) - $::clock_sink_mean($corner,macros)}]]
    }
  }
  foreach pin [dict get $groups macros] {
    set line [format "%-56s" [get_full_name $pin]]
    foreach corner $corners {
      set arrival [clock_arrival_ps $pin]
      append line [format " %s %7.1f" $corner [dict get $arrival $corner]]
    }
    puts $out $line
  }
  close $out

  set in [open $path]
  puts [read $in]
  close $in
}

# Worst setup and hold slack and setup TNS of each corner, in ps
proc report_corner_slacks {title} {
  puts "slack $title"
  foreach name [sta::get_scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Hold buffers as a share of the standard cell area, taps left out
proc report_hold_share {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $path w]
  puts $out [format "hold buffers %d, %.1f um2 of %.1f um2 cell area, %.2f%%" $hold_count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $out
  set in [open $path]
  puts [read $in]
  close $in
}
