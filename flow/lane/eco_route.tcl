# ============================================================================
# eco_route.tcl : ECO patch routed into the filled lane
# ============================================================================

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/lane/settings_back_end.tcl

set build $::env(LANE_BUILD)
set reports $build/reports
set eco_in $::env(LANE_ECO_IN)
set eco_patch $::env(LANE_ECO_PATCH)
set eco_out $::env(LANE_ECO_OUT)
read_kit_liberty
read_db $build/$eco_in.odb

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

set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_clock_min_layer-$lane_max_layer
foreach {layer adjustment} $lane_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A patch of flavour swaps alone keeps every wire and filler, so it is
# applied without routing, and the nets of the swapped cells keep theirs
set handle [open $build/$eco_patch]
set patch_text [read $handle]
close $handle
set swaps_only 1
foreach line [split $patch_text \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]
      && ![string match "eco_swap *" $line] && ![string match "eco_unroute *" $line]} {
    set swaps_only 0
  }
}

if {$swaps_only} {
  foreach line [split $patch_text \n] {
    if {[string match "eco_swap *" $line]} {
      eval $line
    }
  }
  check_placement -verbose
  write_stage $build/$eco_out.odb
  write_def $build/$eco_out.def
  write_verilog $build/$eco_out.v
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/$eco_out.spef
  puts "ECO patch of flavour swaps applied without routing"
  exit
}

# Fillers go first, since the repair was legalised without them. The global
# router follows the patch's edits, so only the changed nets get new guides.
remove_fillers
global_route -start_incremental
source $build/$eco_patch
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Nets named in a router report lose their wires, so that they are routed
# again
proc unroute_violations {report} {
  set handle [open $report]
  set violations [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $violations] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set names [$net getName] 1
    }
  }
  return [dict size $names]
}

# Nets left with a violation by the first detailed route are routed again
# too. In lane-r16 two shorts on one register file's write data stayed
# through every round of that route.
if {$eco_in eq "5_3_fill"} {
  puts "nets with violations routed again: [unroute_violations $reports/detail_route_drc.rpt]"
}

proc count_violations {report} {
  set handle [open $report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# The router's output is kept, because its error carries only the message
# code and the pin is named in the text before it
proc route {} {
  sta::with_output_to_variable ::route_output {
    detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 1
  }
  puts -nonewline $::route_output
  if {[regexp {\[ERROR ([A-Z]+-[0-9]+)\]} $::route_output - code]} {
    error $code
  }
}

# The router can stop on a pin without access on a net that the patch did
# not touch (DRT-1231). That net's wires are removed and the route is run
# again, a few times at most. Routing every signal net again instead left
# 106 violations after 15 rounds (run lane-r16).
set_thread_count $lane_route_threads
for {set attempt 1} {[catch route message]} {incr attempt} {
  if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $::route_output - pin_name]} {
    error "ECO route failed: $message"
  }
  set separator [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route failed: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  puts "ECO route stopped at $pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router can also end with violations that it cannot clear in place:
# in lane-r18 it kept 31, mostly shorts, on nets beside the new hold
# buffers for all its rounds, and on lane-r23's layout routing the two nets
# of each violation again, and the nets of every cell within 1 um of it
# as well, left the same violations at the same places. So both nets
# are routed again once, and the stage fails if any violation is left.
set violations [count_violations $reports/eco_route_drc.rpt]
if {$violations > 0} {
  puts "ECO route left $violations violations:\
    [unroute_violations $reports/eco_route_drc.rpt] nets routed again"
  if {[catch route message]} {
    error "ECO route failed: $message"
  }
  set violations [count_violations $reports/eco_route_drc.rpt]
}

# The loads of the signal nets left in violation are written out before the
# stage fails, so that flow/lane/eco_rounds.sh can repair the round again
# without touching the nets that feed them
if {$violations > 0} {
  set handle [open $reports/eco_route_drc.rpt]
  set text [read $handle]
  close $handle
  set blocked [open $build/$eco_patch.blocked w]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        puts $blocked [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  close $blocked
  error "ECO route left $violations violations (reports/eco_route_drc.rpt)"
}
set_thread_count 4

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement [concat $lane_fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

write_stage $build/$eco_out.odb
write_def $build/$eco_out.def
write_verilog $build/$eco_out.v

# Parasitics of the routed lane for flat timing at the top, extracted after
# the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$eco_out.spef
