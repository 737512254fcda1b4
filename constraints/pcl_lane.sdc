# ============================================================================
# pcl_lane.sdc : lane constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 833

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift is timed in its own mode. Holding the enable low here leaves
# the functional paths through the scan multiplexers and clock gates.
set_case_analysis 0 [get_ports scan_en]

source constraints/pcl_lane_common.sdc

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header registers of the top stand in the spine beside the lane's spine edge.
# They hang on another branch under the same column node, about 250 ps deep
# at SS on each side, so OCV and the top's own skew let header data arrive up
# to 50 ps before the lane's mean clock. The lane pads that hold itself.
set_input_delay {*}$outside -max 250 [get_ports hdr_*]
set_input_delay {*}$outside -min -50 [get_ports hdr_*]

# Result registers of the top stand in the spine and need their own setup
set_output_delay {*}$outside -max 300 [get_ports res_*]
set_output_delay {*}$outside -min 0   [get_ports res_*]

# Second register of the top reset chain, at the west end of the spine
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Ring from the previous lane or the decoder. The hop across the root split
# of the H-tree has no early margin, so input hold is padded inside the lane.
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_ready}]
set_input_delay {*}$outside -max 400 $ring_inputs
set_input_delay {*}$outside -min 0   $ring_inputs

# Ring to the next lane or the encoder
set ring_outputs [get_ports -filter "direction == output" {ring_out_* ring_in_ready}]
set_output_delay {*}$outside -max 400 $ring_outputs
set_output_delay {*}$outside -min 0   $ring_outputs

# Test ports. Of the half period inside the block, the lane takes 0.4 of
# the period and the top's wiring to its own pin the other 0.1.
set scan_outside [expr {0.6 * $period}]
set_input_delay  {*}$outside -max $scan_outside [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
