# ============================================================================
# lane_model.tcl : Liberty view of the hardened lane at one corner
# ============================================================================

source flow/common/kit.tcl

set_thread_count 4
source $kit_dir/liberty_suppressions.tcl
read_db $::env(LANE_ODB)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# One corner per session. With several loaded, every view takes the slow
# clock-to-output. The kit's macros have a typical view only, which serves
# every corner.
set corner $::env(LANE_CORNER)
foreach lib [concat [kit_liberty LVT $corner] [kit_liberty SLVT $corner] $macro_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Lane constraints without a clock driver
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc. The
# lane's SDC leaves that driver out when this flag is set.
set ::lane_timing_model 1
if {[info exists ::env(LANE_TREE)] && $::env(LANE_TREE)} {
  set ::clock_tree_built 1
}
source $::env(LANE_SDC)

# A lane with its clock tree gives arcs that carry its insertion. Its tree
# is estimated on M5, as the lane's own flow does.
source $kit_dir/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

write_timing_model -library_name pcl_lane_[string tolower $corner] -cell_name pcl_lane $::env(LANE_LIB)

# ----------------------------------------------------------------------------
# Bus groups
# ----------------------------------------------------------------------------

# write_timing_model writes every bus bit as a pin of its own, with escaped
# brackets where the lane's ports were split. The bits are gathered into bus
# groups, because the top's netlist connects the lane by bus and the
# abstract LEF names its bits alike.
set handle [open $::env(LANE_LIB)]
set lines  [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set order  {}
set blocks [dict create]
set bits   [dict create]
set body   {}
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

set handle [open $::env(LANE_LIB) w]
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
