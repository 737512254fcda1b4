# ============================================================================
# scan_nets.tcl : signal connections of a routed database
# ============================================================================

set_thread_count 4
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set out   [open $::env(HANDOFF_NETS).partial w]

puts $out "design\t[$block getName]"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$term getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "port\t[$term getName]\t[$term getIoType]\t$net_name"
}

# ----------------------------------------------------------------------------
# Instance pins
# ----------------------------------------------------------------------------

# Fillers and taps are skipped by master type, since the routed top holds
# over a million of them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "pin\t[$inst getName]\t[$master getName]\t[$master getType]\t[$mterm getName]\t[$mterm getIoType]\t$net_name"
  }
}

close $out
file rename -force $::env(HANDOFF_NETS).partial $::env(HANDOFF_NETS)
puts "scan nets: [$block getName] written to $::env(HANDOFF_NETS)"
