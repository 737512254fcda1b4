# ============================================================================
# gui_batch.tcl : stage script run in a headless GUI session
# ============================================================================

# Some pictures need the GUI's own data, such as the routing congestion
# heat map. A GUI session does not end on an error, so the stage is run
# under catch and the session always exits.
if {[catch {source $::env(GUI_SCRIPT)} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
