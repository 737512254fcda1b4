# ============================================================================
# cts.tcl : lane clock tree, macros hung early on it
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
open_corners $build/4_1_scan_stitch.odb $::env(LANE_SDC) {ss ff}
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
# Macro outlines
# ----------------------------------------------------------------------------

# The macros block M1 to M4 and stand on the core's lower edge, so a clock
# wire between two points below a macro's top, on either side of it, is
# routed round above the macro. Outlines include the halo.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($lane_macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Top of the highest macro between two points, or 0 where none lies between
proc blocking_top {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set top 0
  foreach box $::macro_boxes {
    lassign $box x_min x_max y_max
    if {$x_min < $right && $x_max > $left && $y_max > max($y1, $y2)} {
      set top [expr {max($top, $y_max)}]
    }
  }
  return $top
}

proc detour {x1 y1 x2 y2} {
  set top [blocking_top $x1 $y1 $x2 $y2]
  if {!$top} {
    return 0
  }
  expr {2 * ($top - max($y1, $y2))}
}

proc route_length {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2) + [detour $x1 $y1 $x2 $y2]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set detour_limit [expr {round($lane_clock_detour_limit * $dbu)}]

# ----------------------------------------------------------------------------
# Clock gates split at the macros
# ----------------------------------------------------------------------------

# A word's flops can stand on both sides of a macro, and the gated net then
# runs round above it on M2 and M3 (169.3 ps of slew at TT in run lane-r17).
# Each side beyond the gate's own gets a copy of the gate, with the same
# clock, enable and test enable, so the copies are logically one gate.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center_of_box [[$iterm getInst] getBBox]]]
    }
  }

  set sides {}
  set side {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $side]} {
      lassign [lindex $side end] - x y
      if {[detour $x $y [lindex $sink 1] [lindex $sink 2]] > $detour_limit} {
        lappend sides $side
        set side {}
      }
    }
    lappend side $sink
  }
  lappend sides $side
  if {[llength $sides] < 2} continue

  # The gate keeps the side that it reaches best
  lassign [center_of_box [$gate getBBox]] gate_x gate_y
  set centers {}
  set best_side 0
  set best_length 1e18
  foreach side $sides {
    set sum_x 0
    set sum_y 0
    foreach sink $side {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set center [list [expr {$sum_x / [llength $side]}] [expr {$sum_y / [llength $side]}]]
    set length [route_length $gate_x $gate_y {*}$center]
    if {$length < $best_length} {
      set best_length $length
      set best_side [llength $centers]
    }
    lappend centers $center
  }

  for {set index 0} {$index < [llength $sides]} {incr index} {
    if {$index == $best_side} continue
    set number [incr clone_count]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_side_$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set side_net [odb::dbNet_create $block "[$gated_net getName]_side_$number"]
    $side_net setSigType CLOCK
    [$clone findITerm GCLK] connect $side_net
    foreach sink [lindex $sides $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $side_net
    }
    lassign [lindex $centers $index] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts [format "gate %-48s side %d: %3d sinks at %7.2f %7.2f" [$gate getName] $number \
      [llength [lindex $sides $index]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
puts "clock gates copied per macro side: $clone_count"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform's clock wire model is about 2.7 times the resistance of M5,
# on which the branch nets are routed. The router holds only branch nets
# to the clock layers: a net with a register's clock pin on it counts as a
# leaf and takes M2 and M3, so leaf nets are kept short below.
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

# ----------------------------------------------------------------------------
# Feeds above the macros
# ----------------------------------------------------------------------------

# The tree builder draws wires straight across the macros. Sinks that a
# tree buffer would reach only round a macro get a buffer of their own just
# above it, fed from the tree buffer's input, so they keep their depth.
# The feed then runs on a branch net, which the router holds to M4 and M5,
# and only the drop to the sinks is a leaf net.
set tree_buffer [[ord::get_db] findMaster $lane_clock_buffer]
set rise [expr {round($lane_clock_mouth_rise * $dbu)}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}

set mouth_count 0
set mouth_sinks 0
set gated_blocked 0
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  lassign [center_of_box [$driver_inst getBBox]] driver_x driver_y

  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center_of_box [[$iterm getInst] getBBox]] sink_x sink_y
    if {[detour $driver_x $driver_y $sink_x $sink_y] <= $detour_limit} continue
    set top [blocking_top $driver_x $driver_y $sink_x $sink_y]
    dict lappend groups [list $top [expr {$sink_x > $driver_x}]] [list $iterm $sink_x]
  }
  if {![dict size $groups]} continue
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    incr gated_blocked
    puts "no feed above the macros for [$net getName], driven by [[$driver_inst getMaster] getName]"
    continue
  }
  set input_net [[$driver_inst findITerm [lindex $buffer_cell 1]] getNet]

  dict for {key sinks} $groups {
    set sum_x 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {[lindex $key 0] + $rise}]
    set buffer [odb::dbInst_create $block $tree_buffer clock_mouth_buffer_$mouth_count]
    set output_net [odb::dbNet_create $block clock_mouth_net_$mouth_count]
    $output_net setSigType CLOCK
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output_net
    }
    [$buffer findITerm [lindex $buffer_cell 2]] connect $output_net
    [$buffer findITerm [lindex $buffer_cell 1]] connect $input_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "mouth feed %-24s %3d sinks of %-52s at %7.2f %7.2f" [$buffer getName] [llength $sinks] \
      [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr mouth_count
    incr mouth_sinks [llength $sinks]
  }
}
puts "feeds above the macros: $mouth_count buffers for $mouth_sinks sinks, $gated_blocked gated nets left across"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals and feeds
# ----------------------------------------------------------------------------

proc arrival_at {pin corner} {
  set arrival [clock_arrival_ps $pin]
  if {![dict exists $arrival $corner]} {
    return ""
  }
  dict get $arrival $corner
}

proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set time [arrival_at $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc flop_mean {corner} {
  mean_arrival [dict get [clock_sink_pins] flops] $corner
}

proc is_flop {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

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

# Outputs of the ungated tree's buffers, with their arrival at SS and place.
# A macro or a branch fed from a gated net would miss its clock.
proc tree_candidates {clock_net} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $::tree_buffer} continue
    set net [[$inst findITerm [lindex $::buffer_cell 2]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![ungated $inst $clock_net]} continue
    set time [arrival_at [get_pins [$inst getName]/Y] ss]
    if {$time eq ""} continue
    lappend candidates [list $net $time {*}[center_of_box [$inst getBBox]]]
  }
  return $candidates
}

# Arrival error and routed length weighed together, at 0.3 ps a micron,
# within a reach that keeps the new wire's delay near its estimate
proc nearest_feed {candidates feed_target window pin_x pin_y reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net time x y
    if {abs($time - $feed_target) > $window} continue
    set distance [expr {double([route_length $x $y $pin_x $pin_y]) / $dbu}]
    if {$distance > $reach} continue
    set cost [expr {abs($time - $feed_target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc has_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Clock outputs of a cell, which a dummy load lacks
proc output_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Flop clock pins and clock nets below a clock net
proc tree_below {net} {
  set flops {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend flops [get_pins [$inst getName]/CLK]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  list $flops $nets
}

# ----------------------------------------------------------------------------
# Branches fed again
# ----------------------------------------------------------------------------

# The buffers above the macros, and the clock gates, landed their flops up
# to 26 ps from the mean at SS on the placement of run lane-r17. Each is
# fed again from the ungated branch net that brings its flops nearest the
# mean, never from its own branch or a leaf net, so the new wire is routed
# on M4 and M5. Each keeps the feed that measured best.
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_mouth_buffer_* $name] && [ungated $inst $clock_net]} {
    set input [$inst findITerm [lindex $buffer_cell 1]]
    set output [[$inst findITerm [lindex $buffer_cell 2]] getNet]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  lassign [tree_below $output] flops nets
  if {![llength $flops]} continue
  set excluded {}
  foreach net $nets {
    dict set excluded [$net getName] 1
  }
  dict set branches $name [list $input $flops $excluded {*}[center_of_box [$inst getBBox]] $output]
  dict set branch_feeds $name [$input getNet]
}

set branch_best {}
for {set pass 0} {$pass < $lane_branch_passes} {incr pass} {
  set mean [flop_mean ss]
  set candidates [tree_candidates $clock_net]
  set errors {}
  dict for {name branch} $branches {
    set arrival [mean_arrival [lindex $branch 1] ss]
    if {$arrival eq ""} {
      error "cts: no clock arrival at the flops of branch $name"
    }
    dict set errors $name [expr {$arrival - $mean}]
  }

  set moved 0
  set worst 0.0
  dict for {name branch} $branches {
    lassign $branch input flops excluded x y
    set error [dict get $errors $name]
    set worst [expr {max($worst, abs($error))}]
    set feed_net [$input getNet]
    if {![dict exists $branch_best $name] || abs($error) < abs([lindex [dict get $branch_best $name] 1])} {
      dict set branch_best $name [list $feed_net $error]
    }
    if {abs($error) <= $lane_branch_tolerance} continue
    set feed_time ""
    foreach candidate $candidates {
      if {[lindex $candidate 0] eq $feed_net} {
        set feed_time [lindex $candidate 1]
      }
    }
    if {$feed_time eq ""} {
      set feed_driver [net_driver $feed_net]
      if {$feed_driver eq "NULL"} continue
      set feed_time [arrival_at [get_pins [[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]] ss]
    }
    # Feeds move within a pass, so the nets below the branch are taken as
    # they stand now. With the set from before the passes, two branches
    # were fed from each other's subtree and closed a loop (lane-r20).
    set excluded {}
    foreach net [lindex [tree_below [lindex $branch 5]] 1] {
      dict set excluded [$net getName] 1
    }
    set allowed {}
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      if {![dict exists $excluded [$net getName]] && ![has_flops $net]} {
        lappend allowed $candidate
      }
    }
    set next [nearest_feed $allowed [expr {$feed_time - $error}] $lane_branch_window $x $y $lane_branch_reach]
    if {$next eq "" || [lindex $next 0] eq $feed_net} continue
    $input disconnect
    $input connect [lindex $next 0]
    incr moved
  }
  puts [format "branch pass %d: flop mean %.1f ps at SS, worst branch %.1f ps off, %d of %d fed again" \
    $pass $mean $worst $moved [dict size $branches]]
  estimate_parasitics -placement
  if {!$moved} break
}
set moved 0
dict for {name branch} $branches {
  set input [lindex $branch 0]
  lassign [dict get $branch_best $name] best_net error
  set below [lmap net [lindex [tree_below [lindex $branch 5]] 1] {$net getName}]
  if {[$input getNet] ne $best_net && [$best_net getName] ni $below} {
    $input disconnect
    $input connect $best_net
  }
  if {$best_net ne [dict get $branch_feeds $name]} {
    incr moved
  }
}
estimate_parasitics -placement

# A net that took several branches can load its clock pins past the slew
# limit, which the router's longer wires make worse. In a trial on the
# placement of run lane-r17, gate clock pins read 67 ps at TT on the
# estimate and 90 ps at global route. Those branches go back to their own
# feed.
proc slew_ss {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene ss]]
  expr {max([sta::Vertex_slew_scenes_string $vertex rise $scene max 0 2], \
            [sta::Vertex_slew_scenes_string $vertex fall $scene max 0 2])}
}

set restored 0
for {set pass 0} {$pass < $lane_branch_passes} {incr pass} {
  set over {}
  dict for {name branch} $branches {
    set input [lindex $branch 0]
    if {[$input getNet] eq [dict get $branch_feeds $name]} continue
    set pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    if {[slew_ss $pin] > $lane_branch_slew_limit} {
      lappend over $name
    }
  }
  if {![llength $over]} break
  foreach name $over {
    set input [lindex [dict get $branches $name] 0]
    $input disconnect
    $input connect [dict get $branch_feeds $name]
    incr moved -1
    incr restored
  }
  estimate_parasitics -placement
}
puts "branches fed again: $moved of [dict size $branches], $restored restored for slew"

# ----------------------------------------------------------------------------
# Early leaves delayed
# ----------------------------------------------------------------------------

# A leaf net whose flops still run early gets a small buffer ahead of its
# driver, on the leaf buffer's input or the gate's clock pin. Where the
# driver also feeds buffers, the delay goes on the flops' pins alone. A
# buffer that leaves its flops further off is taken out again.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  set flops {}
  set flop_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops [get_pins [$inst getName]/CLK]
      lappend flop_pins $iterm
    } elseif {[output_count $inst]} {
      incr others
    }
  }
  if {![llength $flops]} continue
  if {$others} {
    set loads $flop_pins
  } elseif {[string match BUF* $master]} {
    set loads [list [$driver_inst findITerm [lindex $buffer_cell 1]]]
  } elseif {[string match ICG* $master]} {
    set loads [list [$driver_inst findITerm CLK]]
  } else {
    continue
  }
  dict set leaves [$net getName] [list $loads $flops]
}

proc sta_pins {iterms} {
  lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

set delay_count 0
set settled {}
for {set pass 0} {$pass < $lane_leaf_delay_passes} {incr pass} {
  set mean [flop_mean ss]
  set early {}
  dict for {name leaf} $leaves {
    if {[dict exists $settled $name]} continue
    lassign $leaf loads flops
    set error [expr {[mean_arrival $flops ss] - $mean}]
    if {$error < -$lane_leaf_delay_tolerance} {
      dict set early $name [list $error [[lindex $loads 0] getNet]]
    }
  }
  dict for {name item} $early {
    insert_buffer -buffer_cell $lane_leaf_delay_buffer -load_pins [sta_pins [lindex [dict get $leaves $name] 0]] \
      -buffer_name clock_delay_buffer_$delay_count -net_name clock_delay_net_$delay_count
    incr delay_count
  }
  estimate_parasitics -placement

  set mean [flop_mean ss]
  set undone 0
  dict for {name item} $early {
    lassign $item error feed_net
    lassign [dict get $leaves $name] loads flops
    if {abs([mean_arrival $flops ss] - $mean) < abs($error)} continue
    set delay_net [[lindex $loads 0] getNet]
    set delay_buffer [[net_driver $delay_net] getInst]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed_net
    }
    [$delay_buffer findITerm [lindex $buffer_cell 1]] disconnect
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    dict set settled $name 1
    incr undone
  }
  puts [format "leaf pass %d: flop mean %.1f ps at SS, %d of %d leaves delayed, %d taken back" $pass $mean \
    [dict size $early] [dict size $leaves] $undone]
  estimate_parasitics -placement
  if {![dict size $early]} break
}

# ----------------------------------------------------------------------------
# Macros on the tree
# ----------------------------------------------------------------------------

# Wire delay does not scale between corners as cell delay does, so the
# offset at FF is the planned one scaled by the flops' insertion.
set flop_mean_ss [flop_mean ss]
set flop_mean_ff [flop_mean ff]
set offset_ff [expr {$lane_macro_clock_offset * $flop_mean_ff / $flop_mean_ss}]
set target_ss [expr {$flop_mean_ss - $lane_macro_clock_offset}]
set target_ff [expr {$flop_mean_ff - $offset_ff}]
puts [format "flop clock mean %.1f ps at SS and %.1f ps at FF, macro target %.1f and %.1f ps" \
  $flop_mean_ss $flop_mean_ff $target_ss $target_ff]

set candidates [tree_candidates $clock_net]
puts "ungated tree buffers: [llength $candidates]"
set listing [open $reports/cts_taps.txt w]
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate net time x y
  puts $listing [format "%-56s %7.1f ps  at %7.2f %7.2f" [$net getName] $time [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $listing

# Each macro gets two buffers. The clock buffer stands beside the macro's
# clock pins, so that their leaf net is short. The feed buffer stands
# beside an ungated tree buffer whose net runs early enough, and drives
# the long wire to the clock buffer on a branch net, which the router holds
# to M4 and M5. The feeding net's sinks keep their arrival.
set macro_buffer [[ord::get_db] findMaster $lane_macro_clock_buffer]
set clearance [expr {$halo + round($lane_macro_clock_clearance * $dbu)}]
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}

proc feed_macro_buffer {buffer candidate} {
  lassign $candidate net time x y
  set input [$buffer findITerm [lindex $::buffer_cell 1]]
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

# Errors at SS and FF, in ps
proc macro_errors {inst iterms} {
  set pin [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
  list [expr {[arrival_at $pin ss] - $::target_ss}] [expr {[arrival_at $pin ff] - $::target_ff}]
}

proc worse_error {errors} {
  tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

set feed_master [[ord::get_db] findMaster [lindex $lane_macro_feed_buffers 0]]
set count 0
dict for {inst iterms} $macro_pins {
  set macro_box [$inst getBBox]
  lassign [center_of_box [[lindex $iterms 0] getBBox]] pin_x pin_y
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  set clock_buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
  set macro_net [odb::dbNet_create $block macro_clock_net_$count]
  $macro_net setSigType CLOCK
  [$clock_buffer findITerm [lindex $buffer_cell 2]] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  $clock_buffer setLocation $buffer_x $pin_y
  $clock_buffer setPlacementStatus PLACED

  set feed_buffer [odb::dbInst_create $block $feed_master macro_feed_buffer_$count]
  set feed_net [odb::dbNet_create $block macro_feed_net_$count]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm [lindex $buffer_cell 2]] connect $feed_net
  [$clock_buffer findITerm [lindex $buffer_cell 1]] connect $feed_net

  set feed_target [expr {$target_ss - $lane_macro_clock_buffer_delay}]
  set best [nearest_feed $candidates $feed_target $lane_macro_clock_window $buffer_x $pin_y $lane_macro_clock_reach]
  if {$best eq ""} {
    set best [nearest_feed $candidates $feed_target $lane_macro_clock_window $buffer_x $pin_y 1e9]
  }
  if {$best eq ""} {
    error "cts: no tree net within $lane_macro_clock_window ps of $feed_target ps for [$inst getName]"
  }
  feed_macro_buffer $feed_buffer $best
  dict set macro_feed $inst [list $feed_buffer $best $feed_target $buffer_x $pin_y]
  incr count
}

# The feed is chosen again from the arrival measured at SS, and each macro
# keeps the feed that was closest at both corners
set macro_best {}
for {set pass 0} {$pass < $lane_macro_clock_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {inst feed} $macro_feed {
    lassign $feed feed_buffer best feed_target buffer_x buffer_y
    set errors [macro_errors $inst [dict get $macro_pins $inst]]
    puts [format "pass %d %-40s from %-28s %7.1f ps, error %+6.1f ps at SS, %+6.1f ps at FF" $pass [$inst getName] \
      [[lindex $best 0] getName] [lindex $best 1] {*}$errors]
    if {![dict exists $macro_best $inst] || [worse_error $errors] < [worse_error [lindex [dict get $macro_best $inst] 1]]} {
      dict set macro_best $inst [list $best $errors]
    }
    set error [lindex $errors 0]
    if {abs($error) <= $lane_macro_clock_tolerance} continue
    set feed_target [expr {$feed_target - $error}]
    set next [nearest_feed $candidates $feed_target $lane_macro_clock_window $buffer_x $buffer_y \
      $lane_macro_clock_reach]
    if {$next eq "" || [lindex $next 0] eq [lindex $best 0]} continue
    feed_macro_buffer $feed_buffer $next
    dict set macro_feed $inst [list $feed_buffer $next $feed_target $buffer_x $buffer_y]
    incr moved
  }
  if {!$moved} break
}
dict for {inst feed} $macro_feed {
  lassign [dict get $macro_best $inst] best errors
  if {[lindex $best 0] ne [lindex [lindex $feed 1] 0]} {
    feed_macro_buffer [lindex $feed 0] $best
  }
}

# Tree stages lie about 45 ps apart at SS, so the feed buffer's size trims
# what the choice of feed leaves
set trim_best {}
foreach name $lane_macro_feed_buffers {
  set master [[ord::get_db] findMaster $name]
  dict for {inst feed} $macro_feed {
    [lindex $feed 0] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {inst feed} $macro_feed {
    set errors [macro_errors $inst [dict get $macro_pins $inst]]
    if {![dict exists $trim_best $inst] || [worse_error $errors] < [worse_error [lindex [dict get $trim_best $inst] 1]]} {
      dict set trim_best $inst [list $master $errors]
    }
  }
}
dict for {inst feed} $macro_feed {
  [lindex $feed 0] swapMaster [lindex [dict get $trim_best $inst] 0]
}
estimate_parasitics -placement
dict for {inst feed} $macro_feed {
  set errors [macro_errors $inst [dict get $macro_pins $inst]]
  puts [format "final  %-40s %-20s error %+6.1f ps at SS, %+6.1f ps at FF" [$inst getName] \
    [[[lindex $feed 0] getMaster] getName] {*}$errors]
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
report_clock_sinks $reports/cts_clock.txt {ss ff}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_stage $build/4_2_cts.odb
