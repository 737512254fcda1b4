# ============================================================================
# flat_sta.tcl : flat timing of the top and its lanes
# ============================================================================

# One mode and one corner a session, as sign-off times them. Setup is
# judged at SS, hold at SS and FF.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top    $::env(FLAT_TOP)
set lane   $::env(FLAT_LANE)

set kit_dir $::env(FLOW_HOME)/platforms/asap7
source flow/common/kit.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist  $top/pcl_final.v
set top_spef     $top/6_final.spef
set lane_netlist $lane/pcl_lane_final.v
set lane_spef    [lindex [lsort [glob -nocomplain $lane/*$corner*.spef $lane/6_final.spef]] 0]
set missing {}
foreach {item path} [list "top netlist" $top_netlist "top SPEF" $top_spef \
                          "lane netlist" $lane_netlist "lane SPEF" $lane_spef] {
  if {$path eq "" || ![file exists $path]} {
    lappend missing "$item ($path)"
  }
}
if {[llength $missing]} {
  puts "FAIL flat $mode $corner: missing [join $missing {, }]"
  exit 1
}

set kit_corner [string toupper $corner]
foreach lib [concat [kit_liberty LVT $kit_corner] [kit_liberty SLVT $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pcl

read_spef $top_spef
set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
foreach instance $lanes {
  read_spef -path $instance $lane_spef
}
puts "flat $mode $corner: [llength [get_cells -hierarchical *]] cells, lanes [llength $lanes], $top_spef, $lane_spef"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$mode eq "func"} {
  source constraints/pcl.sdc
} else {
  source constraints/pcl_shift.sdc
}

# The lanes' macros have a typical view only, so they carry the 10% derate
# of the lane's own constraints here too.
foreach macro $macro_names {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set reports $top/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_hold.rpt

# ----------------------------------------------------------------------------
# Configuration ring hops
# ----------------------------------------------------------------------------

# Each hop runs from one lane's ring outputs into the next lane's ring
# inputs, and its ready flows back. The two lanes hang on different taps,
# so only the clock above the taps is shared.
set hops [open $reports/flat_${mode}_${corner}_ring_hops.txt w]
puts $hops [format "%-20s %-8s %10s  %s" "hop" "signal" "hold (ps)" "path"]
for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
  set from [lindex $lanes $index]
  set to   [lindex $lanes [expr {$index + 1}]]
  foreach {signal pins} [list forward "$to/ring_in_*" ready "$from/ring_out_ready"] {
    set through [get_pins $pins]
    if {$signal eq "forward"} {
      set through [lsearch -all -inline -not -glob [lmap pin $through {get_full_name $pin}] *ring_in_ready]
    }
    set paths [sta::find_timing_paths -path_delay min -through [get_pins $through] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "FAIL flat $mode $corner: no timed path for ring hop $from to $to ($signal)"
      exit 1
    }
    set path [lindex $paths 0]
    # The path's pins run from the endpoint back to the clock port, and the
    # first clock pin on the way is the launching register's
    set names [lmap pin [[$path path] pins] {get_full_name $pin}]
    set launch [lindex $names [lsearch -glob $names */CLK]]
    puts $hops [format "%-20s %-8s %10.1f  %s to %s" "$from > $to" $signal \
      [sta::time_sta_ui [$path slack]] $launch [lindex $names 0]]
  }
}
close $hops

# ----------------------------------------------------------------------------
# Lane port groups
# ----------------------------------------------------------------------------

# Worst slack through each port group of the lanes, all eight together.
# These are the figures of the hand-off's port budget table. A group that
# has no timed path in this mode is written as such.
set groups {
  hdr_*          in
  res_*          out
  rst_n          in
  ring_in_*      in
  ring_out_ready in
  ring_out_*     out
  ring_in_ready  out
  scan_en        in
  scan_in*       in
  scan_out*      out
}
set ports [open $reports/flat_${mode}_${corner}_lane_ports.txt w]
puts $ports [format "%-16s %-4s %12s %12s  %s" "ports" "dir" "setup (ps)" "hold (ps)" "worst hold path"]
foreach {group direction} $groups {
  set pins {}
  foreach pin [get_pins u_lane*/$group] {
    if {[get_property $pin direction] eq "${direction}put"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "FAIL flat $mode $corner: no lane pin matches $group"
    exit 1
  }
  set slacks {}
  set where "-"
  foreach path_delay {max min} {
    set paths [sta::find_timing_paths -path_delay $path_delay -through $pins \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend slacks "untimed"
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format %.1f [sta::time_sta_ui [$path slack]]]
    if {$path_delay eq "min"} {
      set where [get_full_name [[$path path] pin]]
    }
  }
  puts $ports [format "%-16s %-4s %12s %12s  %s" $group $direction {*}$slacks $where]
}
close $ports

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set failures 0
if {$corner eq "ss"} {
  set passed [expr {$setup_wns >= 0}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] flat $mode $corner setup: WNS [format %.1f $setup_wns] ps"
  incr failures [expr {!$passed}]
}
set passed [expr {$hold_wns >= 0}]
puts "[expr {$passed ? "PASS" : "FAIL"}] flat $mode $corner hold: WNS [format %.1f $hold_wns] ps"
incr failures [expr {!$passed}]
exit [expr {$failures ? 1 : 0}]
