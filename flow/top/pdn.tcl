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

# Rails on M1 and M2 and M5 straps feed the top's own cells. M6 and M7
# straps carry the supply up to the M8 and M9 mesh over the whole die.
# The lanes draw 72.3 mW each, 3.2 W/mm2 over their area, so M8 and M9
# are as dense as the wide-metal spacing allows (2.0 um at the maximum
# width on M8, 1.5 um on M9), and each bump pad covers three M9 straps
# of its rail.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# An M6 strap along a lane's spine edge takes the router's access to the
# lane pins there (35 violations in top-r8), and one on the spine's center
# line takes the H-tree's track. The straps alternate every half pitch, so
# they are centred, modulo the half pitch, where they keep the most room
# from both edges and the center line.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set spine_y0 [[$block getDieArea] yMin]
set spine_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    } else {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    }
  }
}
set m6_pitch 10.8
set half     [expr {round($m6_pitch / 2 * $dbu)}]
set lines    [lmap y [list $spine_y0 $spine_y1 [expr {($spine_y0 + $spine_y1) / 2}]] {
  expr {($y - $core_y) % $half}
}]
set m6_center 0
set best_room -1
for {set at 0} {$at < $half} {incr at 4} {
  set room $half
  foreach line $lines {
    set apart [expr {abs($at - $line)}]
    set room  [expr {min($room, $apart, $half - $apart)}]
  }
  if {$room > $best_room} {
    set best_room $room
    set m6_center $at
  }
}
set m6_offset [expr {double($m6_center) / $dbu}]
utl::info FLW 12 [format "M6 straps %.3f um above the core edge, modulo %.1f um, %.3f um from the spine's edges and center" \
  $m6_offset [expr {$m6_pitch / 2}] [expr {double($best_room) / $dbu}]]

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.5   -spacing 1.0   -pitch 5.0  -offset 4.0

# A stack straight from M5 to M8 leaves M6 and M7 pads as tall as the M8
# strap, 1.6 um against the 0.64 um that M6.W.2 allows. Each step now joins
# two straps that cross, so every pad is as small as the crossing. The
# widths of 0.288 and 0.544 um are odd multiples of the M6 and M7 minimum.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays above M5 break the cut spacing of the deck. The
# cut pitches are those that passed the V5 to V8 rules.
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane brings its supply as M5 straps, which the lanes' own M6 and
# M7 straps cross. M7 is twice as dense over the lanes as over the spine.
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $lane_masters] \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid lanes -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8   -offset 53.316
add_pdn_stripe  -grid lanes -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4    -offset 1.0

# Sign-off's solver draws a hardened block's current at the middle of each
# of its supply pin shapes, which is the lane's center line. A pair of M6
# straps on that line, 0.288 um either side of it, takes the current
# straight up. Fed only at the regular straps, the current ran 3 to 8 um
# along the 0.12 um M5 pins first, 10 mV of the 33 mV that the old grid
# dropped at the lanes.
add_pdn_stripe  -grid lanes -layer M6 -width 0.288 -spacing 0.288 -pitch 112.32 -offset 55.728 \
  -number_of_straps 1

add_pdn_connect -grid lanes -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
source flow/top/grid_slivers.tcl
remove_sliver_vias

write_db $build/2_4_pdn.odb
