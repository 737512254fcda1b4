..  ===========================================================================
..  top_back_end.rst : top level from placement to layout
..  ===========================================================================

===========================
pcl top level back end
===========================

1 Design
========

The placed top is carried through scan stitching, its own H-tree, repair at
SS and FF, global and detailed routing, fill and a GDS. Each stage is one
OpenROAD script under ``flow/top`` with its own checkpoint in ``build/pcl``,
driven by ``make top-cts``, ``make top-route`` and ``make top-gds``. The
clock figures come from ``make top-clock-report`` and the flat timing from
``make flat-timing``.

Two runs are recorded. Run top-r6 was the first pass of the new stages on the
top-r5 placement. Run top-r7 repeats it with the fixes below, on a placement
rebuilt from the lane-r8 abstract (placed WNS +40.9 ps at SS). Both read lane
timing views written from the lane after its clock tree
(``build/pcl_lane/4_3_cts_repair.odb``), because the routed lane views were
not ready. The lane's flop insertion is read from the lane's clock report.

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
layout. The misses need a hold repair on extracted parasitics
after routing (an ECO stage with incremental global and detailed routing),
which was not run.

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
Both change the floorplan stages, and neither was run again.

9 Open points
=============

The following were not run or not judged.

* The routed lane's views, netlist, SPEF and GDS did not exist during the
  run. The top was built on the placed lane's abstract and timed by views of
  the lane after its tree, the GDS holds the lane as a black box, and
  ``make flat-timing`` fails on the missing lane netlist and SPEF.
* The delay lines were set on the placement estimate and against the lane's
  own placement estimate of its insertion. They must be set again against
  the routed lane, whose flow reports up to 535 ps of insertion at SS.
* Hold after routing is missed by up to 35.0 ps on the header inputs. An ECO
  stage with hold repair on extracted parasitics is needed.
* The layers that the router gave the H-tree nets were not checked, beyond
  the totals per layer.
* The lane's own flop spread (62.6 ps at SS) is over the 30 ps of a level.
* ``cfg_out_ready`` to the encoder's beat buffer was the worst setup path
  after the tree (-8.6 ps in top-r6). Registering ``cfg_out_ready`` ahead of
  the beat buffer would remove it.
