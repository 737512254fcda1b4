..  ===========================================================================
..  runs.rst : table of recorded runs
..  ===========================================================================

====
Runs
====

Each run of the flow is listed below with the stage it reached and its main
figures. Timing is at SS with 5% OCV, the 10% macro derate and 25 ps of setup
uncertainty, in ``func`` mode. Placement runs use ideal clocks, so their hold
figure leaves out the clock tree. Area is that of the standard cells, taps and
macros (the lanes count as macros at the top). A dash marks a figure that the
stage does not give.

========  ========  ===================  ==========  =========  ==========  ==========  =====  ============  ===========================
Run       Level     Stage reached        WNS (ps)    TNS (ps)   Hold (ps)   Overflow    DRC    Area (um2)    Record
========  ========  ===================  ==========  =========  ==========  ==========  =====  ============  ===========================
lane-r1   pcl_lane  detailed placement   +1.8        0          +9.3        -           -      -             lane_place.rst
lane-r2   pcl_lane  detailed placement   -22.7       -          -           -           -      -             lane_place.rst
lane-r3   pcl_lane  detailed placement   +10.9       0          +9.3        -           -      -             lane_place.rst
lane-r4   pcl_lane  detailed placement   +10.9       0          +9.3        -           -      -             lane_place.rst
lane-r5   pcl_lane  detailed placement   +10.9       0          +9.3        -           -      11,079.8      lane_place.rst, lane_floorplan.rst
top-r1    pcl       detailed placement   +0.6        0          -           -           -      -             top_place.rst
top-r2    pcl       detailed placement   +43.8       0          -           -           -      -             top_place.rst
top-r3    pcl       detailed placement   +42.0       0          -           -           -      -             top_place.rst
top-r4    pcl       detailed placement   +68.0       0          -           -           -      -             top_place.rst
top-r5    pcl       detailed placement   +34.5       0          -           -           -      180,134.6     top_place.rst
========  ========  ===================  ==========  =========  ==========  ==========  =====  ============  ===========================

Lane-r1 and lane-r2 used 31 port boundaries, and every later lane run uses
41 (lane_sizing.rst). The top runs read the lane views written from lane-r5.
