# ============================================================================
# check_opens.tcl : open nets of a routed top, from its own extraction
# ============================================================================

# Reads the layout TOP_CHECK_IN (.odb and .spef) at the slow corner and
# lists its open nets (flow/top/open_nets.tcl). With none, the session ends
# normally. Otherwise it writes TOP_CHECK_PATCH, which gives each open net
# to flow/top/eco_route.tcl to be routed again, and exits with code 3.

set ::clock_tree_built 1
set layout $::env(TOP_CHECK_IN)
read_db $::env(TOP_BUILD)/$layout.odb
# One corner serves: only the wires' reach is judged
unset -nocomplain ::env(LANE_LIB_FF)
source flow/top/corners.tcl
source flow/top/open_nets.tcl

read_spef $build/$layout.spef
set names [open_nets]
if {![llength $names]} {
  puts "no open net in $layout"
  exit 0
}
set patch [open $build/$::env(TOP_CHECK_PATCH).partial w]
puts $patch "# Open nets of [file tail $build]/$layout.odb, written by flow/top/check_opens.tcl"
foreach name $names {
  puts "open net in $layout: $name"
  puts $patch [list eco_reroute $name]
}
close $patch
file rename -force $build/$::env(TOP_CHECK_PATCH).partial $build/$::env(TOP_CHECK_PATCH)
exit 3
