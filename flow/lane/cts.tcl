# ============================================================================
# cts.tcl : lane clock tree, macros hung early on it
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
open_corners $build/4_1_scan_stitch.odb $::env(LANE_SDC) ss
apply_dont_use 0
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Macro clock pins off the net
# ----------------------------------------------------------------------------

# The tree builder would put the ten macros on a tree of their own, clocked
# far from the flops. They are taken off the net and hung on the register
# tree afterwards, at a point that runs early by the planned offset.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform's clock wire model is about 2.7 times the resistance of M5,
# on which the tree is routed
set_wire_rc -clock -layer $lane_clock_layer

clock_tree_synthesis \
  -root_buf $lane_clock_buffer \
  -buf_list $lane_clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $lane_clock_cluster_size \
  -sink_clustering_max_diameter $lane_clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macros on the tree
# ----------------------------------------------------------------------------

proc arrival_ss {pin} {
  set arrival [clock_arrival_ps $pin]
  if {![dict size $arrival]} {
    return ""
  }
  lindex [dict values $arrival] 0
}

set flop_times {}
foreach pin [dict get [clock_sink_pins] flops] {
  set time [arrival_ss $pin]
  if {$time ne ""} {
    lappend flop_times $time
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set target [expr {$flop_mean - $lane_macro_clock_offset}]
puts [format "flop clock mean %.1f ps, macro target %.1f ps" $flop_mean $target]

# A buffer is ungated when its chain of buffers leads up to the clk pin
proc ungated {inst clock_net} {
  set input_pin [lindex $::buffer_cell 1]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm $input_pin] getNet]
    if {$net eq $clock_net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Candidates are the outputs of the ungated tree's buffers, with their
# arrival and place. A macro on a gated branch would miss its clock.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set out [$inst findITerm [lindex $buffer_cell 2]]
  set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {![ungated $inst $clock_net]} continue
  set time [arrival_ss [get_pins [$inst getName]/Y]]
  if {$time eq ""} continue
  lassign [center_of_box [$inst getBBox]] x y
  lappend candidates [list $net $time $x $y]
}
puts "ungated tree buffers: [llength $candidates]"
set listing [open $reports/cts_taps.txt w]
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate net time x y
  puts $listing [format "%-56s %7.1f ps  at %7.2f %7.2f" [$net getName] $time [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $listing

# Each macro gets its own buffer, fed from an ungated tree net that runs
# early enough. The buffer stands beside the feeding driver, so that the
# long wire is on its own output and the feeding net's sinks keep their
# arrival. One tree stage is about 45 ps here, so no existing net lands
# in the window, and the feed is chosen again from the measured arrival.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $lane_macro_clock_buffer]
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}

# Arrival error and wire length weighed together, at 0.3 ps a micron,
# within a reach that keeps the buffer's own delay near its estimate
proc nearest_feed {candidates feed_target window pin_x pin_y {reach ""}} {
  if {$reach eq ""} {
    set reach $::lane_macro_clock_reach
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net time x y
    if {abs($time - $feed_target) > $window} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $reach} continue
    set cost [expr {abs($time - $feed_target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc feed_macro_buffer {buffer candidate} {
  lassign $candidate net time x y
  set input [$buffer findITerm [lindex $::buffer_cell 1]]
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

set count 0
dict for {inst iterms} $macro_pins {
  lassign [center_of_box [[lindex $iterms 0] getBBox]] pin_x pin_y
  set feed_target [expr {$target - $lane_macro_clock_buffer_delay}]
  set best [nearest_feed $candidates $feed_target $lane_macro_clock_window $pin_x $pin_y]
  if {$best eq ""} {
    set best [nearest_feed $candidates $feed_target $lane_macro_clock_window $pin_x $pin_y 1e9]
  }
  if {$best eq ""} {
    error "cts: no tree net within $lane_macro_clock_window ps of $feed_target ps for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm [lindex $buffer_cell 2]] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  feed_macro_buffer $buffer $best
  dict set macro_feed $inst [list $buffer $best $feed_target]
  incr count
}

set macro_best {}
for {set pass 0} {$pass < $lane_macro_clock_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {inst feed} $macro_feed {
    lassign $feed buffer best feed_target
    set iterms [dict get $macro_pins $inst]
    set arrival [arrival_ss [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]]
    set error [expr {$arrival - $target}]
    puts [format "pass %d %-40s from %-28s %7.1f ps, macro %7.1f ps, error %+6.1f ps" $pass [$inst getName] \
      [[lindex $best 0] getName] [lindex $best 1] $arrival $error]
    if {![dict exists $macro_best $inst] || abs($error) < abs([lindex [dict get $macro_best $inst] 1])} {
      dict set macro_best $inst [list $best $error]
    }
    if {abs($error) <= $lane_macro_clock_tolerance} continue
    set feed_target [expr {$feed_target - $error}]
    lassign [center_of_box [[lindex $iterms 0] getBBox]] pin_x pin_y
    set next [nearest_feed $candidates $feed_target $lane_macro_clock_window $pin_x $pin_y]
    if {$next eq "" || [lindex $next 0] eq [lindex $best 0]} continue
    feed_macro_buffer $buffer $next
    dict set macro_feed $inst [list $buffer $next $feed_target]
    incr moved
  }
  if {!$moved} break
}

# Feeds interact, so each macro goes back to the feed that measured best
dict for {inst feed} $macro_feed {
  lassign [dict get $macro_best $inst] best error
  if {[lindex $best 0] ne [lindex [lindex $feed 1] 0]} {
    feed_macro_buffer [lindex $feed 0] $best
  }
}
estimate_parasitics -placement
dict for {inst feed} $macro_feed {
  set iterms [dict get $macro_pins $inst]
  set arrival [arrival_ss [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]]
  puts [format "final  %-40s macro %7.1f ps, error %+6.1f ps" [$inst getName] $arrival [expr {$arrival - $target}]]
}

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose

# Port budgets now count from the measured mean arrival
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_sinks $reports/cts_clock.txt ss
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_stage $build/4_2_cts.odb
