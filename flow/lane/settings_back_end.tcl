# ============================================================================
# settings_back_end.tcl : lane targets from scan stitching to views
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set lane_scan_chain_limit         400

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One buffer size on M4 and M5, estimated as M5
set lane_clock_buffer             BUFx12_ASAP7_75t_L
set lane_clock_layer              M5
set lane_clock_min_layer          M4
# Leaf clusters of 36 sinks over 60 um left up to 57 ps of wire from a leaf
# buffer to its flops at FF (run lane-r14), most of the flops' spread
set lane_clock_cluster_size       20
set lane_clock_cluster_diameter   25

# A clock wire that would run round a macro for more than this (um) is
# split, and its far sinks are fed from this far above the macro's halo
set lane_clock_detour_limit       10.0
set lane_clock_mouth_rise         1.0

# Branches and leaves are balanced to within these (ps) of the flops' mean
# at SS. A branch is fed again from a tree net in the window around the
# arrival that it needs, unless its clock pin then exceeds the slew limit
# (ps at SS), and an early leaf gets a delay buffer.
set lane_branch_tolerance         8
set lane_branch_window            20
set lane_branch_reach             80
set lane_branch_passes            6
set lane_branch_slew_limit        45
set lane_leaf_delay_tolerance     10
set lane_leaf_delay_buffer        BUFx2_ASAP7_75t_L
# Two passes left 140 of 888 leaves still early in the second (lane-r20),
# and the ring output registers among them 21 ps before the flops' mean at
# SS, which cost setup from ring_out_ready against the mean-referenced
# budget
set lane_leaf_delay_passes        4

# The macros are clocked early by this much (ps) at SS, and by the same
# share of the flops' insertion at FF, so that the rest of their 50 ps hold
# is padded at their inputs. The specification allows up to 40 ps.
set lane_macro_clock_offset       25
set lane_macro_clock_window       12
set lane_macro_clock_buffer       BUFx12_ASAP7_75t_L
set lane_macro_clock_clearance    1.0
set lane_macro_clock_buffer_delay 90
set lane_macro_clock_reach        80
set lane_macro_clock_tolerance    8
set lane_macro_clock_passes       6

# Feed buffer sizes tried for each macro, the first while feeds are chosen
set lane_macro_feed_buffers {
  BUFx8_ASAP7_75t_L
  BUFx4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, on top of the 10 ps hold uncertainty. Chain links from QN
# to SI within one clock leaf have 10 to 17 ps of hold slack at FF, and a
# hold margin of 10 padded 4,234 of them (9.4% of the cell area, run
# lane-r6). The scan enable's delay chain keeps the larger margin.
set lane_setup_margin             10
set lane_hold_margin              4

# Margin of the last hold repair at global route. The detailed route took
# 4.9 to 13.3 ps of hold from scan links at FF (lane-r18 to lane-r20), and
# a margin of 10 in lane-r20 still lost 13.3 ps there while it took the
# hold buffers from 5.12% to 9.27% of the cell area, so the margin is 4.
set lane_route_hold_margin        4
set lane_enable_hold_margin       10
# Extra hold margin (ps) on the scan inputs' paths at the last repair at
# global route. Their delay chains stand in the crowded rows by the port
# edge, where the detailed route took 17 ps of hold from scan_in[23] to
# final_select[0]_reg/SI (lane-r20), and the ECO's hold buffers there did
# not route.
set lane_scan_in_hold_extra       15
set lane_hold_share_limit         0.08

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set lane_route_threads            8
set lane_route_iterations         30
set lane_fill_cells               {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Global route capacity kept back for the detailed router. With 0.40 on
# M2 the router was still overflowing after 30 extra rounds (run lane-r8).
set lane_route_adjustment {
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
}
