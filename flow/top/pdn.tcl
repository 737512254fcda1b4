# ============================================================================
# pdn.tcl : supply mesh of the top and its lanes
# ============================================================================

read_db $::env(TOP_BUILD)/2_3_tapcell.odb
source flow/top/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channel grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 and M5 straps feed the top's own cells. M8 and M9 form
# the mesh over the whole die, and M6 and M7 stay free for signals.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6  -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6  -spacing 10.9  -pitch 25.0 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays above M6 break the cut spacing of the deck. The
# cut pitches are those that passed the V6 and V8 rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane brings its supply as M5 straps. Stacked vias join them to the
# M8 mesh above.
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $lane_masters] \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

write_db $build/2_4_pdn.odb
