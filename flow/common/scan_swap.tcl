# ============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ============================================================================

# Each flop becomes its scan twin under the same name, with SE on the scan
# enable port. SI takes the flop's own QN until the chains are stitched, so
# that no input floats and no tie cell is spread over the die.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} continue
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  global_connect
  return $swapped
}
