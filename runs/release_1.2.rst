..  ===========================================================================
..  release_1.2.rst : record of the runs towards release 1.2
..  ===========================================================================

===================
Release runs, 1.2
===================

Release 1.1 broke one check that release 1.0 passed and made one listed
miss worse. Flat timing of lane-r23 in top-r19 misses hold at FF by
0.2 ps (release 1.0: +1.2 ps), and the top's flops spread over 40.2 ps at
SS (release 1.0: 37.1 ps), against the 30 ps share of a level. This
record gives the causes found, the mends, the probes that judged them,
and the runs made with them.

1 Flat hold at FF
=================

1.1 Cause
---------

Flat timing reads the path below at FF in both modes:

.. code-block:: text

   FAIL flat func ff hold: WNS -0.2 ps
   Startpoint: u_lane3/u_dst_port.g_level[2].g_search.level_key[6]_reg
   Endpoint:   u_lane3/u_dst_port.bound[385]_reg (SI)
     182.1 ^ u_lane3/clkbuf_regs_0_clk/Y        launch branch
     210.9 ^ u_lane3/clkbuf_0_clk/Y             capture branch (early/late at
                                                the column buffer's output)
     -21.1   clock reconvergence pessimism
      -0.2   slack (VIOLATED)

The launch and capture clocks part at the lane's clock pin, which the
top's column buffer drives over its wire, while the lane alone is driven
by its SDC's BUFx4 driving cell. Lane-r23 alone meets the same path by
+0.4 ps. The lane's ECO script (``flow/lane/eco.tcl``) wrote an empty
patch whenever the lane met 0 ps of setup and hold, so its 2 ps hold
margin served only a lane that already failed, and lane-r23 took no ECO.

On lane-r23's final layout, hold at FF has 5 endpoints under 1.5 ps and
15 under 2 ps, with the ``func`` and with the ``shift`` constraints alike
(a probe with ``find_timing_paths`` on the final database and its SPEF).

1.2 Mend
--------

Commit 7263256 made the lane's ECO repair a lane with any hold endpoint
under 1.5 ps at SS or FF, every such endpoint to 2 ps. On lane-r23's
filled layout it writes a patch of 15 hold buffers, which did not route
(section 1.3). The ECO as it stands repairs a lane with any hold endpoint
under 1.0 ps, 0.3 ps above the 0.7 ps by which flat timing reads worse.
Hold buffers go first onto nets of two pins only, every endpoint to 2 ps,
and only endpoints still under 1.0 ps then take a buffer on any net. A
patch whose route leaves violations is repaired once more without buffers
on the nets that feed the violations' loads.

1.3 ECO routes on lane-r23's filled layout
------------------------------------------

Each route ran on a copy of lane-r23's filled layout. Each first stopped
once on a scan enable pin without access (DRT-1231,
``u_src_addr.g_level[2].candidate[47]_reg/SE``), which the script
handles by routing that net again.

The patch of 15 buffers on any net left 9 violations at pins beside four
of the buffers:

.. code-block:: text

   Short            net3874 / net11283   M2  (73.426, 27.846) - (73.463, 27.864)
   Short            _02114_ / net3874    M3  (73.260, 27.841) - (73.278, 27.941)
   Short            clknet_2_0__leaf_..g_node[10]..gated_clk / net11285  M2  (74.506, 72.036)
   Short            _02325_ / _23584_    M2  (155.443, 82.800) - (155.651, 82.818)
   Spacing, EOL     _07156_ / net9881    M3  (72.396, 75.725) - (72.414, 75.739), 5 markers

Each of the 15 buffers took its input from the launching flop's QN net,
nine of them ahead of the scan link's own hold buffer, and the router
routes a rewired net again in whole; the QN nets named in the violations
have four and five pins. Routing the two nets of each violation again, twice,
left the same 9 at the same places, and so did routing the signal nets of
every cell within 1 um of them as well (212 nets). A round with 2 um was
not completed: with three routes side by side the machine ran out of
memory and the route was killed. The four buffers serve
``u_tag_map.g_group[1].entry[27]_reg/SI`` (1.31 ps before the ECO),
``u_src_addr.g_level[4].candidate[186]_reg/SI`` (1.41 ps),
``u_dst_addr.g_level[2].candidate[48]_reg/SI`` (1.64 ps) and
``u_src_addr.g_level[4].candidate[152]_reg/SI`` (1.77 ps).

With the nets of three pins or more kept, the repair placed 9 buffers,
each behind a scan link's own hold buffer, and left
``u_tag_map.g_group[1].entry[27]_reg/SI`` at 1.31 ps, the worst, whose
SI hangs on its driver's QN net. Its route left one short, on M2 at
(74.506, 72.036) between a gated clock leaf net and the output of the
buffer at ``u_src_addr.g_level[4].candidate[186]_reg/SI``; routing its
two nets again, and then the 48 nets of the cells within 1 um, left it
as it was.

Repaired again without a buffer on the net into
``u_src_addr.g_level[4].candidate[186]_reg/SI`` (1.41 ps), the other 8
buffers routed clean (commit ef6d273's ``flow/lane/eco.tcl`` and
``flow/lane/eco_route.tcl``, run step by step). The whole stage of that
commit, ``flow/lane/eco_rounds.sh``, then ran on another copy in 57 min
and wrote the same round-1 DEF:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup 7.9 ps, hold 0.4 ps, 0 slew violations
   round 1: ECO patch: 9 new cells, 0 resized, 0 moved, 0 removed, 18 nets rewired, 18 nets to route again
   round 1: violations left at 1 loads, the round is repaired again without buffers on their nets
   round 1: ECO patch: 8 new cells, 0 resized, 0 moved, 0 removed, 16 nets rewired, 16 nets to route again
   round 2: ECO input 5_4_eco_round1: setup 7.9 ps, hold 1.3 ps, 0 slew violations
   register swaps: 0 made, 0 taken back for hold; setup 7.9 to 7.9 ps, hold 1.3 to 1.3 ps

1.4 Flat timing with the probe's lane
-------------------------------------

``tests/flat/flat_sta.tcl`` timed top-r19's final netlist and SPEF with
the probe's lane (the 8-buffer layout, its netlist and its SPEF) in all
eight places:

.. code-block:: text

   PASS flat func ff hold: WNS 0.7 ps
   PASS flat shift ff hold: WNS 0.7 ps
   PASS flat func ss setup: WNS 10.2 ps
   PASS flat func ss hold: WNS 2.2 ps
   PASS flat shift ss setup: WNS 3527.8 ps
   PASS flat shift ss hold: WNS 2.2 ps

The probe's lane alone (``tests/flat/lane_sta.tcl``) meets setup by
+7.2 ps at SS and hold by +1.3 ps at FF in both modes. The worst hold path at FF runs inside ``u_lane3`` from
``u_src_addr.g_level[4].g_children.low_child[27]_reg`` to
``u_src_addr.g_level[4].candidate[186]_reg/SI``, the endpoint left
without a buffer, which the lane alone meets by 1.41 ps, so flat timing
read that path 0.7 ps worse.

2 The top's flop spread
=======================

2.1 Cause
---------

A probe read the SS arrival of every top flop of top-r19 with one corner
loaded: on the routed layout with the clock report's extraction, and on
the databases after the tree and after its repair with placement
estimates. Its ends were:

=============================================  ==========  ==========================
Leaf net (flops)                               Routed SS   Branch
=============================================  ==========  ==========================
``clknet_leaf_25_htree_tap3`` (20)             474.1 ps    ``clkbuf_branch_extra0_htree_tap3``
``clknet_leaf_12_htree_tap3`` (20)             514.3 ps    ``clkbuf_2_3__f_htree_tap3``
=============================================  ==========  ==========================

Both lie in column 3. The tree builder's branch ``clkbuf_2_3__f_htree_tap3``
fed 17 leaves spread over 129 um along the spine, and its leaves were late.
The tree script's late-leaf step gave the latest of them,
``clknet_leaf_25_htree_tap3``, a branch buffer of its own: the step's log
reads it 22.7 ps after the column's mean before the move, and the probe
reads it 19.5 ps before the mean after it (placement estimate). So the
step moved the leaf past the mean to the top's earliest arrival, while
the branch that it left still held the latest. The other three columns
spread over 17.2 to 18.3 ps routed and column 3 over 40.2 ps. The
databases of top-r17 were not kept, so whether its tree had the same
shape is not known.

Placement estimates read every arrival about 55 ps later than the routed
layout, but within a column a flop's offset from the column's mean moved
between them by 2.4 to 3.9 ps (one standard deviation a column).

2.2 Mend
--------

Commit 7263256: the late-leaf step of ``flow/top/htree.tcl`` is replaced
by a balance of each column's leaves, whose every move is timed and kept
only if it narrows the column's spread by 0.5 ps or more. Run on a copy of top-r19's scan-stitched placement with
lane-r23's views, it made 1 move in column 0, 1 in column 1, none in
column 2 and 7 in column 3, which went from 40.2 to 13.0 ps at the
estimate:

.. code-block:: text

   [INFO FLW-0050] column 0: flops spread 11.3 ps at SS (placement estimate), 14.7 before balance
   [INFO FLW-0050] column 1: flops spread 20.2 ps at SS (placement estimate), 25.0 before balance
   [INFO FLW-0050] column 2: flops spread 23.0 ps at SS (placement estimate), 23.0 before balance
   [INFO FLW-0050] column 3: flops spread 13.0 ps at SS (placement estimate), 40.2 before balance

The same commit reads the SDC after the wires are estimated in the tree
repair and the global route. On the balanced tree, the reference register
of the port budgets, which the SDC takes from the arrivals that it sees,
was otherwise taken on arrivals without wires, 9 ps before the mean, and
the repair then left setup at -57.2 ps.

2.3 Probe results
-----------------

On that copy, through the tree repair and the global route with its
repair, against top-r19's own stages:

======================================  ====================  ====================
Figure                                  top-r19               Probe
======================================  ====================  ====================
After tree repair, setup / hold SS      +2.4 / -9.3 ps        +13.9 / +2.3 ps
After tree repair, hold FF              -18.3 ps              -1.0 ps
Global route, repaired, setup SS        +10.5 ps              +8.7 ps
Global route, repaired, hold SS / FF    0.0 / -3.6 ps         +9.7 / +2.9 ps
Top flops at global route, SS           457.1 to 500.8 ps     465.7 to 495.5 ps
Spread at global route, SS              43.7 ps               29.8 ps
Filled layout, setup / hold SS          -18.5 / -11.8 ps      -4.6 / -11.2 ps
Filled layout, hold FF                  -14.5 ps              -14.4 ps
Routed spread of the top's flops, SS    40.2 ps (final)       19.8 ps (filled)
Routed spread of the top's flops, FF    28.0 ps (final)       19.2 ps (filled)
======================================  ====================  ====================

The filled layout's figures are the ECO session's (``flow/top/eco.tcl``,
round 1 input, SS and FF loaded, signoff's extraction of the layout). The
probe's ECO patch was written (146 new cells, against 152 for top-r19's
round 1) but not routed.

The clock report (``tests/clock/clock_report.tcl``) on the probe's
global route read 29.7 ps at SS and 18.6 ps at FF over the top's flops,
and failed ``skew_top_lanes`` at +11.7 ps at SS on that estimate. On the
probe's filled layout, extracted, it reads:

.. code-block:: text

   PASS ss tap_spread: 3.9 ps (243.0 to 246.9), limit 20
   PASS ss insertion: 522.2 ps to the latest flop or SRAM clock pin, limit 595
   PASS ss skew: 63.1 ps over every flop and SRAM clock pin (459.1 to 522.2), limit 100
   PASS ss skew_top_level: 19.8 ps over the top's flops, limit 30
   FAIL ss skew_lane_level: 41.3 ps over a lane's flops (lane report), limit 30
   PASS ss skew_top_lanes: top mean less lane mean -3.5 ps, limit 10
   PASS ff skew_top_level: 19.2 ps over the top's flops, limit 30

The lane's own spread is lane-r23's and is not changed by this work.

2.4 The probe's top through its ECO
-----------------------------------

The top's ECO stage (``flow/top/eco_rounds.sh``) then ran on the probe's
filled layout, timed with lane-r23's views, in 3,452 s. Round 1's route
left no open net (top-r18 and top-r19 lost an M7 run of
``htree_root_net`` there), and round 2 found nothing to route:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup -4.6 ps, hold -14.4 ps, 1 slew and 0 capacitance misses
   round 1: ECO patch: 146 new cells, 1 resized, 0 moved, 0 removed, 294 nets rewired, 296 nets to route again
   no open net in 5_4_eco_round1
   round 2: ECO input 5_4_eco_round1: setup 8.5 ps, hold 4.2 ps, 0 slew and 0 capacitance misses
   finishing swaps: 204 made, 0 taken back for hold; setup 8.5 to 8.5 ps, hold 4.2 to 4.2 ps, slew misses 0 to 0

The clock report on the probe's final top, with the probe's final lane
(section 1.3) for the lane's cell shares:

.. code-block:: text

   PASS ss tap_spread: 3.8 ps (243.1 to 246.9), limit 20
   PASS ss skew_top_level: 19.2 ps over the top's flops, limit 30
   FAIL ss skew_lane_level: 41.3 ps over a lane's flops (lane report), limit 30
   PASS ss skew_top_lanes: top mean less lane mean -4.3 ps, limit 10
   PASS ss hold_buffers_top: 166.0 of 2402.8 um2, 6.91%, limit 8%
   PASS ff skew_top_level: 18.2 ps over the top's flops, limit 30

Flat timing of the probe's final top with the probe's final lane:

.. code-block:: text

   PASS flat func ff hold: WNS 0.8 ps
   PASS flat shift ff hold: WNS 0.8 ps
   PASS flat func ss setup: WNS 11.6 ps
   FAIL flat func ss hold: WNS -0.4 ps
   FAIL flat shift ss hold: WNS -0.4 ps

The SS miss is at the top's input ``pbus_in[104]`` into
``u_pbus_stage0.out_data[104]_reg/D`` (clocked at 517.5 ps, early), whose
input delay flat timing counts from the register that it takes as the
mean, ``u_lane0/u_dst_addr.g_level[3].candidate[113]_reg`` (446.5 ps,
early). The probe's top alone (``tests/flat/top_sta.tcl``, its own
SDC, lane views at SS) meets hold at SS by +8.7 ps and at FF by +4.2 ps,
and setup by +8.7 ps. Flat timing thus reads the top's hold at SS 9.1 ps
worse than the top alone, as it did in release 1.1 (top-r19: +11.5 ps
alone, +2.3 ps flat). Flat timing takes its reference register among the
lanes' registers as well as the top's, while the top's SDC takes it among
the top's alone, and the input budgets count from it. The top's hold at
SS came out 2.8 ps lower on the probe than in top-r19, which was enough
to fail. It is not mended: the top's hold repair keeps no margin for the
difference, and why flat timing's reference lies so early was not traced.

3 Runs
======

``make signoff HANDOFF_LANE_RUN=lane-r24 HANDOFF_TOP_RUN=top-r20`` was
started at 21:49:58 UTC on 2026-12-27 in a clean clone of commit 7263256
with an empty build folder, moved to commit c1c70b6 during the lane's
route, and stopped at 22:58 UTC in the lane's ECO stage, once the probes
of section 1.3 had shown that its patch would not route. Its lane's
filled layout gave the ECO the same input as lane-r23's:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup 7.9 ps, hold 0.4 ps, 0 slew violations

The names lane-r24 and top-r20 are left to the release run. No layout of
either level has been built with commit ef6d273, and the release's
``make signoff`` from an empty build folder is still to be made.
