# ============================================================================
# pcl.sdc : functional mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# scan_en is held low in functional operation. Shift and capture through the
# scan inputs are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

# The top holds no kit macro, and the lanes have views at every corner, so
# the 10% derate for typical-only views does not apply at this level.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Headers, north edge
set_input_delay  {*}$outside -max 330 [get_ports hdr_*]
set_input_delay  {*}$outside -min 0   [get_ports hdr_*]

# Results, south edge
set_output_delay {*}$outside -max 420 [get_ports res_*]
set_output_delay {*}$outside -min 0   [get_ports res_*]

# Packet buffer bus, west to east
set_input_delay  {*}$outside -max 375 [get_ports pbus_in*]
set_input_delay  {*}$outside -min 0   [get_ports pbus_in*]
set_output_delay {*}$outside -max 375 [get_ports pbus_out*]
set_output_delay {*}$outside -min 0   [get_ports pbus_out*]

# Configuration streams, west edge
set cfg_inputs  [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_input_delay  {*}$outside -max 450 $cfg_inputs
set_input_delay  {*}$outside -min 0   $cfg_inputs
set_output_delay {*}$outside -max 450 $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# Reset, west edge
set_input_delay  {*}$outside -max 450 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan ports, half a period each way, which the limits set as the least
# budget. Of the half period inside, the lane's scan path takes 0.4 of the
# period, so the top's port buffer and its wire across the lane must fit in
# the remaining 0.1.
set scan_budget [expr {0.5 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
