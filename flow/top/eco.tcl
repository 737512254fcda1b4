# ============================================================================
# eco.tcl : hold and setup repair on extracted parasitics
# ============================================================================

set ::clock_tree_built 1
set eco_in $::env(TOP_ECO_IN)
set eco_patch $::env(TOP_ECO_PATCH)
read_db $::env(TOP_BUILD)/$eco_in.odb
source flow/top/corners.tcl
source flow/top/parasitics.tcl
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unrouted copy with extracted parasitics
# ----------------------------------------------------------------------------

# On a routed database the resizer hands every net it changes to the global
# router, which crashed without incremental routing and took minutes a
# buffer with it. The repair therefore runs on this session's copy with its
# wires and guides removed, and its changes are written as a patch that
# flow/top/eco_route.tcl applies to the routed database.
remove_fillers
grt::clear_route_guides
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Parasitics come from the extracted layout alone, as sign-off reads them.
# With placement estimates loaded first, the resizer timed the nets that it
# touched on the estimate. Nets that the repair adds have no parasitics
# until the next round extracts the routed patch.
foreach corner $corner_names {
  read_spef -corner $corner $build/$eco_in.spef
}

# The SDC picks its reference register from the arrivals it sees, so it is
# read once the wires are annotated.
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
report_corner_slacks "routed, before the ECO"

# A round that finds nothing to repair writes an empty patch and ends the
# rounds
proc worst_slack_ps {scene path} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path]
}
set worst_setup [worst_slack_ps ss max]
set worst_hold [expr {min([worst_slack_ps ss min], [worst_slack_ps ff min])}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO input %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $eco_in $worst_setup $worst_hold $slew_misses $cap_misses]
# Slew misses alone start no round: the finishing swaps take them on
if {$worst_setup >= 0 && $worst_hold >= 0} {
  set patch [open $build/$eco_patch w]
  puts $patch "# ECO patch of [file tail $build]/$eco_in.odb, written by flow/top/eco.tcl: nothing to repair"
  close $patch
  exit
}

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  list [lsort $pins] [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Outline, and pin shapes and obstructions on routing and cut layers, of a
# master. Two masters that give the same list (a cell and its other
# threshold flavour, whose obstructions differ only on the implant layer)
# swap without touching a wire.
proc layout_box {name box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return [list $name via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  list [list $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc master_layout {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes {*}[layout_box [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes {*}[layout_box obstruction $box]
  }
  lsort $shapes
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Detailed routing can lengthen a wide net past the slew limit that
# the repair at global route met (350 ps on 92 loads in top-r15).
if {$slew_misses || $cap_misses} {
  with_scan_enable_free {
    repair_design -slew_margin 10 -cap_margin 10
  }
}

# The session times a net that the repair rewires on what is left of its
# extracted wires, and a new net on no wires at all, so the routed round
# reads it worse: on top-r19's placement with the tree of commit dc4508b
# (a probe), every round repaired the paths from cfg_out_ready into
# u_cfg_encoder.u_beat_buffer to +6.1 to +8.7 ps and routed them at -10.6
# to -20.4 ps. A placement estimate of the same routed nets read 40 ps
# better than their extraction, so it cannot stand in. The repair
# therefore aims 15 ps above zero, and the finishing swaps take what is
# left.
#
# A pin swap rewires both nets of the gate whole. Those rounds swapped
# _10623_'s A1 and A2 back and forth, and each time the 50 loads of
# net13271 were routed again (8.5 ps slower after round 1), so the ECO
# swaps no pins.
set setup_margin 15
set hold_margin  4
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap

# The resizer leaves a net that a port drives as it is. Where such a net
# runs far to its one load and its path misses setup, a repeater halfway
# along it halves the wire's delay. In top-r16 the scan inputs of u_lane6
# ran 120 um up a channel on M3 (78 ps, -13.2 ps of setup).
set dbu [$block getDbUnitsPerMicron]
set repeated {}
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set index 0
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -slack_max 0] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} continue
  set bterm [$block findBTerm [get_full_name $start]]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 1 || [lsearch $repeated [$net getName]] >= 0} continue
  set load [lindex [$net getITerms] 0]
  set pin_box [$bterm getBBox]
  set load_box [[$load getInst] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
  set length [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]
  set x [expr {($pin_x + $load_x) / 2}]
  set y [expr {($pin_y + $load_y) / 2}]
  if {$length < 80} continue
  while {[$block findInst eco_repeater_$index] ne "NULL" || [$block findNet eco_repeater_net_$index] ne "NULL"} {
    incr index
  }
  set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$index]
  set repeated_net [odb::dbNet_create $block eco_repeater_net_$index]
  $load disconnect
  $load connect $repeated_net
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated_net
  $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $repeater setPlacementStatus PLACED
  lappend repeated [$net getName]
  puts [format "ECO repeater on %s, %.0f um from its port to its load, at (%.1f, %.1f) um" [$net getName] $length $x $y]
}

repair_hold_two_passes $hold_margin $setup_margin
report_corner_slacks "repaired, before routing"
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/5_4_eco_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
  -digits 1 >> $reports/5_4_eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/5_4_eco_hold_ff.rpt

# ----------------------------------------------------------------------------
# Legalise the new and resized cells only
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  set master_before [lindex [dict get $cells_before $name] 0]
  if {$master_before eq [[$inst getMaster] getName]
      || [master_layout [[ord::get_db] findMaster $master_before]] eq [master_layout [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch [open $build/$eco_patch.partial w]
puts $patch "# ECO patch of [file tail $build]/$eco_in.odb, applied by flow/top/eco_route.tcl"

set unroute [dict create]
set counts [dict create new 0 resized 0 kept 0 moved 0 removed 0 nets 0]

foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets_before [$net getName]]} {
    puts $patch [list eco_new_net [$net getName]]
  }
}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [cell_state $inst]
  if {![dict exists $cells_before $name]} {
    puts $patch [list eco_cell $name {*}$state]
    dict incr counts new
    continue
  }
  set was [dict get $cells_before $name]
  if {$was eq $state} {
    continue
  }
  set same_layout 1
  if {[lindex $was 0] ne [lindex $state 0]} {
    puts $patch [list eco_swap $name [lindex $state 0]]
    dict incr counts resized
    set same_layout [expr {[master_layout [[ord::get_db] findMaster [lindex $was 0]]] eq [master_layout [$inst getMaster]]}]
  }
  if {[lrange $was 1 end] ne [lrange $state 1 end]} {
    puts $patch [list eco_move $name {*}[lrange $state 1 end]]
    dict incr counts moved
    set same_layout 0
  }
  # A flavour swap in place keeps the wires of its nets, so that they keep
  # the timing that the session read from their extraction
  if {$same_layout} {
    dict incr counts kept
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set unroute [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  set pins [net_pins $net]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    puts $patch [list eco_connect $name {*}$pins]
    dict set unroute $name 1
    dict incr counts nets
  }
}
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    dict set unroute $name 0
  }
}
dict for {name was} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    puts $patch [list eco_remove_cell $name]
    dict incr counts removed
  }
}
dict for {name kept} $unroute {
  puts $patch [list [expr {$kept ? "eco_unroute" : "eco_remove_net"}] $name]
}
close $patch
file rename -force $build/$eco_patch.partial $build/$eco_patch

puts "ECO patch: [dict get $counts new] new cells, [dict get $counts resized] resized\
  ([dict get $counts kept] in place with their wires),\
  [dict get $counts moved] moved, [dict get $counts removed] removed, [dict get $counts nets] nets rewired,\
  [dict size $unroute] nets to route again"

source flow/common/report.tcl
report_cell_counts $reports/5_4_eco_cells.txt "pcl after the ECO repair"
