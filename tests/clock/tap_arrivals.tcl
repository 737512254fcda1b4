# ============================================================================
# tap_arrivals.tcl : lane and spine clock tap arrivals at one corner
# ============================================================================

# One corner a session, TT included. The lanes enter by their timing view
# at that corner, as in the clock report.
set corner     $::env(CLOCK_CORNER)
set kit_corner [string toupper $corner]
source flow/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl
set_thread_count 4

foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner]] {
  read_liberty $lib
}
read_liberty $::env(LANE_LIB)
read_db $::env(TOP_ODB)

set ::clock_tree_built 1
source flow/top/clock.tcl
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set build [file dirname $::env(TOP_ODB)]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timer uses extracted parasitics only once they are read back from SPEF
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $reports/tap_arrivals_$corner.spef
read_spef $reports/tap_arrivals_$corner.spef

# ----------------------------------------------------------------------------
# Lane taps
# ----------------------------------------------------------------------------

set out [open $reports/tap_arrivals_$corner.txt w]
lassign [lane_columns] lanes column_x
foreach index [lsort -integer [dict keys $lanes]] {
  set time [arrival_at [get_pins u_lane$index/clk] $corner]
  if {$time eq ""} {
    puts "FAIL $corner taps: no clock arrival at u_lane$index/clk"
    exit 1
  }
  puts $out [format "lane u_lane%d %.1f" $index $time]
}

# ----------------------------------------------------------------------------
# Spine taps
# ----------------------------------------------------------------------------

# Each column's tap is the output of the last buffer of its delay line,
# which drives the spine tree of the top's flops in that column.
set groups [column_flops $column_x]
for {set column 0} {$column < [llength $column_x]} {incr column} {
  set net [$block findNet htree_tap$column]
  if {$net eq "NULL"} {
    puts "FAIL $corner taps: no net htree_tap$column"
    exit 1
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    puts "FAIL $corner taps: htree_tap$column has no driver"
    exit 1
  }
  set time  [arrival_at [get_pins $driver] $corner]
  set flops [lmap inst [lindex $groups $column] {arrival_at [get_pins [$inst getName]/CLK] $corner}]
  if {$time eq "" || ![llength $flops]} {
    puts "FAIL $corner taps: no clock arrival at $driver or its column's flops"
    exit 1
  }
  puts $out [format "spine htree_tap%d %.1f %d %.1f %.1f %.1f" $column $time [llength $flops] \
    [tcl::mathfunc::min {*}$flops] [mean $flops] [tcl::mathfunc::max {*}$flops]]
}
close $out
puts "PASS $corner taps: written to $reports/tap_arrivals_$corner.txt"
