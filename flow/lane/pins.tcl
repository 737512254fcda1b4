# ============================================================================
# pins.tcl : lane pin regions taken from the placed macros
# ============================================================================

proc lane_macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "pins: no macro matches $pattern"
}

proc top_region {x1 x2} {
  format "top:%.3f-%.3f" $x1 $x2
}

# Spine edge, west to east: scan inputs over the banks, results over their
# channel, source fields, shared fields, destination fields, scan outputs.
# Ring pins stand next to the spine corner, above the macros at the edges.
proc constrain_lane_pins {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ux [expr {double([$core xMax]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]

  lassign [lane_macro_box u_final_bank0*] - - bank0_east bank0_top
  lassign [lane_macro_box u_final_bank1*] bank1_west - bank1_east
  lassign [lane_macro_box u_pp_ram*] pp_west
  lassign [lane_macro_box u_ap_ram*] - - - ap_top
  lassign [lane_macro_box u_src_addr*u_level8*] - - center
  set shared_half 6.0

  set_io_pin_constraint -region [top_region $core_lx $bank0_east] \
    -pin_names {scan_in*}
  set_io_pin_constraint -region [top_region $bank0_east $bank1_west] \
    -pin_names {res_*}
  set_io_pin_constraint -region [top_region $bank1_east [expr {$center - $shared_half}]] \
    -pin_names {hdr_src_*}
  set_io_pin_constraint -region [top_region [expr {$center - $shared_half}] [expr {$center + $shared_half}]] \
    -pin_names {clk rst_n scan_en hdr_valid hdr_proto* hdr_tag*}
  set_io_pin_constraint -region [top_region [expr {$center + $shared_half}] $pp_west] \
    -pin_names {hdr_dst_*}
  set_io_pin_constraint -region [top_region $pp_west $core_ux] \
    -pin_names {scan_out*}

  set edge_macro_top [expr {max($bank0_top, $ap_top)}]
  set ring_low [expr {max($core_uy - $::lane_ring_reach, $edge_macro_top + $::lane_macro_halo)}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $ring_low $core_uy] \
    -pin_names {ring_in_*}
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $ring_low $core_uy] \
    -pin_names {ring_out_*}
}
