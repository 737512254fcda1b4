# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================

read_db $::env(TOP_BUILD)/3_3_place.odb
source flow/top/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Chain count and port bits
# ----------------------------------------------------------------------------

set package [open rtl/pcl_pkg.sv]
set text    [read $package]
close $package
regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $text -> chain_count
regexp {LANE_SCAN_CHAINS\s*=\s*(\d+)} $text -> lane_chains
regexp {LANES\s*=\s*(\d+)} $text -> lane_count
set first_bit   [expr {$lane_count * $lane_chains}]
set chain_limit 400

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The flops are cut into horizontal bands of equal count, one a chain. Both
# ends of every chain are on the east edge, so each band is split in two by
# height: the chain runs west along its lower half and back east along its
# upper half.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]

set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
lassign [lrange $buffer_cell 1 2] buffer_in buffer_out

proc bit_name {base bit} {
  format {%s[%d]} $base $bit
}

set link_limit 20
set link_count 0

set order [open $build/scan_chains.txt w]
puts $order "# chain position flop (chain is the scan_in and scan_out bit; QN drives the next SI, so each stage inverts)"
set lengths {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stop [expr {($chain + 1) * $total / $chain_count}]
  set band [lrange $flops $start [expr {$stop - 1}]]
  set start $stop
  set half [expr {[llength $band] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set walk [concat $west $east]
  lappend lengths [llength $walk]
  set bit [expr {$first_bit + $chain}]

  # Input buffer beside the scan_in pin
  set in_term [$block findBTerm [bit_name scan_in $bit]]
  set in_net  [$in_term getNet]
  set in_pin  [[lindex [$in_term getBPins] 0] getBBox]
  set buffer  [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
  set first   [odb::dbNet_create $block scan_in_net_$bit]
  [$buffer findITerm $buffer_in] connect $in_net
  [$buffer findITerm $buffer_out] connect $first
  $buffer setLocation [expr {[$core xMax] - 2 * $dbu}] [$in_pin yMin]
  $buffer setPlacementStatus PLACED

  set previous $first
  set previous_xy [list [$in_pin xMin] [$in_pin yMin]]
  set position 0
  foreach entry $walk {
    lassign $entry inst x y
    set si [$inst findITerm SI]
    $si disconnect

    # A link that jumps between bus stages would load the functional QN
    # net with hundreds of microns of wire, so it gets a buffer of its own
    # beside the driving flop.
    lassign $previous_xy previous_x previous_y
    if {$position > 0 && abs($x - $previous_x) + abs($y - $previous_y) > $link_limit * $dbu} {
      set link [odb::dbInst_create $block $buffer_master scan_link_buffer_$link_count]
      set link_net [odb::dbNet_create $block scan_link_net_$link_count]
      [$link findITerm $buffer_in] connect $previous
      [$link findITerm $buffer_out] connect $link_net
      $link setLocation $previous_x $previous_y
      $link setPlacementStatus PLACED
      set previous $link_net
      incr link_count
    }

    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_xy [list $x $y]
    puts $order "$bit $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Output buffer, fed by a tie cell until now
  set out_net [[$block findBTerm [bit_name scan_out $bit]] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 30 "scan_out\[$bit\] has no output buffer"
  }
  set driver_in [$driver findITerm $buffer_in]
  set tie_net [$driver_in getNet]
  $driver_in disconnect
  $driver_in connect $previous
  if {$tie_net ne "NULL"} {
    set tie_pins [$tie_net getITerms]
    set tie [[lindex $tie_pins 0] getInst]
    if {[llength $tie_pins] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
close $order

set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 31 "$chain_count chains, $total flops, longest $longest, shortest [tcl::mathfunc::min {*}$lengths], $link_count link buffers"
if {$longest > $chain_limit} {
  utl::error FLW 32 "a chain holds $longest flops, over $chain_limit"
}

# ----------------------------------------------------------------------------
# Legalise the new buffers
# ----------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose

write_db $build/4_1_scan_stitch.odb
