# ============================================================================
# lane_abstract.tcl : LEF abstract of the hardened lane
# ============================================================================

set_thread_count 4
read_db $::env(LANE_ODB)

# Every layer the lane uses is closed over its whole outline, so the top
# routes over it on M6 and above only.
write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)

# Split ports of the lane come out with escaped brackets. Unescaped, the
# bits group into the buses that the top's netlist connects.
set handle [open $::env(LANE_LEF)]
set text   [read $handle]
close $handle
set handle [open $::env(LANE_LEF) w]
puts -nonewline $handle [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
close $handle
