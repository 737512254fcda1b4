# ============================================================================
# htree.tcl : clock H-tree, spine delay lines and spine trees
# ============================================================================

read_db $::env(TOP_BUILD)/4_1_scan_stitch.odb
source flow/top/setup.tcl
source flow/top/parasitics.tcl
source flow/top/clock.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set tree_buffer      BUFx16f_ASAP7_75t_L
set delay_buffer     BUFx2_ASAP7_75t_L
set spine_buffer     BUFx12_ASAP7_75t_L
set cluster_size     20
set cluster_diameter 25
set first_delays     8
set tune_passes      6
set lane_report      $::env(LANE_CLOCK_REPORT)

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

lassign [lane_columns] lanes column_x
set spine_y0 [[[dict get $lanes 7] getBBox] yMax]
set spine_y1 [[[dict get $lanes 0] getBBox] yMin]
set spine_y  [expr {($spine_y0 + $spine_y1) / 2}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set center_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set quarter_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]

# The trunk buffer stands in the center channel under the clk pin, and the
# root just above the spine in the same channel, so that it keeps clear of
# the middle bus stage. The quarter and column nodes sit on the spine's
# center line, where every column node is as far from its upper lane's
# clock pin as from its lower lane's.
set trunk_y [expr {[$clock_pin yMin] - 8 * $dbu}]
set root_y  [expr {$spine_y1 + 2 * $dbu}]
utl::info FLW 41 [format "H-tree: center x %.3f, quarters %.3f %.3f, columns %s, spine center y %.3f um" \
  [um $center_x] [um [lindex $quarter_x 0]] [um [lindex $quarter_x 1]] \
  [join [lmap x $column_x {format %.3f [um $x]}]] [um $spine_y]]

# ----------------------------------------------------------------------------
# Sinks off the clock net
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set flop_pins {}
set lane_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    dict set lane_pins $index $iterm
  } else {
    lappend flop_pins $iterm
  }
  $iterm disconnect
}
utl::info FLW 42 "[llength $flop_pins] flop and [dict size $lane_pins] lane clock pins taken off $clock_net"

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

set tree_master  [[ord::get_db] findMaster $tree_buffer]
set delay_master [[ord::get_db] findMaster $delay_buffer]
lassign [lrange $buffer_cell 1 2] buffer_in buffer_out
set tree_nets {}
set tree_insts {}

# A buffer centred on x and y, fed by net_in, driving a new net
proc tree_node {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $::buffer_in] connect $net_in
  [$inst findITerm $::buffer_out] connect $net
  set x0 [expr {int($x - [$master getWidth] / 2)}]
  set y0 [expr {int($y - [$master getHeight] / 2)}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

lassign [tree_node htree_trunk $tree_master $clock_net $center_x $trunk_y] inst trunk_net
lappend tree_insts $inst
lappend tree_nets $trunk_net
lassign [tree_node htree_root $tree_master $trunk_net $center_x $root_y] inst root_net
lappend tree_insts $inst
lappend tree_nets $root_net

# Each 206 um arm from the root to a quarter node is split by a repeater at
# its middle, which keeps the quarter node's input slew low.
set column_nets {}
foreach side {0 1} {
  set middle_x [expr {($center_x + [lindex $quarter_x $side]) / 2.0}]
  lassign [tree_node htree_arm$side $tree_master $root_net $middle_x $spine_y] inst arm_net
  lappend tree_insts $inst
  lappend tree_nets $arm_net
  lassign [tree_node htree_quarter$side $tree_master $arm_net [lindex $quarter_x $side] $spine_y] inst quarter_net
  lappend tree_insts $inst
  lappend tree_nets $quarter_net
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lassign [tree_node htree_column$column $tree_master $quarter_net [lindex $column_x $column] $spine_y] inst net
    lappend tree_insts $inst
    lappend tree_nets $net
    lappend column_nets $net
    foreach index [list $column [expr {7 - $column}]] {
      [dict get $lane_pins $index] connect $net
    }
  }
}

# ----------------------------------------------------------------------------
# Delay lines and taps
# ----------------------------------------------------------------------------

# Each column node feeds a chain of delay buffers whose output, the tap
# net, carries the spine tree of that column. The chain makes up for the
# lane's own insertion, so that the top's registers are clocked with the
# lanes' flops. Its length is set again from measured arrivals below.
set delay_count 0
proc add_delay {column} {
  set head_net [lindex $::column_nets $column]
  set master $::delay_master
  set block [ord::get_db_block]
  set name htree_delay${column}_$::delay_count
  incr ::delay_count
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$head_net getITerms] {
    set owner [$iterm getInst]
    if {[string match htree_delay${column}_* [$owner getName]] && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm $::buffer_in] connect $head_net
  [$inst findITerm $::buffer_out] connect $net
  set x [expr {int([lindex $::column_x $column]) + 2 * $::dbu}]
  set y [expr {$::spine_y + ($::delay_count % 8) * 270}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::delay_lines $column $inst
  return $inst
}

proc remove_delay {column} {
  set line [dict get $::delay_lines $column]
  set first [lindex $line end]
  set head_net [lindex $::column_nets $column]
  set out_net [[$first findITerm $::buffer_out] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $head_net
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $out_net
  dict set ::delay_lines $column [lrange $line 0 end-1]
}

# The first delay buffer added drives the tap net, and later ones are put
# in front of it.
set delay_lines [dict create]
set tap_nets {}
for {set column 0} {$column < 4} {incr column} {
  set inst [add_delay $column]
  set tap_net [[$inst findITerm $buffer_out] getNet]
  $tap_net rename htree_tap$column
  lappend tap_nets $tap_net
  for {set stage 1} {$stage < $first_delays} {incr stage} {
    add_delay $column
  }
}

set groups [column_flops $column_x]
set flop_column [dict create]
for {set column 0} {$column < 4} {incr column} {
  foreach inst [lindex $groups $column] {
    dict set flop_column [$inst getName] $column
  }
}
foreach iterm $flop_pins {
  set column [dict get $flop_column [[$iterm getInst] getName]]
  $iterm connect [lindex $tap_nets $column]
}
for {set column 0} {$column < 4} {incr column} {
  utl::info FLW 43 "column $column: [llength [lindex $groups $column]] flops on [[lindex $tap_nets $column] getName]"
}

# ----------------------------------------------------------------------------
# Wires and legalisation
# ----------------------------------------------------------------------------

# The H-tree nets run on M6 and M7 and take double spacing. The deck
# forbids an even multiple of the minimum width on M4 to M7 (rules M4.W.3
# to M7.W.3), so M6 and M7 are three times as wide, and M4 and M5, where
# the nets only drop to the lane clock pins, keep their minimum width.
create_ndr -name htree -width {M4 0.024 M5 0.024 M6 0.096 M7 0.096} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $tree_nets {
  assign_ndr -ndr htree -net [$net getName]
}

# The tree's cells are fixed from here on, so they are legalised with the
# padding that the repair stage gives every cell. Without it a delay buffer
# stayed within a site of its neighbour and failed that stage's check
# (DPL-0033 in top-r10).
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $tree_insts {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -clk_nets [lmap net $tap_nets {$net getName}] \
  -root_buf $spine_buffer \
  -buf_list $spine_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay lines against the lanes
# ----------------------------------------------------------------------------

# The lane's flops are clocked its own insertion after its clock pin. Each
# column's chain is lengthened or shortened by whole buffers until the
# column's top flops have the mean arrival of its lanes' flops.
set insertion [lane_insertion_ps $lane_report ss]
utl::info FLW 44 "lane flop insertion at SS $insertion ps ($lane_report)"

proc column_error {column} {
  set lane_times {}
  foreach index [list $column [expr {7 - $column}]] {
    lappend lane_times [arrival_at [get_pins u_lane$index/clk] ss]
  }
  set target [expr {[mean $lane_times] + $::insertion}]
  set flop_times {}
  foreach inst [lindex $::groups $column] {
    lappend flop_times [arrival_at [get_pins [$inst getName]/CLK] ss]
  }
  list [expr {[mean $flop_times] - $target}] $target
}

for {set pass 0} {$pass < $tune_passes} {incr pass} {
  set changed 0
  for {set column 0} {$column < 4} {incr column} {
    lassign [column_error $column] error target
    set line [dict get $delay_lines $column]
    set stage [expr {[arrival_at [get_pins [[lindex $line 0] getName]/Y] ss] - \
                     [arrival_at [get_pins [[lindex $line 1] getName]/Y] ss]}]
    utl::info FLW 45 [format "pass %d column %d: %d delay buffers, %.1f ps a stage, error %+.1f ps against %.1f ps" \
      $pass $column [llength $line] $stage $error $target]
    if {$error < -0.6 * $stage} {
      set count [expr {int(round(-$error / $stage))}]
      for {set step 0} {$step < $count} {incr step} {
        add_delay $column
      }
      set changed 1
    } elseif {$error > 0.6 * $stage && [llength $line] > 2} {
      set count [expr {min(int(round($error / $stage)), [llength $line] - 2)}]
      for {set step 0} {$step < $count} {incr step} {
        remove_delay $column
      }
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

# The tree is frozen for repair, after its cells have their supply.
global_connect
foreach net [concat $tree_nets $column_nets] {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $tree_insts {
  set_dont_touch [get_cells [$inst getName]]
}
dict for {column line} $delay_lines {
  foreach inst $line {
    set_dont_touch [get_cells [$inst getName]]
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_placement -verbose

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set out [open $reports/4_2_htree.txt w]
foreach index [lsort -integer [dict keys $lanes]] {
  puts $out [format "tap u_lane%d/clk %8.1f ps" $index [arrival_at [get_pins u_lane$index/clk] ss]]
}
for {set column 0} {$column < 4} {incr column} {
  lassign [column_error $column] error target
  puts $out [format "column %d delay buffers %d, top flop mean less lane flop mean %+.1f ps" $column \
    [llength [dict get $delay_lines $column]] $error]
}
close $out
puts [exec cat $reports/4_2_htree.txt]
report_worst_slack -max
report_worst_slack -min

write_db $build/4_2_htree.odb
