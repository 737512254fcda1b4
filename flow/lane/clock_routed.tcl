# ============================================================================
# clock_routed.tcl : clock insertion of the routed lane, one corner
# ============================================================================

source flow/common/open.tcl
source flow/common/session.tcl

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)

# The top adds this insertion to its own arrival at the lane's clk pin, so
# the pin is driven here as a column node of the top's H-tree drives it:
# with no driving cell, whose delay the tap arrival already holds, and
# with the transition that gives the lane's first clock buffers the slew
# that flat timing of top-r19 with lane-r23 read there (56 ps at SS, 48 ps
# at FF; the lane's own wire from its pin adds about 21 ps). Counted with
# the lane SDC's driving cell, the report gave the flops 15 ps more at SS
# and 5 ps more at FF than flat timing read from the taps (250.4 against
# 235.5 ps at SS), and the top's delay lines, matched to it, clocked the
# top's flops 8.4 ps after the lanes' at SS in flat timing. Counted so, it
# gives 236.8 ps at SS and 145.8 ps at FF (flat: 235.5 and 145.0 ps). A
# transition is one figure for every corner of a session, so each corner
# has a session of its own.
set pin_transition {ss 35 ff 27}

set ::clock_tree_built 1
read_corner_liberty [list $corner]
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::lane_timing_model 1
read_sdc $::env(LANE_SDC)
set_input_transition [dict get $pin_transition $corner] [get_ports clk]

# Arrivals are searched once. The shared measure asks for the worst slack
# before each pin, and in this session every such call went through all
# endpoints again (over ten minutes for the lane's sinks).
sta::worst_slack_cmd max
proc clock_arrival_ps {pin} {
  set found {}
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $arrivals] {
    dict for {corner seconds} [dict get $arrivals $clock] {
      dict set found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}
report_clock_sinks $build/reports/routed_clock_$corner.txt [list $corner]
