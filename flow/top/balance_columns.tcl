# ============================================================================
# balance_columns.tcl : netlist and column lists of the filled top for the
# balance of its delay lines in flat timing (flow/top/balance.tcl)
# ============================================================================

source flow/common/kit.tcl

set build    $::env(TOP_BUILD)
set layout   $::env(TOP_BALANCE_IN)

set_thread_count 4
read_db $build/$layout.odb
source flow/top/clock.tcl

set block [ord::get_db_block]

# The netlist that flat timing reads, without the fillers and taps, which
# have no timing view
write_verilog -remove_cells {FILLER* TAPCELL*} $build/$layout.v

# For each column: its delay line in the order of the chain from its column
# node, and the port registers that the tree stage balanced against its
# two lanes (flow/top/htree.tcl)
lassign [lane_columns] lanes column_x
set port_groups [column_port_registers $column_x]
set out [open $build/${layout}_columns.tcl.partial w]
puts $out "# Columns of [file tail $build]/$layout.odb, written by flow/top/balance_columns.tcl"
for {set column 0} {$column < 4} {incr column} {
  set line [lmap inst [delay_line $column] {$inst getName}]
  # The database escapes the brackets of bus bits, which the netlist's
  # names do not hold
  set registers [lmap inst [lindex $port_groups $column] {string map {\\ {}} [$inst getName]}]
  if {[llength $line] < 1 || [llength $registers] < 1} {
    utl::error FLW 70 "column $column: [llength $line] delay buffers and [llength $registers] port registers"
  }
  puts $out [list dict set balance_columns $column delay_line $line]
  puts $out [list dict set balance_columns $column registers $registers]
  puts $out [list dict set balance_columns $column lanes [list $column [expr {7 - $column}]]]
  utl::info FLW 71 "column $column: [llength $line] delay buffers, [llength $registers] port registers"
}
close $out
file rename -force $build/${layout}_columns.tcl.partial $build/${layout}_columns.tcl
