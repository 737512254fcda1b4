# ============================================================================
# check_setup.tcl : lane constraints, macros and supply after placement
# ============================================================================

source flow/common/open.tcl

set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts [format "check %-44s ok    %s" $item $detail]
  } else {
    puts [format "check %-44s MISS  %s" $item $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the constraints must find something. A pattern that
# matches nothing only warns in OpenSTA, so the queries are wrapped.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [format {
    set found [::strict_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}

read_kit_liberty
read_db $::env(LANE_ODB)

foreach sdc $::env(LANE_CHECK_SDC) {
  set ::empty_queries {}
  read_sdc $sdc
  verdict [expr {![llength $::empty_queries]}] "queries of $sdc" [join $::empty_queries "; "]

  # Unconstrained endpoints, unclocked registers, loops and missing delays
  set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks]
  verdict $clean "check_setup with $sdc" ""
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::strict_$command ::$command
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site  [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 10}] "macro count" "[llength $macros] of 10"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 &&
                     ([$box yMin] - [$core yMin]) % $row_height == 0}]
  verdict [expr {$fixed && $inside && $on_grid}] "macro $name" \
    "status [$inst getPlacementStatus], inside $inside, on grid $on_grid"
}

set overlaps {}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] [$second getName]"
    }
  }
}
verdict [expr {![llength $overlaps]}] "macro overlaps" [join $overlaps "; "]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unpowered]}] "supply pins on VDD and VSS" \
  "[llength $unpowered] unconnected [lrange $unpowered 0 4]"

# Cells are not on their rails before legalization, so the grid is
# checked alone here and with every cell on the placed lane
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict $grid_ok "power grid $net in one piece" [expr {$grid_ok ? "" : $message}]
}

if {$failures} {
  puts "FAIL lane setup: $failures items missed"
  exit 1
}
puts "PASS lane setup"
