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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# A register file draws about 9 mA from M4 pin rails 0.096 um wide. With
# one core strap of each net across a 6 um macro, a single cut a rail fed
# it, and the level-6 register file dropped 2.1% (run lane-r17). Straps at
# a third of the core pitch give each rail three cuts and a third of the
# run along M4.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $lane_macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Macro straps as block pins
# ----------------------------------------------------------------------------

# pdngen makes pins of the core grid's straps only, and the macro grid's
# straps end at the halo, so they are added to the supply pins here
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set bpin [odb::dbBPin_create $bterm]
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {[dict exists $pinned $rect]} continue
      odb::dbBox_create $bpin [$wire getTechLayer] {*}$rect
      incr added
    }
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: $added macro straps added to the pins"
}

write_stage $build/2_3_pdn.odb
