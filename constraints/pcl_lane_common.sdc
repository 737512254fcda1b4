# ============================================================================
# pcl_lane_common.sdc : lane drivers, loads and derates of every mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

# A timing model written from this file must leave the clock driver and the
# port load out. write_timing_model adds the clock driver to every arc, and
# with SPEF it adds the top's load to arrivals that already hold this one.
if {![info exists ::lane_timing_model] || !$::lane_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_load 10 [all_outputs]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]
