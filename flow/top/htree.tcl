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
set fast_delay       BUFx2_ASAP7_75t_SL
set spine_buffer     BUFx12_ASAP7_75t_L
set cluster_size     20
set cluster_diameter 12
set max_leaf_span    30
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
# A wire wider than 0.033 um on M6 or M7 needs 0.072 um to its neighbours
# (the layers' spacing tables). At 0.064 the router put the spine tree's
# root net two tracks from htree_quarter1_net, and sign-off found the gap
# short at (734.23, 142.02) um in top-r12.
create_ndr -name htree -width {M4 0.024 M5 0.024 M6 0.096 M7 0.096} \
  -spacing {M4 0.048 M5 0.048 M6 0.072 M7 0.072}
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

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

set spine_master [[ord::get_db] findMaster $spine_buffer]
set leaf_count 0

# A leaf buffer beside the given sinks, fed by the net that feeds parent
proc add_leaf {parent column sinks} {
  set block [ord::get_db_block]
  set name leaf_extra${::leaf_count}_htree_tap$column
  incr ::leaf_count
  set inst [odb::dbInst_create $block $::spine_master clkbuf_$name]
  set net  [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm $::buffer_in] connect $parent
  [$inst findITerm $::buffer_out] connect $net
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $inst setPlacementStatus PLACED
  return $net
}

# Kind of a spine tree net (a branch if it drives clock buffers, else a
# leaf) and its flop clock pins
proc leaf_sinks {net} {
  set sinks {}
  set kind leaf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[string match clkbuf_* [$inst getName]]} {
      set kind branch
    }
  }
  list $kind $sinks
}

proc span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# The tree builder hangs a cluster of one flop on the branch above the
# leaves, where it is clocked a whole level early. In top-r13
# u_header_stage6.out_valid_reg came 36.7 ps before its column's mean at
# SS and set the top's earliest arrival. Each such flop joins the nearest
# leaf of its column that stays within max_leaf_span, or else gets a leaf
# buffer of its own on that branch.
set clock_nets [lmap net [$block getNets] {expr {[string match clknet_*_htree_tap* [$net getName]] ? $net : [continue]}}]
set leaves [dict create]
set stray {}
foreach net $clock_nets {
  lassign [leaf_sinks $net] kind sinks
  regexp {htree_tap(\d)$} [$net getName] -> column
  if {$kind eq "leaf" && [llength $sinks]} {
    dict lappend leaves $column $net
  } elseif {$kind eq "branch"} {
    lappend stray {*}[lmap iterm $sinks {list $net $column $iterm}]
  }
}
foreach entry $stray {
  lassign $entry branch column iterm
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach net [dict get $leaves $column] {
    set driver [[[$net getFirstOutput] getInst] getBBox]
    lappend ranked [list [expr {abs([$driver xMin] - $x) + abs([$driver yMin] - $y)}] $net]
  }
  set target ""
  foreach candidate [lsort -real -index 0 $ranked] {
    set net [lindex $candidate 1]
    if {[span [concat [lindex [leaf_sinks $net] 1] [list $iterm]]] <= $max_leaf_span} {
      set target $net
      break
    }
  }
  if {$target ne ""} {
    $iterm disconnect
    $iterm connect $target
  } else {
    set target [add_leaf $branch $column [list $iterm]]
  }
  utl::info FLW 46 "[[$iterm getInst] getName] taken off branch [$branch getName] onto leaf [$target getName]"
}

# The clustering bounds a leaf's diameter only loosely, and a BUFx12 for
# 20 flops along 90 um of the spine gave 72 ps of slew at TT (top-r12). A
# leaf whose flops span more than max_leaf_span is split in two by x, and
# the far half gets a twin of the leaf buffer.
foreach round {1 2} {
  foreach net [lmap net [$block getNets] {expr {[string match clknet_*_htree_tap* [$net getName]] ? $net : [continue]}}] {
    lassign [leaf_sinks $net] kind sinks
    if {$kind ne "leaf" || [llength $sinks] < 2 || [span $sinks] <= $max_leaf_span} continue
    regexp {htree_tap(\d)$} [$net getName] -> column
    set driver [[$net getFirstOutput] getInst]
    set parent [[$driver findITerm $buffer_in] getNet]
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $sinks]
    set half [expr {[llength $sorted] / 2}]
    set before [span $sinks]
    set twin [add_leaf $parent $column [lrange $sorted $half end]]
    set xs {}
    set ys {}
    foreach iterm [lrange $sorted 0 $half-1] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    $driver setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    utl::info FLW 48 [format "%s split, %.1f um across, into %s and %s" [$net getName] $before \
      [$net getName] [$twin getName]]
  }
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf balance within each column
# ----------------------------------------------------------------------------

# The tree builder's clusters can leave a branch that feeds leaves along a
# long wire, and those leaves are late. A branch buffer given to a late leaf
# alone makes it early instead: in top-r19 clknet_leaf_25_htree_tap3 went
# from 22.7 ps after its column's mean to 19.5 ps before it, and its flops
# were the top's earliest, while the branch that it left,
# clkbuf_2_3__f_htree_tap3 (16 leaves over 129 um), still clocked the
# top's latest, 40.2 ps after them on the routed top. So each move below is
# timed once made and kept only if it narrows the spread of its column's
# flops by at least balance_gain; the delay lines then align the columns.
# The moves, for the leaf that holds the column's latest flop, are to hang
# it on an earlier branch of its column within balance_reach, or to give it
# a branch buffer of its own beside the one that feeds it; for the leaf that
# holds the earliest flop, to hang it on a later branch within reach.
# Placement estimates take every clock wire as M5, but in top-r19 a flop's
# offset from its column's mean at SS differed between the estimate after
# the tree and the routed layout by 2.4 to 3.9 ps (one standard deviation
# a column).
set port_groups [column_port_registers $column_x]

# Leaf nets of a column and the clock buffer nets that feed them
proc column_leaves {column} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*_htree_tap$column [$net getName]]} continue
    lassign [leaf_sinks $net] kind sinks
    if {$kind eq "leaf" && [llength $sinks]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc feeding_net {net} {
  [[[$net getFirstOutput] getInst] findITerm $::buffer_in] getNet
}

# Earliest and latest flop arrival at SS of a column, with the leaves that
# hold them, and the mean arrival of each leaf
proc column_spread {column} {
  set low 1e9
  set high -1e9
  set means [dict create]
  foreach net [column_leaves $column] {
    set times [lmap iterm [lindex [leaf_sinks $net] 1] {
      arrival_at [get_pins [[$iterm getInst] getName]/CLK] ss
    }]
    dict set means $net [mean $times]
    set net_low [tcl::mathfunc::min {*}$times]
    set net_high [tcl::mathfunc::max {*}$times]
    if {$net_low < $low} {
      set low $net_low
      set early $net
    }
    if {$net_high > $high} {
      set high $net_high
      set late $net
    }
  }
  list [expr {$high - $low}] $early $late $means
}

# Branch nets of a column with the mean arrival of their leaves and the
# location of their driver
proc column_branches {means} {
  set branches [dict create]
  dict for {net time} $means {
    dict lappend branches [[feeding_net $net] getName] $time
  }
  set found {}
  dict for {name times} $branches {
    set net [[ord::get_db_block] findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} continue
    lappend found [list $net [mean $times] [$driver getLocation]]
  }
  return $found
}

proc leaf_reach {leaf branch_location} {
  lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
  lassign $branch_location bx by
  expr {(abs($x - $bx) + abs($y - $by)) / double($::dbu)}
}

# Hang a leaf buffer's input on another net, and return the net it left
proc rehang {leaf net} {
  set input [[[$leaf getFirstOutput] getInst] findITerm $::buffer_in]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  return $old
}

# A branch buffer of its own for a leaf, beside the buffer that fed it
proc own_branch {leaf column} {
  set block [ord::get_db_block]
  set input [[[$leaf getFirstOutput] getInst] findITerm $::buffer_in]
  set branch [$input getNet]
  set upper [[$branch getFirstOutput] getInst]
  if {![string match clkbuf_* [$upper getName]]} {
    return ""
  }
  set grand [[$upper findITerm $::buffer_in] getNet]
  set name branch_extra${::branch_count}_htree_tap$column
  incr ::branch_count
  set inst [odb::dbInst_create $block $::spine_master clkbuf_$name]
  set feed [odb::dbNet_create $block clknet_$name]
  $feed setSigType CLOCK
  [$inst findITerm $::buffer_in] connect $grand
  [$inst findITerm $::buffer_out] connect $feed
  $input disconnect
  $input connect $feed
  set box [$upper getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  list $inst $feed $branch
}

proc undo_own_branch {leaf made} {
  lassign $made inst feed branch
  rehang $leaf $branch
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $feed
}

set balance_reach  60
set balance_gain   0.5
set balance_window 12
set balance_moves  20
set branch_count   0
set balanced 0
for {set column 0} {$column < 4} {incr column} {
  lassign [column_spread $column] spread early late means
  set start $spread
  for {set move 0} {$move < $balance_moves && $spread > $balance_window} {incr move} {
    set kept ""
    foreach {leaf side} [list $late late $early early] {
      set time [dict get $means $leaf]
      set current [feeding_net $leaf]
      # Branches that would move the leaf towards the column's middle,
      # the furthest first
      set candidates {}
      foreach branch [column_branches $means] {
        lassign $branch net branch_time location
        if {$net eq $current || [leaf_reach $leaf $location] > $balance_reach} continue
        if {($side eq "late" && $branch_time < $time) || ($side eq "early" && $branch_time > $time)} {
          lappend candidates [list $net [expr {abs($branch_time - $time)}]]
        }
      }
      foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 2] {
        set net [lindex $candidate 0]
        rehang $leaf $net
        estimate_parasitics -placement
        set result [column_spread $column]
        if {[lindex $result 0] <= $spread - $balance_gain} {
          set kept [format "%s moved from %s onto %s" [$leaf getName] [$current getName] [$net getName]]
          break
        }
        rehang $leaf $current
      }
      if {$kept eq "" && $side eq "late"} {
        set made [own_branch $leaf $column]
        if {$made ne ""} {
          estimate_parasitics -placement
          set result [column_spread $column]
          if {[lindex $result 0] <= $spread - $balance_gain} {
            set kept [format "%s given %s beside %s" [$leaf getName] [[lindex $made 0] getName] \
              [[[[lindex $made 2] getFirstOutput] getInst] getName]]
          } else {
            undo_own_branch $leaf $made
          }
        }
      }
      if {$kept ne ""} break
    }
    if {$kept eq ""} {
      estimate_parasitics -placement
      break
    }
    incr balanced
    utl::info FLW 49 [format "column %d: %s, flops spread %.1f ps, was %.1f" $column $kept [lindex $result 0] $spread]
    lassign $result spread early late means
  }
  utl::info FLW 50 [format "column %d: flops spread %.1f ps at SS (placement estimate), %.1f before balance" \
    $column $spread $start]
}
if {$balanced} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Delay lines against the lanes
# ----------------------------------------------------------------------------

# The lane's flops are clocked its own insertion after its clock pin. The
# port budgets count from the mean arrival at the port registers, which
# make up four fifths of the top's flops, so each column's chain is set
# until its port registers have the mean arrival of its lanes' flops.
# Whole buffers leave the column late by less than one of them, and the
# rest is taken off by swapping buffers of the line to SLVT.
set insertion [lane_insertion_ps $lane_report ss]
utl::info FLW 44 "lane flop insertion at SS $insertion ps ($lane_report)"

for {set pass 0} {$pass < $tune_passes} {incr pass} {
  set changed 0
  for {set column 0} {$column < 4} {incr column} {
    set offset [column_offset $column [lindex $port_groups $column] $insertion]
    set line [dict get $delay_lines $column]
    set stage [expr {[arrival_at [get_pins [[lindex $line 0] getName]/Y] ss] - \
                     [arrival_at [get_pins [[lindex $line 1] getName]/Y] ss]}]
    utl::info FLW 45 [format "pass %d column %d: %d delay buffers, %.1f ps a stage, port registers %+.1f ps from the lanes" \
      $pass $column [llength $line] $stage $offset]
    if {$offset < -2.0} {
      set count [expr {int(ceil(-$offset / $stage))}]
      for {set step 0} {$step < $count} {incr step} {
        add_delay $column
      }
      set changed 1
    } elseif {$offset > $stage && [llength $line] > 2} {
      set count [expr {min(int(floor($offset / $stage)), [llength $line] - 2)}]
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

for {set column 0} {$column < 4} {incr column} {
  lassign [trim_delay_line $column [lindex $port_groups $column] $insertion \
    $delay_buffer $fast_delay {estimate_parasitics -placement}] offset fast count
  utl::info FLW 47 [format "column %d: %d delay buffers, %d of them SLVT, port registers %+.1f ps from the lanes" \
    $column $count $fast $offset]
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
  set line [delay_line $column]
  set fast [llength [lmap inst $line {expr {[[$inst getMaster] getName] eq $fast_delay ? $inst : [continue]}}]]
  puts $out [format "column %d delay buffers %d (%d SLVT), port register mean less lane flop mean %+.1f ps" $column \
    [llength $line] $fast [column_offset $column [lindex $port_groups $column] $insertion]]
}
close $out
puts [exec cat $reports/4_2_htree.txt]
report_worst_slack -max
report_worst_slack -min

write_db $build/4_2_htree.odb
