..  ===========================================================================
..  runs.rst : index of recorded runs
..  ===========================================================================

====
Runs
====

Each recorded run is listed below with its level, its main result and the
record that describes it.

=========  ========  ===================================================  ===================
Run        Level     Result                                               Record
=========  ========  ===================================================  ===================
lane-r1    pcl_lane  placed, WNS +1.8 ps, utilization 52.98%              lane_place.rst
lane-r2    pcl_lane  placed, WNS -22.7 ps after legalization              lane_place.rst
lane-r3    pcl_lane  placed, WNS +10.9 ps, utilization 52.93%             lane_place.rst
lane-r4    pcl_lane  placed, WNS +10.9 ps, utilization 52.93%             lane_place.rst
lane-r5    pcl_lane  placed, WNS +10.9 ps, utilization 53.01%, floorplan  lane_place.rst, lane_floorplan.rst
=========  ========  ===================================================  ===================
