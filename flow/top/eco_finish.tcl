# ============================================================================
# eco_finish.tcl : flavour swaps for the top's last misses
# ============================================================================

set ::clock_tree_built 1
set eco_in $::env(TOP_ECO_IN)
set eco_patch $::env(TOP_ECO_PATCH)
read_db $::env(TOP_BUILD)/$eco_in.odb
source flow/top/corners.tcl
source flow/top/parasitics.tcl

foreach corner $corner_names {
  read_spef -corner $corner $build/$eco_in.spef
}
read_sdc $::env(TOP_SDC)
report_corner_slacks "before the finishing swaps"

set db    [ord::get_db]
set block [ord::get_db_block]

proc worst_slack_ps {scene path} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path]
}
proc worst_hold_ps {} {
  expr {min([worst_slack_ps ss min], [worst_slack_ps ff min])}
}

# Pins over their slew limit, from the checker's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

# Instances by name without escapes. The timer's pin names and the
# database's instance names escape a register's brackets differently
# (entry[0][110]_reg against entry\[0\]\[110\]_reg), and a lookup of the
# one in the other found no register: in top-r18 and top-r19 this step
# swapped none of the capture registers of its setup misses.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc inst_of_pin {pin_name} {
  set name [string map {\\ {}} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {![dict exists $::instances $name]} {
    return NULL
  }
  dict get $::instances $name
}

# The driver of the net on a pin, or NULL for a port
proc driver_of_pin {pin_name} {
  set inst [inst_of_pin $pin_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A swap keeps every wire, so this session times it exactly, and one that
# costs hold is taken back. The rounds' resizer runs without wire
# estimates on the extracted copy, so it could not see an output buffer
# 1.45 ps over the slew limit (top-r16, output2644 to scan_out[38]).
set hold_before  [worst_hold_ps]
set setup_before [worst_slack_ps ss max]
set slew_before  [sta::max_slew_violation_count]
set swaps [dict create]
set kept_back 0

proc try_swap {inst reason} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [dict exists $::swaps [$inst getName]]} {
    return 0
  }
  set twin [$::db findMaster [regsub {_L$} $master _SL]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  if {[worst_hold_ps] < min(0.0, $::hold_before)} {
    $inst swapMaster [$::db findMaster $master]
    incr ::kept_back
    return 0
  }
  dict set ::swaps [$inst getName] [$twin getName]
  puts "swapped [$inst getName] to [$twin getName] ($reason)"
  return 1
}

foreach pin_name [slew_violators] {
  set driver [driver_of_pin $pin_name]
  if {$driver ne "NULL"} {
    try_swap $driver "slew at $pin_name"
  }
}

# Capture registers of setup misses, and of endpoints within the margin
# by which two-corner sessions read below sign-off
set finish_margin 3
# The endpoints are named before any swap, since a swap frees the timer's
# paths (reading one afterwards crashed the session)
set endpoints {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $finish_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set inst [inst_of_pin $endpoint]
  if {$inst eq "NULL"} {
    if {[string first / $endpoint] >= 0} {
      error "finishing swaps: no instance in the database for the endpoint $endpoint"
    }
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    try_swap $inst "setup at $endpoint"
  }
}

# The lane's views give its scan outputs up to 215 ps less delay than the
# lane's own timing (scan_out[22]: 305.5 ps from u_lane0/clk in the view,
# 519.7 ps in flat timing, top-r16), so this session cannot judge the scan
# outputs' paths, and flat timing missed setup on scan_out[22] by 7.1 ps.
# Every buffer that drives a scan output port is swapped.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      try_swap [$iterm getInst] "drives [$bterm getName]"
    }
  }
}

puts [format "finishing swaps: %d made, %d taken back for hold; setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew misses %d to %d" \
  [dict size $swaps] $kept_back $setup_before [worst_slack_ps ss max] $hold_before [worst_hold_ps] \
  $slew_before [sta::max_slew_violation_count]]
report_corner_slacks "after the finishing swaps"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch [open $build/$eco_patch.partial w]
puts $patch "# Finishing patch of [file tail $build]/$eco_in.odb, applied by flow/top/eco_route.tcl"
dict for {name master} $swaps {
  puts $patch [list eco_swap $name $master]
}
close $patch
file rename -force $build/$eco_patch.partial $build/$eco_patch
