# ============================================================================
# eco_finish.tcl : capture registers of the last setup misses to SLVT
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build   $::env(LANE_BUILD)
set eco_in  $::env(LANE_ECO_IN)
set eco_out $::env(LANE_ECO_OUT)
set ::clock_tree_built 1
read_corner_liberty {ss ff}
read_db $build/$eco_in.odb
source $kit_dir/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_in.spef
}
read_sdc $::env(LANE_SDC)
report_corner_slacks "before the register swaps"

set db    [ord::get_db]
set block [ord::get_db_block]

proc worst_slack_ps {scene path} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path]
}
proc worst_hold_ps {} {
  expr {min([worst_slack_ps ss min], [worst_slack_ps ff min])}
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The ECO's rounds swap and buffer the logic of a path, but not its capture
# register. Where every cell of the path is SLVT already, an SLVT register
# takes about 5 ps less setup time at SS. A swap keeps every wire, so this
# session times it exactly, and a swap that costs hold is taken back.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set setup_before [worst_slack_ps ss max]
set hold_before  [worst_hold_ps]
set swapped 0
set kept_back 0
# Sessions with both corners read up to 0.7 ps below sign-off's one-corner
# figure (lane-r21), so endpoints within a small margin are swapped too
set finish_margin 3
set endpoints {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $finish_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach pin_name $endpoints {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {![dict exists $instances $inst_name]} continue
  set inst [dict get $instances $inst_name]
  set master [[$inst getMaster] getName]
  if {![string match SDFH*_ASAP7_75t_L $master]} continue

  set twin [$db findMaster [regsub {_L$} $master _SL]]
  $inst swapMaster $twin
  if {[worst_hold_ps] < min(0.0, $hold_before)} {
    $inst swapMaster [$db findMaster $master]
    incr kept_back
    continue
  }
  puts "swapped $inst_name to [$twin getName]"
  incr swapped
}
puts [format "register swaps: %d made, %d taken back for hold; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $swapped $kept_back $setup_before [worst_slack_ps ss max] $hold_before [worst_hold_ps]]
report_corner_slacks "after the register swaps"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

check_placement -verbose
write_stage $build/$eco_out.odb
write_def $build/$eco_out.def
write_verilog $build/$eco_out.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$eco_out.spef
