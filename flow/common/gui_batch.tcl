# ============================================================================
# gui_batch.tcl : stage script run in a headless GUI session
# ============================================================================

# Some pictures need the GUI's own data, such as the routing congestion
# heat map. A GUI session does not end on an error and exits with status 0
# even after 'exit 1', so the stage runs under catch and its success is
# written to GUI_STATUS, which make checks.
file delete -force $::env(GUI_STATUS)
if {[catch {source $::env(GUI_SCRIPT)} message]} {
  puts "Error: $message"
  exit 1
}
set handle [open $::env(GUI_STATUS) w]
puts $handle ok
close $handle
exit 0
