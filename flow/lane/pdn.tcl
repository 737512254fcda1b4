# ============================================================================
# pdn.tcl : lane power grid with M5 straps as block pins
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl

set build $::env(LANE_BUILD)
open_stage $build/2_2_tapcell.odb $::env(LANE_SDC)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The top joins the M5 straps from above, so they are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# A register file draws about 9 mA from M4 pin rails 0.096 um wide, and
# with straps 5.4 um apart the 6 um wide level-6 register file had one strap
# of each net to feed every rail along up to 2.2 um of M4, which dropped
# 2.1% (run lane-r17). Straps at 2.7 um cross it two or three times. Straps
# of a macro grid of their own left islands that the grid check found cut
# off (run lane-r19), so the core straps run on over the macros.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' M4 rails take vias from the core straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $lane_macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_stage $build/2_3_pdn.odb
