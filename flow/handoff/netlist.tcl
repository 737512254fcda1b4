# ============================================================================
# netlist.tcl : final netlist of a routed database
# ============================================================================

set_thread_count 4
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]

# Fillers, taps and other cells without a signal pin stay out
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).partial
file rename -force $::env(HANDOFF_NETLIST).partial $::env(HANDOFF_NETLIST)
puts "netlist: [$block getName] written to $::env(HANDOFF_NETLIST), without [join $physical {, }]"
