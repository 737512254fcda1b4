# ============================================================================
# open_nets.tcl : nets whose wires do not join all their pins
# ============================================================================

# A net is open when the extracted parasitics that the timer reads reach
# only some of its pins (a partially annotated driver), or none of them
# while it has loads (an unannotated driver with loads). Unannotated
# drivers without loads are dangling outputs and are not counted.
#
# The detailed router can write a net to the database with a segment
# missing while its own connectivity check passes: in top-r18, ECO round
# 1 left htree_root_net without its M7 jog at x = 412.688 um, and only the
# next round's route saw it (DRT-0206).
#
# Returns the open nets' names. Any line of the timer's report that is not
# understood is an error, never a pass.
proc open_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set section ""
  set counts [dict create]
  set drivers [dict create unannotated {} partial {}]
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line - count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line - count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line - pin] && $section ne ""} {
      dict lappend drivers $section $pin
    } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
      # a load that the parasitics miss, under its driver
    } else {
      error "open_nets: line not understood in report_parasitic_annotation: '$line'"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      error "open_nets: report_parasitic_annotation gave no count of $section drivers"
    }
    if {[dict get $counts $section] != [llength [dict get $drivers $section]]} {
      error "open_nets: report_parasitic_annotation counts [dict get $counts $section] $section drivers and lists [llength [dict get $drivers $section]]"
    }
  }

  set names {}
  foreach section {unannotated partial} {
    foreach pin [dict get $drivers $section] {
      set net [driver_net $block $pin]
      if {$net eq "NULL"} {
        error "open_nets: driver $pin not found in the database"
      }
      if {$net eq "NONE"} {
        # an output pin on no net
        continue
      }
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$section eq "partial" || $loads > 0} {
        lappend names [$net getName]
      }
    }
  }
  lsort -unique $names
}

# The net of a driver pin (instance/pin) or of an input port: NONE for a
# pin on no net, NULL for a pin not in the database
proc driver_net {block pin} {
  set name [string map {\\ {}} $pin]
  set separator [string last / $name]
  if {$separator < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return NULL
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? "NONE" : $net}]
  }
  set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$separator + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "NONE" : $net}
}

# Stops the session when a net of the loaded layout is open
proc require_connected {layout} {
  set names [open_nets]
  if {[llength $names]} {
    foreach name $names {
      puts "open net in $layout: $name"
    }
    error "[llength $names] open nets in $layout"
  }
  puts "no open net in $layout"
}
