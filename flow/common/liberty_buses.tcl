# ============================================================================
# liberty_buses.tcl : bus groups in a written timing model
# ============================================================================

# Where the ports were split, write_timing_model writes each bus bit as a
# pin of its own, with escaped brackets. The bits are gathered into buses,
# because the top's netlist connects the block by bus and the abstract LEF
# names its bits alike. A model of bus ports already holds its bus groups,
# and wrapping their pins again nested each bus in a second one, whose
# output arcs the top then lost (128 unconstrained result registers).
proc group_liberty_buses {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lsearch -regexp $lines {^    bus\(}] >= 0} {
    return
  }

  set order {}
  set blocks [dict create]
  set bits [dict create]
  set body {}
  set inside {}
  foreach line $lines {
    if {$inside ne ""} {
      dict lappend blocks $inside "  $line"
      if {$line eq "    \}"} {
        set inside {}
      }
      continue
    }
    if {[regexp {^    pin\("([^"\\]+)\\?\[(\d+)\\?\]"\) \{$} $line -> base bit]} {
      if {![dict exists $bits $base]} {
        lappend order $base
        lappend body "@bus $base"
      }
      dict lappend bits $base $bit
      dict lappend blocks $base "      pin(\"$base\[$bit\]\") \{"
      set inside $base
      continue
    }
    lappend body $line
  }

  set handle [open $path w]
  foreach line $body {
    if {[string match "  cell (*" $line]} {
      foreach base $order {
        set width [llength [dict get $bits $base]]
        puts $handle "  type (${base}_bus) \{"
        puts $handle "    base_type : array;"
        puts $handle "    data_type : bit;"
        puts $handle "    bit_width : $width;"
        puts $handle "    bit_from : [expr {$width - 1}];"
        puts $handle "    bit_to : 0;"
        puts $handle "    downto : true;"
        puts $handle "  \}"
      }
    }
    if {[regexp {^@bus (.+)$} $line -> base]} {
      set block [dict get $blocks $base]
      set direction [lindex [lsearch -inline -regexp $block {direction :}] end]
      puts $handle "    bus(\"$base\") \{"
      puts $handle "      bus_type : ${base}_bus;"
      puts $handle "      direction : $direction"
      puts $handle [join $block "\n"]
      puts $handle "    \}"
      continue
    }
    puts $handle $line
  }
  close $handle
}
