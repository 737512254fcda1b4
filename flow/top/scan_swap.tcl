# ============================================================================
# scan_swap.tcl : plain flops to their scan twins, chains unstitched
# ============================================================================

read_db $::env(TOP_BUILD)/2_4_pdn.odb
source flow/top/setup.tcl

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same flavour under the same name,
# keeping its fence. SE goes to scan_en. SI is looped back to the flop's
# own QN until the chains are stitched, so no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
utl::info FLW 10 "$swapped flops swapped to scan masters, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 11 "$plain flops have no scan twin"
}

global_connect
write_db $build/2_5_scan.odb
