# ============================================================================
# detail_route.tcl : top detailed route on M1 to M7
# ============================================================================

read_db $::env(TOP_BUILD)/5_1_global_route.odb
source flow/top/setup.tcl
set reports $build/reports

# Routing takes 12 threads, as the ECO's routes do; the lane's sign-off
# takes the other cores in a full sign-off run. The supply mesh stays on
# M8 and M9.
set_thread_count 12
set_routing_layers -signal M1-M7 -clock M6-M7

detailed_route \
  -output_drc      $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

write_db $build/5_2_detail_route.odb
