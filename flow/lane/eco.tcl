# ============================================================================
# eco.tcl : lane setup and hold repair on extracted parasitics
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/common/report.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
set eco_in $::env(LANE_ECO_IN)
set eco_patch $::env(LANE_ECO_PATCH)
set ::clock_tree_built 1
read_corner_liberty {ss ff}
read_db $build/$eco_in.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unrouted copy with extracted parasitics
# ----------------------------------------------------------------------------

# The resizer hands every net it changes on a routed database to the global
# router, so the repair runs on this session's copy without wires, and its
# edits are written as a patch that flow/lane/eco_route.tcl applies to the
# routed database.
remove_fillers
grt::clear_route_guides
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Parasitics come from the extracted layout alone. With placement estimates
# loaded as well, the resizer timed every net that it touched on the
# estimate, and a repair that met setup by 8.4 ps here missed it by 8.2 ps
# in sign-off (run lane-r17). Nets that the repair adds have no parasitics
# until the lane is extracted again after the ECO route.
source $kit_dir/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_in.spef
}

# The SDC takes its reference register from the arrivals that it sees, so it
# is read once the wires are annotated
read_sdc $::env(LANE_SDC)
apply_dont_use 1
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer
report_corner_slacks "routed, before the ECO"
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/eco_before_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/eco_before_hold_ff.txt

# A round that finds nothing to repair writes an empty patch and ends the
# rounds. Slew is counted with the scan enable's case taken off, as the
# design repair at global route sees it, and is not repaired here.
# Flat timing of both levels reads a lane's inner hold 0.6 to 0.7 ps worse
# than the lane alone: lane-r23 met hold at FF by +0.4 ps alone and by
# -0.2 ps flat in top-r19, on a scan link whose launch and capture clocks
# part at the lane's clock pin, where the top's column buffer drives it in
# place of the lane's own driving cell. The eight lanes are one master. So
# a lane with any hold endpoint under flat_hold_margin, 0.3 ps above that
# loss, at SS or FF is repaired (see Repair).
set flat_hold_margin 1.0
set hold_margin 2
proc worst_slack_ps {scene path} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path]
}
set worst_setup [worst_slack_ps ss max]
set worst_hold [expr {min([worst_slack_ps ss min], [worst_slack_ps ff min])}]
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO input %s: setup %.1f ps, hold %.1f ps, %d slew violations" $eco_in $worst_setup $worst_hold \
  $slew_violations]
if {$worst_setup >= 0 && $worst_hold >= $flat_hold_margin} {
  set patch [open $build/$eco_patch w]
  puts $patch "# ECO patch of $eco_in.odb, written by flow/lane/eco.tcl: nothing to repair"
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

# Setup is repaired by threshold flavour alone, since those cells share one
# layout and every wire stays. Hold buffers are few here, because hold is
# repaired on the final global route, and they are routed incrementally
# into the filled lane by flow/lane/eco_route.tcl. An ECO that placed 317
# of them left about 100 router violations (run lane-r16).
# A round whose new cells did not route is run again with swaps alone.
# Design repair is left to the global route, since its wire buffers across
# the routed lane left 136 violations in the ECO route (lane-r20 patched).
set swaps_only [expr {[info exists ::env(LANE_ECO_SWAPS_ONLY)] && $::env(LANE_ECO_SWAPS_ONLY)}]
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
  -repair_tns 100 -max_utilization 75
# A margin of 0 left one scan link at -0.007 ps in sign-off (lane-r19).
# Hold buffers go first onto nets of two pins alone, such as a scan link
# behind its own hold buffer, every endpoint to hold_margin. A buffer that
# splits a net of more pins makes the router route that whole net again:
# on lane-r23's layout, four of 15 buffers placed so left 9 violations at
# the net's other pins, which no route of their nets or of the nets around
# them cleared. Only endpoints still under flat_hold_margin then take a
# buffer on any net. Nets that feed the loads of a route's leftover
# violations (LANE_ECO_BLOCKED, written by flow/lane/eco_route.tcl) take
# no buffer: of the 9 buffers on two-pin nets of that layout, one left a
# short beside a gated clock leaf, and the other 8 routed clean.
set blocked_nets {}
if {[info exists ::env(LANE_ECO_BLOCKED)]} {
  set handle [open $::env(LANE_ECO_BLOCKED)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL"} {
      lappend blocked_nets [$net getName]
    }
  }
  close $handle
  set blocked_nets [lsort -unique $blocked_nets]
  puts "ECO blocked: [llength $blocked_nets] nets feed the loads of violations that did not route"
}
if {!$swaps_only} {
  set wide_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      lappend wide_nets [$net getName]
    }
  }
  set_dont_touch [get_nets [concat $wide_nets $blocked_nets]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 0.5 -max_utilization 75
  unset_dont_touch [get_nets $wide_nets]
  if {[llength $blocked_nets]} {
    set_dont_touch [get_nets $blocked_nets]
  }
  if {[worst_slack_ps ss min] < $flat_hold_margin || [worst_slack_ps ff min] < $flat_hold_margin} {
    repair_timing -hold -hold_margin $flat_hold_margin -setup_margin $setup_margin \
      -max_buffer_percent 0.5 -max_utilization 75
  }
}

report_corner_slacks "repaired"
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/eco_setup_ss.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap} -digits 1 >> $reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/eco_hold_ff.txt

# ----------------------------------------------------------------------------
# Legalise the new cells only
# ----------------------------------------------------------------------------

# A new cell keeps one free site on each side, which leaves its neighbours'
# pins their access. The 17 hold buffers of lane-r18 did not route clean
# with it or without it, and the 11 of lane-r19 routed clean with it.
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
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
puts $patch "# ECO patch of $eco_in.odb, written by flow/lane/eco.tcl"

set unroute [dict create]
set counts [dict create new 0 resized 0 moved 0 removed 0 nets 0]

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
  if {[lindex $was 0] ne [lindex $state 0]} {
    puts $patch [list eco_swap $name [lindex $state 0]]
    dict incr counts resized
  }
  if {[lrange $was 1 end] ne [lrange $state 1 end]} {
    puts $patch [list eco_move $name {*}[lrange $state 1 end]]
    dict incr counts moved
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

puts "ECO patch: [dict get $counts new] new cells, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed, [dict get $counts nets] nets rewired,\
  [dict size $unroute] nets to route again"
report_hold_share $reports/hold_buffers_eco.txt
report_cell_counts $reports/cells_eco.txt "lane after the ECO repair"
