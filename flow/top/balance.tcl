# ============================================================================
# balance.tcl : the top's delay lines against the lanes' flops, in flat
# timing at SS
# ============================================================================

# Flat timing counts the block's port budgets from a register near the mean
# clock arrival over every register, which the lanes' 62,664 flops set,
# while the top's own timing counts them from the mean of the top's flops.
# Where the two means differ, flat timing reads the top's input hold worse
# by that much and its input setup better, or the reverse. The tree stage
# matches each column's port registers to its lanes on placement
# estimates, and the routed, extracted top differs from them: top-r19's
# placement with the tree of commit 7263256 ended with the top's flops
# 8.4 ps after the lanes' at SS in flat timing, and flat hold missed by
# 0.4 ps at the top's input pbus_in[104]. This session reads the filled top
# and the final lane flat, as tests/flat/flat_sta.tcl does, and swaps the
# flavour of delay-line buffers (BUFx2, LVT and SLVT, one footprint and
# one set of pins) until each column's port registers are within half a
# swap of the mean of its two lanes' flops. A swap keeps every wire. The
# swaps are written as a patch that flow/top/eco_route.tcl applies without
# routing.

set top    $::env(TOP_BUILD)
set layout $::env(TOP_BALANCE_IN)
set lane   $::env(TOP_BALANCE_LANE)
set patch_file $top/$::env(TOP_BALANCE_PATCH)

set kit_dir $::env(FLOW_HOME)/platforms/asap7
source flow/common/kit.tcl

set slow_cell BUFx2_ASAP7_75t_L
set fast_cell BUFx2_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Flat design at SS
# ----------------------------------------------------------------------------

set missing {}
foreach path [list $top/$layout.v $top/$layout.spef $top/${layout}_columns.tcl \
                   $lane/pcl_lane_final.v $lane/6_final.spef] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "balance: missing [join $missing {, }]"
  exit 1
}

foreach lib [concat [kit_liberty LVT SS] [kit_liberty SLVT SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $lane/pcl_lane_final.v
read_verilog $top/$layout.v
link_design pcl
read_spef $top/$layout.spef
set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
foreach instance $lanes {
  read_spef -path $instance $lane/6_final.spef
}

set ::clock_tree_built 1
source constraints/pcl.sdc
foreach macro $macro_names {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

set balance_columns [dict create]
source $top/${layout}_columns.tcl

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Mean of the early and late rising arrival at a clock pin, in ps, as the
# SDC's reference register is chosen
proc arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    error "balance: no clk arrival at [get_full_name $pin]"
  }
  expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "balance: no pin $name in the flat netlist"
  }
  return $pin
}

# Every register's arrival, by owner: the top, or lane N
proc register_means {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    set owner [expr {[regexp {^u_lane(\d+)/} $name -> index] ? $index : "top"}]
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict lappend sums $owner $time
    dict lappend sums all $time
  }
  dict map {owner times} $sums { mean $times }
}

# The search is brought up to date first: a replaced cell leaves the
# arrivals of the paths through it stale until then
proc column_registers_mean {column} {
  sta::worst_slack_cmd max
  mean [lmap name [dict get $::balance_columns $column registers] {arrival_ps [pin_of $name/CLK]}]
}

proc column_offset {column} {
  set lanes [lmap index [dict get $::balance_columns $column lanes] {dict get $::lane_means $index}]
  expr {[column_registers_mean $column] - [mean $lanes]}
}

proc report_means {title} {
  set means [register_means]
  puts [format "balance %s: top flops %.1f ps, lane flops %.1f to %.1f ps, every register %.1f ps, top less every register %+.1f ps" \
    $title [dict get $means top] \
    [tcl::mathfunc::min {*}[lmap index {0 1 2 3 4 5 6 7} {dict get $means $index}]] \
    [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5 6 7} {dict get $means $index}]] \
    [dict get $means all] [expr {[dict get $means top] - [dict get $means all]}]]
  return $means
}

set ::lane_means [report_means "before"]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set slow [get_lib_cells */$slow_cell]
set fast [get_lib_cells */$fast_cell]
set swaps [dict create]

proc swap {name to} {
  replace_cell [get_cells $name] $to
}

for {set column 0} {$column < 4} {incr column} {
  set line [dict get $balance_columns $column delay_line]
  set offset [column_offset $column]
  set before $offset
  set step 5.0
  set made 0
  # Each pass swaps the buffer furthest down the line that has the other
  # flavour. A swap that overshoots is kept only if it leaves the column
  # nearer its lanes.
  for {set attempt 0} {$attempt < 2 * [llength $line]} {incr attempt} {
    if {abs($offset) <= $step / 2} break
    set from    [expr {$offset > 0 ? $slow_cell : $fast_cell}]
    set to_cell [expr {$offset > 0 ? $fast_cell : $slow_cell}]
    set to      [expr {$offset > 0 ? $fast : $slow}]
    set back    [expr {$offset > 0 ? $slow : $fast}]
    set cell ""
    foreach name [lreverse $line] {
      if {[get_property [get_cells $name] ref_name] eq $from} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} {
      puts [format "balance column %d: no %s left in the delay line, %+.1f ps from the lanes" $column $from $offset]
      break
    }
    swap $cell $to
    set previous $offset
    set offset [column_offset $column]
    if {abs($previous - $offset) > 0.5} {
      set step [expr {abs($previous - $offset)}]
    }
    if {$previous * $offset < 0 && abs($offset) > abs($previous)} {
      swap $cell $back
      set offset $previous
      break
    }
    if {[dict exists $swaps $cell]} {
      dict unset swaps $cell
    } else {
      dict set swaps $cell $to_cell
    }
    incr made
    if {$previous * $offset < 0} break
  }
  puts [format "balance column %d: %d delay buffers, %d swapped, port registers %+.1f to %+.1f ps from the lanes (%.1f ps a swap)" \
    $column [llength $line] $made $before $offset $step]
}

report_means "after"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch [open $patch_file.partial w]
puts $patch "# Balance patch of [file tail $top]/$layout.odb, written by flow/top/balance.tcl"
dict for {name master} $swaps {
  puts $patch [list eco_swap $name $master]
}
close $patch
file rename -force $patch_file.partial $patch_file
puts "balance: [dict size $swaps] swaps"
