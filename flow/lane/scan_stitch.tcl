# ============================================================================
# scan_stitch.tcl : lane scan chains from scan_in to scan_out
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/common/scan_stitch.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
open_stage $build/3_place.odb $::env(LANE_SDC)

# Chain count from the RTL package, which sizes the scan ports
set package [open rtl/pcl_pkg.sv]
regexp {LANE_SCAN_CHAINS\s*=\s*(\d+)} [read $package] -> chain_count
close $package

set lengths [stitch_scan_chains $chain_count $build/scan_chains.txt]
puts "scan chains: [llength $lengths], flops [tcl::mathop::+ {*}$lengths], longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
if {[tcl::mathfunc::max {*}$lengths] > $lane_scan_chain_limit} {
  error "scan stitch: a chain is longer than $lane_scan_chain_limit flops"
}

# Only the new input buffers move
detailed_placement
global_connect
check_placement -verbose

write_stage $build/4_1_scan_stitch.odb
