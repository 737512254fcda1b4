# ============================================================================
# corners.tcl : slow and fast views for the top's back end
# ============================================================================

source flow/common/kit.tcl

set platform $kit_dir
set build    $::env(TOP_BUILD)

set_thread_count 4
source $platform/liberty_suppressions.tcl

# Each corner reads the kit's LVT and SLVT cells and the lane's own view of
# that corner. The session's corners are named as the lane views are.
set corner_names {}
foreach {corner kit_corner} {ss SS ff FF} {
  if {[info exists ::env(LANE_LIB_[string toupper $corner])]} {
    lappend corner_names $corner
    dict set corner_kit $corner $kit_corner
  }
}
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [concat [kit_liberty LVT [dict get $corner_kit $corner]] [kit_liberty SLVT [dict get $corner_kit $corner]]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(LANE_LIB_[string toupper $corner])
}

# Scan enable freed for buffering and hold, as in the placement stages
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $body
  set_case_analysis 0 [get_ports scan_en]
}

# Worst setup and hold slack and setup TNS of every corner, in ps
proc report_corner_slacks {title} {
  puts "slack $title"
  foreach name [sta::get_scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Nets in the combinational cone of the ports that match the patterns
proc input_cone {patterns} {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  get_nets [dict keys $found]
}

# Hold repair in two passes, with scan enable freed. The inputs need about
# 40 ps each at FF, and the kit's hold cells give twice the delay of a
# BUFx2 for their area. They are three times slower at SS than at FF
# (HB4xp67 100 ps against 30 ps), which the resizer's setup guard does not
# foresee, so the cones of the configuration and reset inputs, whose setup
# slack is small, are kept from them and mended with BUFx2 cells after.
# The nets between the pins and their port buffers cross the lanes, and a
# hold cell there drove the rest of the crossing (250 ps at SS in the
# top-r7 ECO), so they are kept from both passes.
proc repair_hold_two_passes {hold_margin setup_margin} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "clk" && [$bterm getNet] ne "NULL"} {
      lappend port_nets [[$bterm getNet] getName]
    }
  }
  set port_nets [get_nets $port_nets]
  set tight_nets [input_cone {cfg_in_* cfg_out_ready rst_n}]
  set hold_cells [get_lib_cells */HB*xp67*]
  set_dont_touch $port_nets
  set_dont_touch $tight_nets
  unset_dont_use $hold_cells
  with_scan_enable_free {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
  }
  unset_dont_touch $tight_nets
  set_dont_use $hold_cells
  with_scan_enable_free {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
  }
  unset_dont_touch $port_nets
}
