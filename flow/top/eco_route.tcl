# ============================================================================
# eco_route.tcl : ECO patch routed into the filled top
# ============================================================================

source flow/common/kit.tcl

set platform $kit_dir
set build    $::env(TOP_BUILD)
set reports  $build/reports

set_thread_count 4
read_db $build/5_3_fill.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

proc eco_new_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_swap {name master} {
  [$::block findInst $name] swapMaster [$::db findMaster $master]
}

proc eco_move {name x y orient} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc eco_connect {name pins ports} {
  set net [$::block findNet $name]
  foreach pin $pins {
    lassign $pin inst_name term_name
    set iterm [[$::block findInst $inst_name] findITerm $term_name]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach port $ports {
    set bterm [$::block findBTerm $port]
    if {[$bterm getNet] ne $net} {
      $bterm disconnect
      $bterm connect $net
    }
  }
}

proc eco_remove_cell {name} {
  odb::dbInst_destroy [$::block findInst $name]
}

proc eco_remove_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

proc eco_unroute {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Apply and route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M6-M7
foreach {layer adjustment} {M2 0.30 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The repair was legalised without fillers, so they go first here too.
# The global router follows the patch's edits, so that only the changed
# nets get new guides and every other net keeps its guides and wires.
remove_fillers
set incremental [expr {![catch {global_route -start_incremental} message]}]
if {!$incremental} {
  utl::warn FLW 62 "no incremental global route ($message), every net gets new guides"
}
source $build/5_4_eco_patch.tcl
global_connect
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
} else {
  grt::clear_route_guides
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_4_eco_congestion.rpt
}

proc route {} {
  detailed_route \
    -output_drc      $::reports/5_4_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
}

# The router can stop on a pin without access on a net that the patch did
# not touch (DRT-1231). Every signal net is then routed afresh on the same
# guides.
set_thread_count 6
if {[catch route message]} {
  utl::warn FLW 61 "ECO route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route
}
set_thread_count 4

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/pcl_final.v

# Parasitics for timing, after the database is written, because the
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
