# ============================================================================
# abstract.tcl : LEF abstract of the routed lane
# ============================================================================

source flow/common/open.tcl

read_db $::env(LANE_BUILD)/6_final.odb
set lef $::env(LANE_BUILD)/pcl_lane.lef

# Every layer the lane uses is closed over its outline, so the top routes
# over it on M6 and above only
write_abstract_lef -bloat_occupied_layers $lef.partial

# Split ports come out with escaped brackets. Unescaped, the bits group
# into the buses that the top's netlist connects.
set handle [open $lef.partial]
set text [read $handle]
close $handle
set handle [open $lef.partial w]
puts -nonewline $handle [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
close $handle
file rename -force $lef.partial $lef
