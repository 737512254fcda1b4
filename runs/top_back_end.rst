..  ===========================================================================
..  top_back_end.rst : top level from placement to layout
..  ===========================================================================

===========================
pcl top level back end
===========================

1 Design
========

The placed top is carried through scan stitching, its own H-tree, repair at
SS and FF, global and detailed routing, fill, a hold ECO on extracted
parasitics and a GDS. Each stage is one OpenROAD script under ``flow/top``
with its own checkpoint in ``build/pcl``, driven by ``make top-cts``,
``make top-route``, ``make top-eco`` and ``make top-gds``. The clock figures
come from ``make top-clock-report``, the top's own timing after routing from
``make top-timing`` and the flat timing from ``make flat-timing``.

Four runs are recorded. Run top-r6 was the first pass of the new stages on
the top-r5 placement. Run top-r7 repeats it with the fixes of sections 2 to
5, on a placement rebuilt from the lane-r8 abstract (placed WNS +40.9 ps at
SS), and its routed layout also served for the first hold ECO (section 9).
Run top-r8 repeats the whole flow with the fixes of sections 9 to 12 on a
later lane placement. These three read lane timing views written from the
lane after its clock tree, because the routed lane views were not ready.
Run top-r10, the first on the routed lane's views, stopped at global route
(section 13). The lane's flop insertion is read from the lane's clock
report.

2 Scan chains
=============

The 3,538 top flops are cut into 12 bands of equal count by height. Both ends
of every chain are on the east edge, so a chain runs west along the lower half
of its band and back east along the upper half. The order is written to
``build/pcl/scan_chains.txt``.

In top-r6 the links between the bus stages ran up to 270 um from one flop's
QN to the next SI. The same QN net drives the bus output, and the path from
``u_pbus_stage2.out_data[16]_reg`` to ``pbus_out[16]`` failed by 178.5 ps:

.. code-block:: text

   u_pbus_stage2.out_data[16]_reg/QN (SDFHx1)   cap 54.7   304.6  916.1
   _07435_/Y (INVx1_ASAP7_75t_L)                           187.0 1103.2
   slack (VIOLATED)                                              -178.5

In top-r7 every link longer than 20 um gets a buffer of its own beside the
driving flop. The chains of top-r7 are listed below.

=============================  ==========================
Item                           top-r7
=============================  ==========================
Chains                         12, ``scan_in[192+c]`` to ``scan_out[192+c]``
Flops a chain                  294 to 295 (limit 400)
Link buffers                   176
=============================  ==========================

3 Clock tree
============

3.1 H-tree
----------

``flow/top/htree.tcl`` builds the tree from the database. The positions
follow from the lane clock pins, read from the placed lanes. Every column
node stands midway between the clock pins of its upper and lower lane on the
spine's center line, every quarter node midway between two column nodes,
and the root midway between the quarters, so that each branch has the same
length as its twin. The nodes of top-r7 are placed as follows.

=================  ==================================  ==========
Node               Position (um)                       Cell
=================  ==================================  ==========
Trunk              x 412.020, 8 um under ``clk``       BUFx16f
Root               x 412.020, above the spine          BUFx16f
Arm repeaters      x 308.988 and 515.052, y 142.020    BUFx16f
Quarter nodes      x 205.956 and 618.084, y 142.020    BUFx16f
Column nodes       x 102.924, 308.988, 515.052 and     BUFx16f
                   721.116, y 142.020
=================  ==================================  ==========

The tree nets carry a non-default rule of double width and spacing on M4 to
M7. Each column node drives both lane clock pins and a delay line of BUFx2
cells, whose output is the column's tap net. ``clock_tree_synthesis`` then
builds the spine tree under each of the four tap nets only (BUFx12, clusters
of 20 sinks within 25 um).

In top-r6 the arms from the root to the quarter nodes had no repeater, and
their 206 um of wire gave the quarter nodes an input slew of 310 ps and the
lane taps an arrival of 318 ps at SS. The repeater at the middle of each arm
in top-r7 brought the taps to 291 to 293 ps.

3.2 Delay lines
---------------

Each delay line is set by measurement until the mean arrival of its
column's top flops matches the mean arrival of its two lanes' flops, which
is the lane tap arrival plus the lane's flop insertion (254.1 ps at SS, lane
clock report). A line is lengthened or shortened by whole cells of about
22 to 26 ps. The lines of top-r7 at SS are given below.

=============================  ==========  ==========  ==========  ==========
Column                         0           1           2           3
=============================  ==========  ==========  ==========  ==========
Delay cells                    5           6           6           7
Top less lane mean (ps)        +2.7        +8.1        +13.0       -4.1
Top flops                      1,606       550         546         836
=============================  ==========  ==========  ==========  ==========

Column 0 holds the decoder, the encoder and the first bus stage, and its
spine tree has one level more than the others.

4 Repair and routing
====================

After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets count from the measured mean arrival. Setup and hold
are repaired with SS and FF loaded (10 ps setup margin, 4 ps hold margin on
top of the uncertainty), with ``scan_en`` freed for hold so that the shift
paths are padded too. The results of top-r7 are compared below.

=============================  ==========  ==========  ==========
Stage                          SS setup    SS hold     FF hold
=============================  ==========  ==========  ==========
Tree built, before repair      -47.7       -69.3       -54.3
After repair (placement est.)  +8.8        +4.5        +2.9
Global route, before repair    -17.4       -19.7       -16.1
Global route, after repair     -0.2        +2.7        -2.2
=============================  ==========  ==========  ==========

Figures are in ps. The worst setup path after the tree is ``cfg_out_ready``
to the encoder's beat buffer (-8.6 ps in top-r6), the path that the
placement record already named, and at global route it is the reset into
``u_lane3/rst_n`` from the west end of the spine (-9.1 ps before the last
repair pass). Hold repair at global route added 930 buffers, mostly on the
header inputs, whose minimum delay of 0 ps counts from the mean arrival
while many of their flops are clocked after it.

Global routing of top-r7 ends with no overflow on any layer, 789,465 um of
wire and 17,787 nets. The bus does not need M6 in the spine: it is routed on
M2 and M4, as the crossings of route guides at each sixth of the die width
show.

=============================  ======  ======  ======  ======  ======
Cut x (um)                     137.3   274.7   412.0   549.4   686.7
=============================  ======  ======  ======  ======  ======
M2 nets                        235     386     181     466     232
M4 nets                        514     225     549     149     497
M6 nets                        7       0       4       0       5
=============================  ======  ======  ======  ======  ======

The spine offers 1,410 M2, 1,057 M4 and 793 M6 tracks, so DR8 holds with
margin. The congestion map is ``runs/pcl_congestion.png``.

Detailed routing of top-r7 on M1 to M7 ends with no violation after three
rounds (4,324 markers after the first, 530 after the second), with 778,730 um
of wire and 170,765 vias in 2,404 s on 8 threads. The wire on each layer is
listed below.

=========  ============
Layer      Wire (um)
=========  ============
M1         432
M2         257,841
M3         59,039
M4         270,426
M5         20,094
M6         13,549
M7         157,345
=========  ============

Fill placed 1,312,945 filler cells. The first fill run stopped with
DPL-0050 because the SLVT cells need fillers of their own implant, so the
SLVT fillers were added to the list.

5 Clock figures after routing
=============================

``make top-clock-report`` measures the routed top with extracted
parasitics, one session a corner. The lanes enter by their timing views,
and their own sinks by the lane's clock report, because the routed lane's
netlist and SPEF were not ready. The results of top-r7 follow.

=============================  ==========  ==========  ==========  ========
Item                           SS          FF          Limit       Verdict
=============================  ==========  ==========  ==========  ========
Lane tap arrivals (ps)         258 to 269  188 to 197  -           -
Tap spread (ps)                10.3        8.8         20          pass
Insertion, latest sink (ps)    556.4       372.6       595         pass
Skew, every sink (ps)          80.2        56.5        100         pass
Skew, top flops (ps)           55.7        50.0        30          fail
Skew, one lane's flops (ps)    62.6        43.4        30          fail
Top less lane mean (ps)        -1.2        -5.5        10          pass
SRAMs early (ps)               19.6        1.0         40          pass
Hold buffers, top              3.95%       3.95%       8%          pass
Hold buffers, lane             4.47%       4.47%       8%          pass
SLVT, top                      0.3%        0.3%        28%         pass
SLVT, lane                     0.2%        0.2%        28%         pass
Channels (um)                  8.208       8.208       10          pass
=============================  ==========  ==========  ==========  ========

The first measurement of the routed top took the extractor's parasitics
without writing them to SPEF, and the timer then saw no wire at all (taps at
106.7 ps). The script now reads them back from SPEF, and its mean arrival of
the top's flops at SS (516.1 ps) equals sign-off's clock latency of the same
layout. The top's own spread of 55.7 ps comes from the delay lines, which
are set by whole cells of about 25 ps, and from the deeper spine tree of
column 0. The lane-level spread comes from the lane's own tree and is left
to the lane's flow.

6 Layout
========

``make top-gds`` streams ``build/pcl/6_final.gds`` with KLayout and the
platform's layer map, keeping the cells as instances. The lane's GDS did not
exist, so ``pcl_lane`` stays a black box in the stream. The routed picture is
``runs/pcl_routed.png``.

7 Timing after routing
======================

The routed top of top-r7 is timed by sign-off with extracted parasitics and
the lane views after its tree (``build/signoff_views/pcl``). The worst paths
are listed below.

=================  ==========  ===========  ===================================================
Check              Slack (ps)  Endpoints    Worst path
=================  ==========  ===========  ===================================================
func SS setup      -5.1        1 of 983     ``u_lane2/scan_out[14]`` to ``scan_out[62]``
func SS hold       -29.7       724          ``hdr_src_addr[249]`` to ``u_header_stage7``
func TT hold       -33.9       824          ``hdr_src_addr[149]`` to ``u_header_stage4``
func FF hold       -35.0       1,013        ``hdr_src_addr[149]`` to ``u_header_stage4``
shift FF hold      -35.0       1,089        as func
=================  ==========  ===========  ===================================================

The setup miss is a budget conflict. The lane and the top both give
``scan_out`` half a period, and the top still needs its output buffer and
the wire across the lane to the north or south edge, so the budgets must be
split between the levels.

The hold misses sit on the input ports, whose minimum delay of 0 ps counts
from the register nearest the mean arrival. That register
(``u_result_stage5.out_action[0]_reg``, column 2) was clocked at 171.7 ps at
FF on the early path in an OpenROAD session on the routed top, while the
header flops of column 1 were clocked at 197.2 ps on the late path, and the
input path adds only its port buffer (10 ps):

.. code-block:: text

   u_result_stage5.out_action[0]_reg/CLK (reference)     171.7
   hdr_dst_addr[45] (in)                          0.3   172.0
   input263/Y (BUFx2_ASAP7_75t_L)                 9.9   181.9
   clkbuf_leaf_11_htree_tap1/Y (capture clock)           197.2
   slack (VIOLATED)                                      -30.3

Hold was repaired at global route to +2.7 ps at SS, on an estimate in which
the clock arrivals and the reference register differed from the routed
layout. The misses need a hold repair on extracted parasitics after
routing, which section 9 describes.

8 Sign-off
==========

The full run of top-r7 (``build/signoff/pcl``, 29 min) read the lane by the
views of the placed lane, which ``signoff/pcl.toml`` named at the time. Those
views have an ideal clock, so each lane clock pin loads its column node with
2,112.8 fF of flop clock pins and carries no insertion. The column nodes
then drove 4,232 fF, the clock reached the top's registers 1.34 ns after the
pin, and slack, clocks, electrical, constrained, crossings and the drop all
failed on that view alone. The configuration now names the views written
from the lane after its tree, and those checks were run again on the same
layout (``build/signoff_views/pcl``). The verdicts of both runs follow.

=============  ==============  ===============  ====================================================
Check          Full run        Views run        Note
=============  ==============  ===============  ====================================================
function       pass            -                design, bench, coverage, mutants, gatesim
logic          pass            -                size, structure, equiv, rtl
crossings      fail            pass             lane ``scan_out`` had no clock arc in the placed view
placement      pass            -
macros, grid   pass            -
routing        pass            -                router's checker, opens, shorts
lvs            pass            -                ``pcl_lane`` a black box with its LEF pins
drc            fail            -                see below
power          pass            pass
ir             fail            see note         3.83% VDD, 4.42% VSS in the full run
slack          fail            fail             section 7
clocks         fail            pass             port skew 89 ps in the full run
electrical     fail            pass
constrained    fail            pass             lane ``scan_out`` unconstrained in the placed view
sdc            pass            pass
levels         n/a             -                the lane has no GDS yet
record         error           -                no row for ``pcl`` in ``runs/signoff.csv``
=============  ==============  ===============  ====================================================

The deck ran on 482 of the die's 2,407 windows and found four rules broken.

=====================  ========  =======================================================
Rule                   Markers   Cause
=====================  ========  =======================================================
M4.W.3                 12        H-tree rule at twice the M4 width, an even multiple
M5.W.3                 2         the same on M5
M6.W.2                 1,619     M6 pads 1.6 um tall in the M5 to M8 supply stacks
V7.M7.EN.1             253       V7 enclosure in the 0.12 um M7 pads of those stacks
=====================  ========  =======================================================

The H-tree rule must leave M4 and M5 at their default width, or use an odd
multiple. The supply stacks need M7 straps of about 0.544 um between the M5
straps and the 1.6 um M8 straps, so that no M6 or M7 pad takes the M8 width.
Section 10 gives both fixes and their run.

9 Hold ECO on the routed top
============================

9.1 Stages
----------

Hold after routing is repaired by an ECO on the filled layout, in two
OpenROAD sessions driven by ``make top-eco``. The fill stage writes
``5_3_fill.odb`` and then extracts it to ``5_3_fill.spef``.
``flow/top/eco.tcl`` reads both, with the SPEF annotated at SS and FF
before the SDC is read, and repairs setup and then hold. Its changes are
written as a patch, ``5_4_eco_patch.tcl``, of new cells, resized cells and
rewired nets. ``flow/top/eco_route.tcl`` applies the patch to the filled
database between ``global_route -start_incremental`` and
``-end_incremental``, removes the wires of every changed net, so that every
other net keeps its guides and wires, and routes in detail on 6 threads. It
then fills again and writes ``6_final.odb``, its DEF, netlist and SPEF.
Should the router stop on a pin without access (``DRT-1231``), every signal
net is routed again on the same guides.

The repair runs on a copy whose wires and guides are removed. With the
router's guides in the database, the resizer hands each changed net to the
global router. Without ``global_route -start_incremental`` that crashed in
``grt::GlobalRouter::addDirtyNet``, and with it the first hold pass showed
no progress after 13 minutes, since every buffer started an incremental
route.

The SDC must be read after the SPEF. Read before it, the reference register
was chosen on unannotated arrivals, and the session saw hold at -24.3 ps at
FF where sign-off sees -35.0 ps.

9.2 Hold cells
--------------

The inputs need about 40 ps each at FF. The kit's hold cells, which the
flow otherwise bars with every ``xp`` drive, give more delay for their area
than a BUFx2, as the figures below at FF show.

=================  ==========  ==========  ============
Cell               Area (um2)  Delay (ps)  ps per um2
=================  ==========  ==========  ============
BUFx2              0.0729      11.0        150
HB1xp67            0.0583      9.8         169
HB4xp67            0.1021      28.6        280
=================  ==========  ==========  ============

They are three times slower at SS than at FF (HB4xp67 about 100 ps against
30 ps), which the resizer's setup guard does not foresee. In a trial of
the repair an HB4xp67 on ``cfg_out_ready`` took the encoder's beat buffer to
-44.8 ps at SS. Hold is therefore repaired in two passes, by a procedure in
``flow/top/corners.tcl`` that the tree and global route stages use too. The
first pass may use the hold cells, but not in the cones of the
configuration and reset inputs, and the second mends what is left with
BUFx2 cells. Neither pass may touch the nets from the pins to their port
buffers.

9.3 First ECO on top-r7
-----------------------

The first version of the ECO ran on the routed top of top-r7 with the two
passes, but before the pin nets were kept out and before changed nets were
estimated. It added 1,306 HB4xp67
and 137 BUFx2 cells and swapped ``output2671`` on ``scan_out[62]`` to SLVT.
Its guides were all made afresh, so that every net was routed again, and
detailed routing ended with no violation after three rounds in 50 minutes.
The layout was timed with ``make top-timing`` (``tests/flat/top_sta.tcl``),
which reads the routed database, its SPEF and the lane views at one corner
a session, as sign-off does. On the layout before the ECO it gives
sign-off's slacks of section 7 to 0.1 ps. The results are compared below.

=================  ==================  ==================
Check              Before the ECO      After the ECO
=================  ==================  ==================
func SS setup      +19.2 ps, 0         -109.4 ps, 10
func SS hold       -29.7 ps, 723       -15.7 ps, 15
func TT hold       -33.6 ps, 817       -22.0 ps, 18
func FF hold       -35.0 ps, 1,011     -25.0 ps, 19
=================  ==================  ==================

Each entry gives the worst slack and the number of endpoints below 0.
Both columns read the views of the lane's rebuilt tree, because
``build/pcl/lane_tree`` was written again for top-r8 and the views that
top-r7 was made with were lost. With them the scan output path closes
before the ECO.

Hold was repaired on 98% of the endpoints. The ten setup misses have a
hold cell on the net from the pin to the port buffer, which crosses the
lane, so that the hold cell drove the rest of the crossing:

.. code-block:: text

   hdr_dst_addr[20] (in)                          50.9   932.8
   hold14475/Y (HB4xp67_ASAP7_75t_L)             252.7  1185.5
   input190/Y (BUFx2_ASAP7_75t_L)                121.1  1306.5
   hold14476/Y (HB4xp67_ASAP7_75t_L)              64.3  1370.9
   slack (VIOLATED)                                     -109.4

The repair session estimated new nets with no wire at all
(``EST-0027``), so it did not see the crossing. The remaining hold misses
lie on paths that the ECO did not change, whose wires moved when every net
was routed again. The hold cells bring the top's hold buffers to 234 um2 of
2,444 um2, 9.6% against the 8% budget.

The ECO now keeps the pin nets out of hold repair, estimates new and
changed nets from placement, and routes globally with
``global_route -start_incremental`` around the patch, so that every other
net keeps its guides and wires. Its repair on the same layout meets hold at
SS and FF (+4.4 and +4.0 ps) and setup at SS (+17.5 ps) in its session with
1,174 new cells. That patch was not routed on top-r7.

10 Layer rules and supply (top-r8)
==================================

10.1 Run
--------

Run top-r8 repeats the whole flow, from synthesis on, with the changes of
sections 9 to 12. The lane had been placed again by its
own flow meanwhile, and top-r8 reads it from a copy of its databases in
``build/pcl/lane_source`` (placement and tree of run lane-r14), so that
later lane runs do not change it under the flow. The lane outline grew to
199.152 x 112.320 um, which gives a die of 829.224 x 284.040 um.

10.2 H-tree
-----------

The deck forbids a width that is an even multiple of the minimum on M4 to
M7 (rules M4.W.3 to M7.W.3, for shapes under 0.48 um on M4 and M5 and
0.64 um on M6 and M7). The tree's rule of double width broke it on M4 and
M5 where the column nets jog to the lane clock pins, and would break it on
M6 and M7 too. The rule of top-r8 is given below, with the clock nets above
the leaves routed on M6 and M7 (``set_routing_layers -clock M6-M7``).

=========  ==========  ============  ==========================
Layer      Width (um)  Spacing (um)  Multiple of minimum width
=========  ==========  ============  ==========================
M4, M5     0.024       0.048         1
M6, M7     0.096       0.064         3
=========  ==========  ============  ==========================

The global router then put the trunk on M7 (106 um) and the root, arms and
quarter nets on M6 (207 um each), where top-r7 had them on M3, M4 and M5.
The column nets, which end on the lanes' clock pins, count as leaves and
stay on M2 to M5 at the minimum width.

10.3 Supply
-----------

Stacked vias from the 0.12 um M5 straps to the 1.6 um M8 straps left M6
pads 1.6 um tall, against the 0.64 um of M6.W.2, and M7 pads 0.12 um wide
that did not enclose V7 (V7.M7.EN.1). The grid of top-r8 adds M6 and M7
straps, so that each via joins two straps that cross and every pad is no
larger than the crossing. The straps are listed below, with the pitch of
the cuts to the layer above in um.

=========  ==========  ==========  ==========  ==========================
Layer      Width (um)  Pitch (um)  Cuts above  Joined to
=========  ==========  ==========  ==========  ==========================
M5         0.120       5.4         0.078       M2 rails, M6
M6         0.288       10.8        0.078       M5 and the lanes' M5, M7
M7         0.544       10.8        0.078       M6, M8
M8         1.6         10.8        0.114       M7, M9
M9         1.6         25.0        -           M8, bump feed points
=========  ==========  ==========  ==========  ==========================

The widths of 0.288 and 0.544 um are odd multiples of the M6 and M7
minimum, and 0.288 um is the width of the kit's wide M5 to M6 via rule. The
M6 straps take about 7% of the spine's M6 tracks, which leaves the bus its
75%. M8 and M9 are unchanged, so the bump feed points of
``signoff/pcl.toml`` still lie on the M9 straps of their rails
(``flow/top/bumps.py``).

10.4 Results
------------

The placed top of top-r8 closes setup at SS with +38.9 ps and passes all 78
items of ``make top-check``. The stages after it are compared below at SS
setup and SS and FF hold, in ps.

=============================  ==========  ==========  ==========
Stage                          SS setup    SS hold     FF hold
=============================  ==========  ==========  ==========
Tree built, before repair      -77.1       -53.0       -46.8
After repair (placement est.)  +10.2       +1.4        -11.4
Global route, before repair    -48.1       -12.4       -13.2
Global route, after repair     +6.5        +4.1        -1.9
=============================  ==========  ==========  ==========

Global routing ends with no overflow on any layer, 852,070 um of wire and
18,005 nets. Detailed routing on 6 threads did not converge. It took 64
rounds and 5,662 s (4,247 markers after the first round, 52 after the
fifth) and left 31, with 821,830 um of wire and 191,747 vias. Every marker
lies along the upper lanes' spine edge at y = 167.4 um, where a VSS strap
of the new M6 grid (167.176 to 167.464 um) covers the wires that reach the
lane pins on M5:

.. code-block:: text

   violation type: Metal Spacing  srcs: net:lane_hdr_src_addr[199] net:VSS
       bbox = (301.0800, 167.2690) - (301.1280, 167.3040) on Layer M5
   violation type: Short          srcs: net:net1707 net:VSS
       bbox = (436.1940, 167.4240) - (436.2670, 167.4560) on Layer M6

With the tree on M6 and M7 the top's clock improved. ``clock_report.tcl``
of ``make top-clock-report`` was run on the filled layout of top-r8, one
corner a session, with the figures below against those of top-r7.

=============================  ===========  ===========  ===========  ===========
Item                           top-r7 SS    top-r8 SS    top-r7 FF    top-r8 FF
=============================  ===========  ===========  ===========  ===========
Tap spread (ps)                10.3         11.0         8.8          8.9
Insertion, latest sink (ps)    556.4        530.2        372.6        338.0
Skew, every sink (ps)          80.2         81.5         56.5         49.8
Skew, top flops (ps)           55.7         31.7         50.0         23.8
Top less lane mean (ps)        -1.2         -2.4         -5.5         -8.5
=============================  ===========  ===========  ===========  ===========

The top's flops are still 1.7 ps over their 30 ps share at SS. The lane's
own spread (59.5 ps at SS in the lane's report) fails as before.

``flow/top/pdn.tcl`` now places the M6 straps, modulo their half pitch of
5.4 um, where they keep the most room from both spine edges and the spine's
center line, which the H-tree's M6 wires follow. For the floorplan of
top-r8 that is 1.080 um, with the nearest straps at 117.576 and 166.176 um,
as a run of the stage on the top-r8 floorplan shows. This grid has not been
routed.

The filled layout of top-r8 before the ECO is timed below with
``tests/flat/top_sta.tcl``, one corner a session.

=================  ==========  ===========  ===================================================
Check              Slack (ps)  Endpoints    Worst path
=================  ==========  ===========  ===================================================
func SS setup      -16.4       7            ``u_lane0/scan_out[20]`` to ``scan_out[20]``
func SS hold       -26.0       386          header and bus inputs
func TT hold       -25.2       385          header and bus inputs
func FF hold       -23.5       485          header and bus inputs
=================  ==========  ===========  ===================================================

The hold cells of the earlier stages cut the hold misses after routing from
1,011 endpoints in top-r7 to 485. The ECO repair of top-r8 added 598
HB4xp67 and 46 BUFx2 cells and swapped four scan output buffers and one
NOR2 to SLVT, which met SS setup (+8.0 ps) and SS and FF hold (+4.4 and
+4.0 ps) in its session. The top's hold buffers come to 89.2 um2 of
2,302.8 um2 (3.9%) before the ECO and 153.6 um2 of 2,367.2 um2 (6.5%) with
it. The patch was not routed. Its route started on the layout with 31
markers and was stopped, so that the deck could run on the filled layout
before the deadline.

10.5 Deck
---------

The deck was run by ``signoff run ... --only drc`` on the filled layout of
top-r8 before the ECO (``build/signoff_drc/pcl``, 34 minutes on 4 cores),
through a copy of the configuration that names ``5_3_fill.odb`` and its
GDS. It drew 482 of the die's 2,407 windows. The rules that it found broken
are compared with those of top-r7 below.

=====================  ==========  ==========  ==============================================
Rule                   top-r7      top-r8      Where in top-r8
=====================  ==========  ==========  ==============================================
M4.W.3                 12          0
M5.W.3                 2           0
M6.W.2                 1,619       0
V7.M7.EN.1             253         0
M5.AUX.3               0           4           y = 167.30 um, at the router's markers
=====================  ==========  ==========  ==============================================

The four markers of M5.AUX.3 (``M5 may not bend``) lie where the router left
its markers along the upper lanes' spine edge and share their cause. Since
the drawn windows need not hold the H-tree, the deck was also run on 18
windows of 10 um around every buffer of the tree and every lane clock pin,
cut from the same GDS. It found only rules that stock blocks break, and
the latch-up rule, which needs the nearest tap that such a cut leaves out.

10.6 Flat timing
----------------

The routed lane's netlist and SPEF (lane-r16) appeared during the run, and
``tests/flat/flat_sta.tcl`` was run on them with the netlist and SPEF of
top-r8's filled layout, one corner a session. It gives the figures below.

=================  ==========  ==========  ==================================================
Check              SS (ps)     FF (ps)     Worst path
=================  ==========  ==========  ==================================================
Setup              -39.2       +87.4       ``ring_out_index[2]_reg`` to ``proto_map_word[50]_reg`` in each lane
Hold               -32.1       -18.7       ``hdr_dst_port[89]`` to its header flop at SS
=================  ==========  ==========  ==================================================

The setup miss is the lane's own and matches its sign-off, and the hold
misses are the top's inputs before the ECO. The routed lane is
202.176 um wide, while top-r8 was built on a lane of 199.152 um, so the
figures only show that the flat timing runs. ``make flat-timing`` itself
needs ``build/pcl/6_final.spef``, which the unrouted ECO did not write.

11 Scan output budget
=====================

The top's outside budget for ``scan_out`` stays at half a period. The limit
of the specification gives the scan ports ``output_pct = [0.0, 50.0]`` in
``func``, and sign-off reads the second figure as the least ``-max`` that
the SDC may give. A trial SDC with 330 ps on ``scan_out`` failed the check
``sdc`` on every lane scan output:

.. code-block:: text

   fail output_delay/func: scan_out[0], scan_out[100], scan_out[101] and 189 more:
        [0, 0.33] ns as written at SS (min at most 0, max at least 0.4165)

The budget is therefore shared inside the lane. A lane's scan output is
valid 514.5 ps after the lane's clock pin at SS, about 260 ps after the
edge reaches the lane's flops, so the lane uses 260 of its 392 ps, and the
top's port buffer and its wire across the lane must fit in the rest. In top-r7 the port buffer ``output2671`` (BUFx2)
drove 41.9 fF across ``u_lane2`` to the north edge, with a slew of 327 ps
at the pin, and took 151 ps, which gave the miss of -5.1 ps. The ECO's
setup repair on extracted parasitics swaps such a buffer to SLVT, and took
the path to +10.4 ps in its session on top-r7. No timing exception is used.

12 Lane views
=============

``make top-lane-views`` writes the placed lane's abstract and its timing
views at SS, TT and FF, one session each, into ``build/pcl/lane_placed``.
The lane's own flow writes the routed lane's hand-off views under the same
names into ``build/pcl_lane``, so neither flow overwrites the other's. Until
``build/pcl_lane/stamps/views.done`` exists, the top's floorplan and
placement read the placed lane's views and its back end the views after the
lane's tree in ``build/pcl/lane_tree``. Once it exists, every top stage reads
``build/pcl_lane``.

``signoff/pcl.toml`` names the folders by two entries of ``[vars]``,
``lane_abstract`` for the LEF and ``lane_views`` for the Liberty, both
``build/pcl_lane`` by default. ``make top-signoff`` and ``make top-early``
pass the folders that the layout was made with, and the step ``top_early``
of ``tests/ci.sh`` passes ``build/pcl/lane_placed`` for both.

13 First run on the routed lane (top-r10)
=========================================

The routed lane's views appeared at 14:49, 202.176 x 112.320 um, and run
top-r10 started the flow on them in ``build/pcl/r10`` with every fix above,
including the new M6 straps. The die grows to 841.320 x 284.040 um. The
run reached global routing and stopped there.

The first attempt stopped in the repair after the tree. Two delay buffers
of the H-tree, fixed by the tree stage, sat within a site of a neighbour,
and ``check_placement`` failed on the padding that the repair stage sets
(``DPL-0033``). The tree stage now legalises its cells with the same
padding. The stages that ran are compared below.

=============================  ==========  ==========  ==========
Stage                          SS setup    SS hold     FF hold
=============================  ==========  ==========  ==========
Placed, ideal clocks           +31.8       -           -
Tree built, before repair      -171.7      -78.5       -58.9
After repair (placement est.)  -81.1       -17.8       -22.1
Global route, before repair    -106.6      -23.0       -24.8
=============================  ==========  ==========  ==========

The worst setup paths end in the lanes. The reset from
``u_reset_pipe.stage[1]_reg`` at the spine's west end reaches
``u_lane3/rst_n`` with a slew of 221.5 ps and misses by 81.1 ps, and the
``scan_in`` ports of the lanes miss by up to 54.7 ps against the routed
lane's input arcs. Global routing ended with no overflow and 803,591 um of
wire, and the repair that follows stopped in the incremental router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (370, 289) usage=65535 limit=3300

The repair of top-r8 at the same stage ran through, so the cause was not
found. Run again in ``build/pcl`` from the same scripts, the stage stopped at
the same edge with the same figures. A trial that took the tree's
non-default rule off its 18 nets for the route and the repair stopped at the
same first move on ``u_lane3/rst_n`` too, on a vertical edge:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1287, 242) usage=65535 limit=3400

So the rule is not the cause, and the trial was not kept. A second trial
repaired on placement estimates, without the incremental router, and routed
the whole top again after the repair. It ran through but made setup worse,
because the estimates do not see the long reset wire that the route shows:

.. code-block:: text

   slack at global route
     ss   setup WNS   -106.6 ps  TNS     -337.3 ps  hold WNS    -23.0 ps
   slack at global route, repaired
     ss   setup WNS   -141.5 ps  TNS     -449.5 ps  hold WNS    -18.8 ps

That trial was not kept either. The run was not carried further.

14 Runs top-r11 and top-r12
===========================

Two changes let the top pass global routing on the routed lane's views.

The register that drives every lane's ``rst_n`` stood at the spine's west
end, pulled there by the reset pin, and its path to ``u_lane3`` at the
east end missed setup by 81.1 ps after the tree (top-r10). The global
placement now fixes it at the die's center, two rows below the middle bus
array, before it places the rest, so that no lane pin is more than about a
third of the die away.

The repair at global route stopped in the incremental router (``GRT-0228``)
on its first move, a buffer removal on the reset net. Without buffer
removal (``repair_timing -skip_buffer_removal``) the same repair ran
through on top-r10's database, and both runs below passed the stage.

Top-r11 was built on the views of lane-r16, and top-r12 on those of
lane-r17, with the same scripts. Their stages compare as below (ps; the
tree and repair stages on placement estimates, global route on its own
estimate, routed and ECO figures on the extraction, ECO figures in the
ECO's own session).

================================  ==================  ==================
Stage                             top-r11 (lane-r16)  top-r12 (lane-r17)
================================  ==================  ==================
Placed, ideal clocks, SS setup    +40.1               +60.2
Tree built, SS setup / hold       -70.8 / -71.3       -33.0 / -54.3
After repair, SS setup / hold     -58.7 / +7.4        +11.9 / +11.1
Global route, repaired, SS setup  -30.9               +5.9
Global route, repaired, hold      +6.6 SS, +1.6 FF    +3.9 SS, +2.7 FF
Routed, SS setup                  -20.8               +35.2
Routed, hold                      -26.0 SS, -21.5 FF  -32.8 SS, -28.8 FF
ECO, in its session, SS setup     -39.6               +14.1
ECO, in its session, hold         +5.1 SS, +4.0 FF    +5.8 SS, +4.0 FF
================================  ==================  ==================

The worst setup paths of top-r11 after the tree end on the lanes'
``scan_in[9]`` pins. The lane-r16 view asks for them 36.1 ps before its
clock pin, because inside the lane ``scan_in[9]`` passes eight hold
buffers and its port buffer (about 190 ps at SS) on its way to a
late-clocked flop. The lane-r17 view asks for the same pin about 100 ps
later, and top-r12 met setup from the repair after the tree on.

Both tops routed without a violation in five rounds of detailed routing
(3,177 s and 3,284 s at 6 threads), the markers at the upper lanes'
spine edge of top-r8 among them, now that the M6 straps keep off the
spine edges. Wire length was 882,478 um in top-r11 and 850,689 um in
top-r12.

The ECO of top-r11 added 467 cells and its incremental route ended
without a violation after 2,967 s. Timed again on its extraction
(``make top-timing``), top-r11 misses hold by 25.8 ps at SS on
``pbus_in[563]`` and by up to 21.1 ps at FF, all on ``pbus_in`` ports
into ``u_pbus_stage0``, which its ECO had left alone. The reason is the
port budgets' reference register. Before the ECO it was
``u_pbus_stage0.out_data[360]_reg``, whose clock shares the column's
branch with the bus array, so the path had 10.9 ps to spare. On the
routed ECO it is ``u_pbus_stage1.out_data[32]_reg`` in the next column,
whose common path with the array ends at the quarter node, and the same
path lost about 36 ps of reconvergence credit. Setup misses by 22.5 ps on
two lane scan inputs.

The full sign-off run on top-r11 (build/signoff/pcl_r11) passed 25
checks, clocks, lvs, ir, power and mutants among them, and the deck on 493
of the die's 2,465 windows found no marker of a judged rule. It failed
slack with the misses above, and routing and drc only because their
pending rows of top-r8 no longer fail. Flat timing with lane-r16's
netlist and SPEF gave -39.2 ps of setup at SS inside each lane, as the
lane's own sign-off, and -35.2 ps of hold at SS on the top's inputs.

The ECO of top-r12 added 999 HB4xp67 and 86 BUFx2, and its incremental
route ended without a violation after 3,019 s. The lane-r17 views that
it was built on had lost the lane's output arcs and input checks: the
grouping of bus pins, written for a model of split ports, wrapped each
bus of the new bus ports in a second one, and the top timed 8,458
endpoints where it should time 12,266. The views were written again
with the fix, and top-r12 was timed on them. Its figures below come from
``make top-timing`` (one corner a session) and ``make flat-timing`` with
lane-r17's netlist and SPEF.

==================  =====================  ====================
Figure              top-r12                Flat, with lane-r17
==================  =====================  ====================
Setup, SS           +11.6 ps               -8.2 ps (in a lane)
Hold, SS            -20.4 ps, 71 ends      -21.1 ps
Hold, TT            -19.5 ps, 91 ends      -
Hold, FF            -23.3 ps, 123 ends     -14.8 ps
==================  =====================  ====================

Every hold miss of the top runs from a lane's ``res_rule`` or
``res_action`` pins to the result stage's flops, the paths that the broken
views hid from every repair. The clock report (``make top-clock-report``)
on the routed top is given below.

=================================  ===========  ===========  =========
Figure                             SS           FF           Limit
=================================  ===========  ===========  =========
Insertion, pin to latest sink      503.4 ps     328.8 ps     595 ps
Lane tap spread                    10.0 ps      6.6 ps       20 ps
Skew, every flop and SRAM          71.9 ps      49.3 ps      100 ps
Skew, top flops                    55.8 ps      40.4 ps      30 ps
Top mean less lane mean            -1.3 ps      -4.2 ps      10 ps
Hold buffers, top                  5.59%        5.59%        8%
SLVT cells, top                    0.2%         0.2%         28%
=================================  ===========  ===========  =========

A full sign-off run with ``--record`` on top-r12 (build/signoff/pcl_r12)
ended SIGNOFF OPEN, with 25 checks passed, the deck on 493 of 2,465
windows among them. Slack, routing and clocks were open: the hold misses above, one M6
spacing marker between ``clknet_0_htree_tap3`` and ``htree_quarter1_net``
at (734.23, 142.02) um, and 72 ps of clock slew at TT on four pins of the
leaf ``clknet_leaf_6_htree_tap2``, which spans 90 um of the spine. Every
other check passed, gatesim, lvs, ir, power and mutants among them.

Run top-r13 repeated the flow on the corrected views. After the repair
at global route it met setup (+14.3 ps at SS) and hold at SS (+8.4 ps),
with -0.5 ps of hold at FF. Detailed routing ended without a violation
after four rounds (2,982 s, 777,058 um of wire). Routed, it missed hold
by 10.2 ps, and the ECO added 26 cells on 52 nets, whose route ended
without a violation after 2,760 s. Its figures below come from
``make top-timing`` and ``make top-clock-report``. Its full sign-off run
was not made.

=================================  =====================  =========
Figure                             top-r13                Limit
=================================  =====================  =========
Setup, SS                          +10.7 ps               0 ps
Hold, SS / TT / FF                 +7.2 / +7.2 / +2.4 ps  0 ps
Insertion, pin to latest sink, SS  485.5 ps               595 ps
Lane tap spread, SS / FF           5.2 / 4.6 ps           20 ps
Skew, every flop and SRAM, SS      82.4 ps                100 ps
Skew, top flops, SS / FF           81.3 / 53.6 ps         30 ps
Hold buffers, top                  8.41%                  8%
=================================  =====================  =========

Hold closed at the top, but with 8.41% of its cell area in hold buffers,
and the top's own flops spread over 81.3 ps at SS.

15 Open points
==============

The following were not run or not judged.

* Top-r12 was placed, routed and repaired on lane views that lacked the
  lane's output arcs and input checks, so the result stage's inputs from
  the lanes miss hold by up to 23.3 ps. Top-r13 repeats the flow on the
  corrected views and meets setup and hold in ``make top-timing``, but its
  full sign-off run and the run with ``--record`` were not made on it.
* The hold of the top's inputs depends on which register the port
  budgets take as their reference. A different choice on the routed ECO
  took about 36 ps of reconvergence credit from ``pbus_in`` paths in
  top-r11. The ECO repairs against the reference that it sees, so such
  paths can fail after it.
* The ECO repairs at SS and FF in one session, and TT is not repaired on
  its own.
* The top's own flop spread is 81.3 ps at SS in top-r13 (55.8 ps in
  top-r12, 31.7 ps in top-r8), over the 30 ps of a level, and its hold
  buffers take 8.41% of its cell area against 8%. The spine delay lines step in whole
  BUFx2 cells of about 25 ps.
* The scan output budget is met by sizing the top's crossing buffers. The
  specification gives each level half a period, and how that is shared
  between the lane and the top is for the specification to settle.
* The column nets of the H-tree end on the lanes' clock pins, count as
  leaves for the global router and run on M2 to M5 at minimum width, not on
  M6 and M7.
* The lane's own flop spread is over the 30 ps of a level.

16 Run top-r14
==============

Top-r14 runs the flow of commit 5a32141 on the views of lane-r19. The
spine trees take the fixes of the top's clock tree: single flops left on
branch nets join a leaf, late leaves get a branch buffer of their own,
leaves wider than 30 um are split, each column's delay line puts the port
registers at the lanes' mean and is trimmed by LVT to SLVT swaps, and the
H-tree rule spaces M6 and M7 at 0.072 um. The column nets of the H-tree get
guides on M6 and M7 down to each lane clock pin. The spine trees are
balanced to the routed lane's flop insertion (246.9 ps at SS).

.. code-block:: text

   column 0: 5 delay buffers, 4 of them SLVT, port registers -0.2 ps from the lanes (+6.1 before)
   column 1: 6 delay buffers, 6 of them SLVT, port registers +0.0 ps from the lanes (+0.0 before)
   column 2: 6 delay buffers, 6 of them SLVT, port registers +3.9 ps from the lanes (+3.9 before)
   column 3: 6 delay buffers, 2 of them SLVT, port registers +2.0 ps from the lanes (+2.0 before)
   slack at global route, repaired
     ss   setup WNS     12.6 ps  TNS        0.0 ps  hold WNS      2.9 ps
     ff   setup WNS    139.0 ps  TNS        0.0 ps  hold WNS      3.6 ps

Global routing had no overflow, and detailed routing ended without a
violation after 2,542 s at 8 threads. The routed top left -21.9 ps of hold
at SS and -21.6 ps at FF, which its ECO repaired in its own session with
317 new cells (+9.3 ps at SS, +4.1 ps at FF, setup +19.2 ps). The ECO's
route ended without a violation, and ``make top-timing`` on the result
gives the figures below.

.. code-block:: text

   top func ss: setup WNS 18.0 ps, hold WNS -6.3 ps TNS -17.9 ps, 3 endpoints below 0
   top func tt: setup WNS 99.4 ps, hold WNS -8.2 ps TNS -27.7 ps, 10 endpoints below 0
   top func ff: setup WNS 140.8 ps, hold WNS -10.7 ps TNS -67.5 ps, 13 endpoints below 0

The worst hold path runs from ``pbus_in[235]`` to
``u_pbus_stage0.out_data[235]_reg``, a bus input timed against the port
budgets' reference register, so the ECO's session, which read 4.1 ps at
FF, and the routed result differ by about 15 ps on these inputs, as in
top-r11. Top-r14 has no sign-off run. Columns 1 and 2 used every
delay buffer's SLVT swap, so their trim range is spent. Column 2 still
sits 3.9 ps late.
