# ============================================================================
# settings.tcl : lane floorplan and placement targets
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lane_utilization     0.53
set lane_utilization_tol 0.01

# Cell area gained from the synthesized netlist to the repaired placement,
# apart from the scan swap, which is counted exactly from the flop masters.
# Run lane-r5 measured 1.080.
set lane_area_growth     1.08

# Width over height of the first estimate (184 x 102 um)
set lane_aspect          [expr {184.0 / 102.0}]

# Core of the outline fixed at RTL freeze (runs lane-r16 and top-r9). The
# floorplan still derives the size that the netlist asks for and reports it.
set lane_core_size       {197.856 108.000}

# Empty margin between core and die for the edge pins. A multiple of
# 2.16 um keeps rows, sites and M4 tracks on one grid.
set lane_core_margin     2.16

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Keep-out around every macro, in rows and for placement
set lane_macro_halo      2.16

# Channel between the macros of a facing pair. Its rows must stay at least
# 14 um wide beside the halos, or tapcell leaves them without taps.
set lane_channel_width   19.008

# Depth of the soft blockage at the spine end of each channel
set lane_mouth_depth     10.8

# Instance pattern, master pattern and orientation of each macro
set lane_macro_orient {
  u_final_bank0*       fakeram_256x128      MY
  u_final_bank1*       fakeram_256x128      R0
  u_pp_ram*            fakeram_256x64       MY
  u_ap_ram*            fakeram_256x128      R0
  u_src_addr*u_level6* fakeregfile_32x46    MY
  u_src_addr*u_level7* fakeregfile_64x64    MY
  u_src_addr*u_level8* fakeregfile_128x64   R0
  u_dst_addr*u_level6* fakeregfile_32x46    R0
  u_dst_addr*u_level7* fakeregfile_64x64    R0
  u_dst_addr*u_level8* fakeregfile_128x64   MY
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set lane_spine_layer     M5
set lane_ring_layer      M4

# Ring pins stand within this distance of the spine corner
set lane_ring_reach      18.0

set lane_min_layer       M2
set lane_max_layer       M5

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set lane_place_density   0.62
set lane_slvt_limit      0.28
