# ============================================================================
# eco_route.tcl : ECO patch routed into the filled top
# ============================================================================

source flow/common/kit.tcl

set platform $kit_dir
set build    $::env(TOP_BUILD)
set reports  $build/reports

set eco_in    $::env(TOP_ECO_IN)
set eco_patch $::env(TOP_ECO_PATCH)
set eco_out   $::env(TOP_ECO_OUT)

set_thread_count 4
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

# The tree stage freezes its cells, and a delay-line buffer of the balance
# patch is swapped through that
proc eco_swap {name master} {
  set inst [$::block findInst $name]
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
  $inst setDoNotTouch $frozen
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

# An open net that flow/top/check_opens.tcl found keeps its guides and
# loses its wires, so that the detailed route joins it again
proc eco_reroute {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_reroute: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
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

# Grids made before the sliver check get it here, as the routed top's
# supply is written again
source flow/top/grid_slivers.tcl

proc write_round {} {
  remove_sliver_vias
  write_db      $::build/$::eco_out.odb
  write_def     $::build/$::eco_out.def
  write_verilog $::build/$::eco_out.v

  # Parasitics for timing, after the database is written, because the
  # extraction drops the router's patches
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$::eco_out.spef
}

# A patch of flavour swaps alone keeps every wire and filler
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
  write_round
  puts "ECO patch of flavour swaps applied without routing"
  exit
}

# The repair was legalised without fillers, so they go first here too.
# The global router follows the patch's edits, so that only the changed
# nets get new guides and every other net keeps its guides and wires.
remove_fillers
set incremental [expr {![catch {global_route -start_incremental} message]}]
if {!$incremental} {
  utl::warn FLW 62 "no incremental global route ($message), every net gets new guides"
}
source $build/$eco_patch
global_connect
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
} else {
  grt::clear_route_guides
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_4_eco_congestion.rpt
}

# The router's output is kept, since its error names the pin only in the
# text before it
proc route {} {
  sta::with_output_to_variable ::route_output {
    detailed_route \
      -output_drc      $::reports/5_4_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose         1
  }
  puts -nonewline $::route_output
  if {[regexp {\[ERROR ([A-Z]+-[0-9]+)\]} $::route_output - code]} {
    error $code
  }
}

# The router can stop on a pin without access on a net that the patch did
# not touch (DRT-1231). That net loses its wires and the route is run
# again, a few times, before every other signal net is routed afresh on
# the same guides. The clock nets keep their wires: in top-r18 routing
# them again spread the lane taps from 7.5 to 34.2 ps at SS. The route
# revisits the whole die however small the patch (about 50 minutes a round
# at 6 threads on top-r15), so it takes 12 threads.
proc clock_net {net} {
  expr {[$net getSigType] eq "CLOCK" || [regexp {^(clk|htree_.*|clknet_.*)$} [$net getName]]}
}
set_thread_count 12
set attempt 0
while {[catch route message]} {
  incr attempt
  set net "NULL"
  if {[regexp {Pin (\S+) does not have access point} $::route_output - pin_name]} {
    set separator [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$separator - 1}]]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    }
  }
  if {$attempt <= 3 && $net ne "NULL"} {
    puts "ECO route stopped at $pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {$attempt > 4} {
    error "ECO route failed: $message"
  }
  utl::warn FLW 61 "ECO route stopped ($message), routing every signal net but the clock nets again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![clock_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set_thread_count 4

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_round
