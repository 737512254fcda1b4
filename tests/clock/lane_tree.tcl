# ============================================================================
# lane_tree.tcl : lane clock tree figures at a stage
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl

set build  $::env(LANE_BUILD)
set stage  $::env(TREE_STAGE)
set output [expr {[info exists ::env(TREE_OUTPUT)] ? $::env(TREE_OUTPUT) : "$build/reports/clock_tree_$stage.txt"}]

switch -- $stage {
  cts {
    set odb        $build/4_3_cts_repair.odb
    set log        $build/logs/4_3_cts_repair.log
    set slack_line "slack after repair"
    set hold_file  $build/reports/hold_buffers_cts.txt
  }
  global_route {
    set odb        $build/5_1_global_route.odb
    set log        $build/logs/5_1_global_route.log
    set slack_line "slack after repair at global route"
    set hold_file  $build/reports/hold_buffers_route.txt
  }
  default {
    error "lane_tree: TREE_STAGE must be cts or global_route, not $stage"
  }
}

set slew_limit        60.0
set macro_early_limit 40.0
set failures 0
set lines {}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {passed text} {
  if {!$passed} {
    incr ::failures
  }
  note "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
open_corners $odb $::env(LANE_SDC) {ss tt ff}
set_propagated_clock [all_clocks]

# The tree stage is judged on the estimate that built it. At global route
# the router's own layers and their RC are used, which set_wire_rc does not
# reach.
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer
set_wire_rc -clock -layer $lane_clock_layer
if {$stage eq "cts"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  estimate_parasitics -global_routing
  set parasitics "global route guides"
}
note "clock tree of [file tail $odb], $parasitics"

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set rise [sta::Vertex_slew_scenes_string $vertex rise $scene max 0 2]
  set fall [sta::Vertex_slew_scenes_string $vertex fall $scene max 0 2]
  expr {max($rise, $fall)}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Gated nets
# ----------------------------------------------------------------------------

# Every clock net below a clock gate's output, through buffers and inverters
set gated_nets {}
set front {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend front $net
    }
  }
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $gated_nets [$net getName]]} continue
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend front [$other getNet]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set groups [clock_sink_pins]
note ""
note [format "%-6s %-12s %6s %9s %9s %9s %9s" corner sinks count "min ps" "mean ps" "max ps" "spread ps"]
foreach corner {ss ff} {
  foreach group {flops macros} {
    set times($corner,$group) {}
    foreach pin [dict get $groups $group] {
      set arrival [clock_arrival_ps $pin]
      if {[dict exists $arrival $corner]} {
        lappend times($corner,$group) [dict get $arrival $corner]
      }
    }
    if {![llength $times($corner,$group)]} {
      verdict 0 "$corner $group: no clock arrival"
      continue
    }
    set low  [tcl::mathfunc::min {*}$times($corner,$group)]
    set high [tcl::mathfunc::max {*}$times($corner,$group)]
    set average($corner,$group) [mean $times($corner,$group)]
    note [format "%-6s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $times($corner,$group)] \
      $low $average($corner,$group) $high [expr {$high - $low}]]
  }
}

# Each macro's lead on the flops' mean, which must lie in 0 to 40 ps
note ""
foreach corner {ss ff} {
  if {![info exists average($corner,flops)] || ![info exists average($corner,macros)]} continue
  set leads {}
  foreach time $times($corner,macros) {
    lappend leads [expr {$average($corner,flops) - $time}]
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most  [tcl::mathfunc::max {*}$leads]
  verdict [expr {$least >= 0 && $most <= $macro_early_limit}] [format \
    "%s macro offset: mean %.1f ps early, each macro %.1f to %.1f ps early (0 to %.0f allowed)" \
    $corner [expr {$average($corner,flops) - $average($corner,macros)}] $least $most $macro_early_limit]
}

# ----------------------------------------------------------------------------
# Slew at TT
# ----------------------------------------------------------------------------

set slews {}
dict for {group pins} $groups {
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gated [dict exists $gated_nets [$net getName]]
    lappend slews [list [get_full_name $pin] [slew_at $pin tt] $gated [$net getName]]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
set gated_worst {"" 0.0}
set free_worst {"" 0.0}
foreach item $slews {
  lassign $item name value gated
  if {$value > $slew_limit} {
    incr over
  }
  if {$gated && $value > [lindex $gated_worst 1]} {
    set gated_worst $item
  }
  if {!$gated && $value > [lindex $free_worst 1]} {
    set free_worst $item
  }
}
note ""
note [format "tt gated leaf worst slew %.1f ps at %s" [lindex $gated_worst 1] [lindex $gated_worst 0]]
note [format "tt free leaf worst slew %.1f ps at %s" [lindex $free_worst 1] [lindex $free_worst 0]]
verdict [expr {$over == 0}] [format "tt clock pin slew: %d of %d pins over %.0f ps" $over [llength $slews] $slew_limit]

# ----------------------------------------------------------------------------
# Slack and hold buffers from the stage
# ----------------------------------------------------------------------------

note ""
if {[file exists $log]} {
  set handle [open $log]
  set text [split [read $handle] "\n"]
  close $handle
  set index [lsearch -exact $text $slack_line]
  if {$index < 0} {
    verdict 0 "no line '$slack_line' in [file tail $log]"
  } else {
    note "$slack_line ([file tail $log])"
    foreach line [lrange $text [expr {$index + 1}] [expr {$index + 2}]] {
      note $line
    }
  }
} else {
  verdict 0 "no stage log $log"
}
if {[file exists $hold_file]} {
  set handle [open $hold_file]
  note [string trim [read $handle]]
  close $handle
} else {
  verdict 0 "no hold buffer report $hold_file"
}

# ----------------------------------------------------------------------------
# Worst clock pins
# ----------------------------------------------------------------------------

note ""
note [format "%-60s %8s %6s  %s" "clock pin" "tt slew" gated net]
foreach item [lrange $slews 0 19] {
  lassign $item name value gated net
  note [format "%-60s %8.1f %6s  %s" $name $value [expr {$gated ? "yes" : "no"}] $net]
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
exit [expr {$failures ? 1 : 0}]
