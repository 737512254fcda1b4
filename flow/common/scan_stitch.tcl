# ============================================================================
# scan_stitch.tcl : scan chains stitched by flop location
# ============================================================================

# A netlist with bus ports names the bit scan_in[3]; one whose ports were
# split into bits names it scan_in\[3\]. Either is found.
proc scan_port_name {base bit} {
  set block [ord::get_db_block]
  foreach name [list [format {%s[%d]} $base $bit] [format {%s\[%d\]} $base $bit]] {
    if {[$block findBTerm $name] ne "NULL"} {
      return $name
    }
  }
  error "scan stitch: no port $base\[$bit\]"
}

# The flops are cut into horizontal bands of equal count, one a chain, from
# the spine edge down. Each band is walked west to east, from its scan_in
# pin to its scan_out pin. SDFHx1 has only QN, so every stage inverts.
proc stitch_scan_chains {chain_count order_path} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [lindex $::buffer_cell 0]]
  lassign [lrange $::buffer_cell 1 2] buffer_in buffer_out

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [center_of_box [$inst getBBox]] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan stitch: $total flops for $chain_count chains"
  }

  set order [open $order_path w]
  puts $order "# chain position flop (QN drives the next SI, so each stage inverts)"
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chain_count}]
    set band [lsort -integer -increasing -index 1 [lrange $flops $start [expr {$stop - 1}]]]
    set start $stop
    lappend lengths [llength $band]

    # Input buffer at the scan_in pin
    set in_term [$block findBTerm [scan_port_name scan_in $chain]]
    set in_net [$in_term getNet]
    set in_box [lindex [$in_term getBPins] 0]
    set in_box [$in_box getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set chain_net [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm $buffer_in] connect $in_net
    [$buffer findITerm $buffer_out] connect $chain_net
    $buffer setLocation [$in_box xMin] [expr {[$in_box yMin] - 2 * [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED

    set previous $chain_net
    set position 0
    foreach entry $band {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }

    # The scan_out port buffer is fed by a tie cell until now
    set out_net [[$block findBTerm [scan_port_name scan_out $chain]] getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] has no port buffer"
    }
    set driver_in [$driver findITerm $buffer_in]
    set tie_net [$driver_in getNet]
    $driver_in disconnect
    $driver_in connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  close $order
  return $lengths
}
