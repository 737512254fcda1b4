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
lane-r6   pcl_lane  clock tree, repair   -           -          -           -           -      -             lane_back_end.rst
lane-r7   pcl_lane  global route         +11.2       0          +2.4 FF     20,768      -      11,665.7      lane_back_end.rst
lane-r8   pcl_lane  global route         +10.6       0          +1.1 FF     74          -      -             lane_back_end.rst
lane-r9   pcl_lane  global route         +11.5       0          +1.8 FF     -           -      11,624.3      lane_back_end.rst
lane-r10  pcl_lane  detailed route       -687.7      -154,489   -177.5      96          97     11,624.3      lane_back_end.rst
lane-r11  pcl_lane  global route         -374.7      -21,341    -107.6      0           -      -             lane_route.rst
lane-r12  pcl_lane  global route         -725.3      -60,733    -97.4       3,142       -      -             lane_route.rst
lane-r13  pcl_lane  global route         -53.1       -928       -52.6 FF    0           -      -             lane_route.rst
lane-r14  pcl_lane  global route         -1.0        -1.0       -7.1 FF     0           -      -             lane_route.rst
lane-r15  pcl_lane  global route         -36.3       -760       -38.8 FF    -           -      -             lane_route.rst
lane-r16  pcl_lane  sign-off             -39.2       -775       -11.1 FF    0           2      12,035.2      lane_route.rst
lane-r17  pcl_lane  sign-off             -8.2        -28.0      -14.8 FF    0           0      12,136.1      lane_route.rst
lane-r18  pcl_lane  ECO route            -12.5       -12.9      -1.0 FF     0           31     12,073.1      lane_route.rst
lane-r19  pcl_lane  sign-off             +14.8       0          -0.0 FF     0           0      12,130.7      lane_route.rst
lane-r20  pcl_lane  sign-off             -8.6        -          -7.2 FF     0           0      12,424.5      lane_route.rst
lane-r21  pcl_lane  SIGNOFF PASS         +2.7        0          +2.0 FF     0           0      12,263.3      lane_route.rst
lane-r22  pcl_lane  SIGNOFF PASS         +2.7        0          +2.0 FF     0           0      12,263.3      release_1.0.rst
lane-r23  pcl_lane  SIGNOFF PASS         +7.2        0          +0.4 FF     0           0      12,265.6      release_1.1.rst
lane-r24  pcl_lane  SIGNOFF PASS         +7.2        0          +1.3 FF     0           0      12,266.2      release_1.2.rst
top-r1    pcl       detailed placement   +0.6        0          -           -           -      -             top_place.rst
top-r2    pcl       detailed placement   +43.8       0          -           -           -      -             top_place.rst
top-r3    pcl       detailed placement   +42.0       0          -           -           -      -             top_place.rst
top-r4    pcl       detailed placement   +68.0       0          -           -           -      -             top_place.rst
top-r5    pcl       detailed placement   +34.5       0          -           -           -      180,134.6     top_place.rst
top-r6    pcl       clock tree           -8.6        -27.9      +1.3        -           -      180,285.6     top_back_end.rst
top-r7    pcl       detailed route       -5.1        -5.1       -35.0       0           0      180,325.6     top_back_end.rst
top-r8    pcl       detailed route       -16.4       -43.3      -26.0       0           31     181,492.4     top_back_end.rst
top-r9    pcl       floorplan            -           -          -           -           -      -             runs.rst
top-r10   pcl       global route         -106.6      -337.3     -24.8 FF    0           -      -             top_back_end.rst
top-r11   pcl       sign-off             -22.5       -34.6      -25.8       0           0      184,275.5     top_back_end.rst
top-r12   pcl       detailed route, ECO  +11.6       0          -23.3 FF    0           0      184,235.0     top_back_end.rst
top-r13   pcl       detailed route, ECO  +10.7       0          +2.4 FF     0           0      184,298.0     top_back_end.rst
top-r14   pcl       detailed route, ECO  +18.0       0          -10.7 FF    0           0      -             top_back_end.rst
top-r15   pcl       sign-off (stopped)   +18.8       0          -9.9 FF     0           0      184,282.9     top_back_end.rst
top-r16   pcl       SIGNOFF PASS         +9.3        0          +4.4 FF     0           0      184,071.7     top_back_end.rst
top-r17   pcl       SIGNOFF PASS         +9.0        0          +3.9 FF     0           0      184,069.8     release_1.0.rst
top-r18   pcl       sign-off (failed)    -25.3       -219.0     +2.4 FF     0           2      184,073.0     release_1.1.rst
top-r19   pcl       SIGNOFF PASS         +2.0        0          +3.4 FF     0           0      184,061.2     release_1.1.rst
top-r20   pcl       ECO round 1 route    -8.9        -58.4      -6.3 FF     0           -      -             release_1.2.rst
========  ========  ===================  ==========  =========  ==========  ==========  =====  ============  ===========================

Lane-r1 and lane-r2 used 31 port boundaries, and every later lane run uses
41 (lane_sizing.rst). The top is placed on the abstract of the placed lane,
from lane-r5 up to top-r6, from lane-r8 in top-r7 and from the lane's
placement of lane-r14 in top-r8. From top-r6 on, the lane is timed by views
written from the lane's database after its clock tree
(``build/pcl_lane/4_3_cts_repair.odb`` as it stood at the run). The figures of
top-r7 are sign-off's on the routed top. Those of top-r8 come from
``make top-timing`` on the filled layout before its hold ECO, whose patch was
not routed. The DRC column of both counts the router's markers, and the
KLayout deck's markers are in top_back_end.rst. Top-r10, the first full top
run on the routed lane's views, gives its figures at global route before
the repair, which stopped in the router.

Lane-r21's figures are sign-off's on the finished lane, which passed.
Lane-r18 to lane-r20 give the figures of the routed lane before its ECO,
except lane-r19 and lane-r20, whose figures come from ``make lane-timing``
on the final database. The DRC column of lane-r18 counts the ECO route's
violations, and lane-r18 stopped there. Top-r14 is timed on the views of
lane-r19, and its figures come from ``make top-timing`` on its routed
ECO.

Top-r15 is placed and routed on a stand-in for lane-r21's views and timed
by sign-off on lane-r21's views. Its figures are sign-off's, whose run was
stopped before the deck check ended.

Top-r16 is placed, routed and finished on the finished lane-r21's views,
and its figures are sign-off's. Its area counts the top's cells without taps
(2,404.4 um2) and the eight lanes.

Lane-r24 and top-r20 are the release run of release 1.2, one ``make
signoff`` from an empty build folder at commit 7b59373, taken up again at
commit c444365 in the top's ECO stage (release_1.2.rst, section 3.4),
which had not finished when this was written. Lane-r24 is lane-r23's
layout with the 8 hold buffers of its ECO, and its figures are
sign-off's. Top-r20's are those of its ECO round 2 session on the routed
round 1, before its repair; its detailed route before the ECO ended with
no violation.

Lane-r23 and top-r18 are the first run of release 1.1, one ``make
signoff`` from a clean checkout of the repaired RTL (release_1.1.rst).
Lane-r23's sign-off ends SIGNOFF PASS. Top-r18's figures are those of its sign-off run
that records the figures, on an open root clock net. Top-r19 is top-r18
with its ECO stage run again from the filled layout by the repaired
stage (commits aede4f2 to 31271d1), and its figures are sign-off's. The
areas of both count the top's cells without taps and the eight lanes.

Lane-r22 and top-r17 are the release run, one ``make signoff`` from a
clean checkout (release_1.0.rst). Lane-r22 gives the same final DEF as
lane-r21, with views timed on its wires. Top-r17 is placed and routed on
those views by make alone, and its figures are those of its sign-off run
with the release bars. Its area counts the top's cells without taps
(2,402.5 um2) and the eight lanes.

Top-r11 is timed on the views of lane-r16, top-r12 on those of lane-r17,
whose bus groups were written again after the run had placed and routed
on views without the lane's output arcs. Top-r13 repeats top-r12 on the
corrected views. The figures of top-r11 are sign-off's, and those of
top-r12 and top-r13 come from ``make top-timing`` on their routed ECOs.

Top-r9 is the top's floorplan stage alone (``make TOP_BUILD=build/top_fp
build/top_fp/2_1_floorplan.odb``) on the abstract of lane-r16. It gives the
die of the frozen RTL, 841.32 x 284.04 um with a spine of 50.76 um and
channels of 8.208 um, which the specification (section 7.1) takes.
