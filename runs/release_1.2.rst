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
to fail. Section 2.5 traces the difference to the top's clock and mends
it there.

2.5 The top's flops against the lanes' in flat timing
----------------------------------------------------

A probe (one ``sta`` session a corner, as ``tests/flat/flat_sta.tcl``
loads the design, with the SDC read) read the mean clock arrival, midway
between early and late, over the registers that ``at_mean_arrival`` ranks
in flat timing, on the probe's final top and final lane of section 2.4:

==============================  ==========  ==========
Registers                       SS          FF
==============================  ==========  ==========
Top's flops (3,538)             488.4 ps    310.8 ps
Lanes' flops (62,664)           480.0 ps    312.4 ps
Lanes' SRAM clock pins (80)     447 to 455  291 to 296
Every register (66,282)         480.4 ps    312.3 ps
==============================  ==========  ==========

Flat timing thus counts the block's port budgets from a register 8.0 ps
before the mean of the top's flops at SS, from which the top alone counts
them, and reads every top input's hold 8 ps worse and its setup 8 ps
better: ``pbus_in[104]`` -0.4 ps flat against +8.7 ps alone, and the
input setup from ``cfg_out_ready`` +15.7 ps flat against +8.7 ps alone.
The outputs' hold, 119.2 ps at SS and 54.0 ps at FF in flat timing, is not
near its limit.

The top's tree stage (``flow/top/htree.tcl``) sets each column's delay
line until the column's port registers have the tap arrival plus the
lane's flop insertion, which it reads from the lane's routed clock report
(250.4 ps at SS). That report timed the lane with its SDC's BUFx4 driving
cell on ``clk``. The tap arrival at the lane's pin already holds the top's
column buffer that drives it, so the driver's delay was counted twice.
From the lane's first clock buffer, the lane alone and flat timing agree
(229.4 ps alone, 230.6 ps for ``u_lane3`` in flat timing, at SS); from the tap, flat timing reads the lanes'
flops 235.5 ps later at SS and 145.0 ps at FF (report: 149.8 ps). The
clock report, which adds the same report to the taps, read the top 4.3 ps
before the lanes at SS, and flat timing reads it 8.4 ps after them.

Mends:

- Commit dc4508b, ``flow/lane/clock_routed.tcl``: the lane's routed clock
  report is written one corner a session, with ``clk`` free of a driving
  cell and given the pin transition (35 ps at SS, 27 ps at FF) that puts
  flat timing's slew (56 and 48 ps) on the lane's first clock buffers. On
  the probe's final lane it reads 236.8 ps at SS and 145.8 ps at FF.
- Commit dc4508b, ``flow/top/balance.tcl``: the tree stage and the global
  route set the lines on estimates, and the routed top differs from them
  (the clock report read the probe's top 11.0 ps after the lanes at SS on
  the global-route estimate and 4.1 ps before them on the filled layout).
  The ECO stage therefore first times the filled top with the final lane
  flat at SS and swaps delay-line buffers between LVT and SLVT (one
  footprint and one set of pins) until each column's port registers lie
  within half a swap of their two lanes' flops. The swaps are applied
  without routing, before the ECO's rounds. Commit 11d5f7c lets the
  patch's swaps through the tree stage's freeze (ODB-0368).

The balance works at SS only. At FF the top's delay lines and the lanes'
trees scale differently: on the probe's final layouts the top was 8.4 ps
after the lanes at SS and 1.6 ps before them at FF.

2.6 The probe with both mends
-----------------------------

On a copy of top-r19's scan-stitched placement, with the lane report of
commit dc4508b written from the probe's final lane (section 1.3), the tree
stage left the four columns at +2.5, +0.1, -0.8 and +1.1 ps from their
lanes on placement estimates (five delay buffers each, 5, 3, 5 and 1 of
them SLVT). The tree repair met setup by +16.4 ps at SS and left hold at
-6.6 ps at SS and -18.2 ps at FF, on ``rst_n`` into
``u_reset_pipe.stage[0]_reg``, whose input cone the first hold pass keeps
from hold cells. The global route's repair met setup by +8.5 ps and hold
by +6.8 ps at SS and +2.6 ps at FF. Detailed route and fill left no
violation. The clock report read, at global route and on the filled
layout:

.. code-block:: text

   global route:  FAIL ss skew_top_lanes: top mean less lane mean +11.0 ps, limit 10
   filled layout: PASS ss skew_top_lanes: top mean less lane mean -4.1 ps, limit 10
   filled layout: PASS ff skew_top_lanes: top mean less lane mean -9.6 ps, limit 10
   filled layout: PASS ss skew_top_level: 20.4 ps over the top's flops, limit 30
   filled layout: PASS ff skew_top_level: 19.4 ps over the top's flops, limit 30

The ECO stage's balance on the filled layout:

.. code-block:: text

   balance before: top flops 473.9 ps, lane flops 477.0 to 482.8 ps, every register 478.6 ps, top less every register -4.7 ps
   balance column 0: 5 delay buffers, 1 swapped, port registers -6.4 to -1.8 ps from the lanes (4.6 ps a swap)
   balance column 1: 5 delay buffers, 0 swapped, port registers -1.3 to -1.3 ps from the lanes (5.0 ps a swap)
   balance column 2: 5 delay buffers, 1 swapped, port registers -5.9 to -1.5 ps from the lanes (4.5 ps a swap)
   balance column 3: 5 delay buffers, 1 swapped, port registers -5.5 to -1.8 ps from the lanes (3.7 ps a swap)
   balance after: top flops 477.5 ps, lane flops 477.0 to 482.8 ps, every register 478.8 ps, top less every register -1.3 ps

The ECO's rounds then ran on the balanced layout (3 rounds, each routed,
and the finishing swaps):

.. code-block:: text

   round 1: ECO input 5_3_balance: setup -12.6 ps, hold -14.8 ps, 1 slew and 0 capacitance misses
   round 1: ECO patch: 186 new cells, 2 resized, 0 moved, 0 removed, 378 nets rewired, 382 nets to route again
   round 2: ECO input 5_4_eco_round1: setup -19.8 ps, hold -6.3 ps, 0 slew and 0 capacitance misses
   round 2: ECO patch: 2 new cells, 0 resized, 0 moved, 0 removed, 12 nets rewired, 12 nets to route again
   round 3: ECO input 5_4_eco_round2: setup -10.6 ps, hold 4.0 ps, 0 slew and 0 capacitance misses
   round 3: ECO patch: 2 new cells, 0 resized, 0 moved, 0 removed, 11 nets rewired, 11 nets to route again
   finishing swaps: 227 made, 0 taken back for hold; setup -20.4 to -16.1 ps, hold 4.0 to 4.0 ps, slew misses 0 to 0

Every layout that the stage wrote had no open net. The clock report on
the probe's final top, and flat timing of it with the probe's final lane:

.. code-block:: text

   PASS ss skew_top_level: 19.1 ps over the top's flops, limit 30
   PASS ss skew_top_lanes: top mean less lane mean -0.5 ps, limit 10
   PASS ff skew_top_level: 19.2 ps over the top's flops, limit 30
   PASS ff skew_top_lanes: top mean less lane mean -8.5 ps, limit 10
   FAIL flat func ss setup: WNS -17.8 ps
   PASS flat func ss hold: WNS 9.3 ps
   PASS flat shift ss setup: WNS 3497.1 ps
   PASS flat shift ss hold: WNS 9.3 ps
   PASS flat func ff hold: WNS 0.7 ps
   PASS flat shift ff hold: WNS 0.7 ps

Flat hold at SS went from -0.4 to +9.3 ps. Flat setup at SS misses by
17.8 ps on the input ``cfg_out_ready`` into
``u_cfg_encoder.u_beat_buffer.entry[0][115]_reg``, and the top alone
misses the same paths by 16.1 ps after the finishing swaps. Each round's
session repaired them to +8.2 to +8.7 ps, and each routed round read them
at -10.6 to -20.4 ps: the gap of the pending row ``lane_eco_setup``,
which these commits do not mend. Round 1 started from -12.6 ps on these
paths, against -4.6 ps in section 2.4. The filled layout before the
balance read -13.0 ps on the same path (one session at SS and FF with
its extraction), so the balance did not cause it: the input delay counts
from ``u_pbus_stage0.out_data[58]_reg`` at 508.6 ps (late), the capture
register is clocked at 446.0 ps (early), and the 280 ps from the port
run through the fan-out of ``cfg_out_ready``. Why this tree puts the
beat buffer's leaf nearer the early end of the top's flops than the tree
of section 2.4 was not traced. So the probe does not close, and the
mends of this section are judged on flat hold and on the clock report
only.

2.7 The ECO's setup on rewired nets
-----------------------------------

Probes on the layouts of section 2.6, each one ``openroad`` session with
both corners and the layout's own extraction:

- Round 1's patch applied to the balanced layout in a fresh session read
  setup +6.1 ps at SS, as the round's session did. The routed round 1
  read -19.8 ps on the same cells: from ``load_slew13271`` (BUFx24) over
  ``net13271`` to ``_10623_`` (AO21x1), wire and gate took 141.6 ps,
  against 133.1 ps before the round. ``net13271`` has 50 loads within
  35 x 5 um, its driver at the east end, and reads 60.2 fF and 83.2 ps of
  wire to the far loads, where the slew is 250 ps.
- Each round's patch swapped the pins of ``_10623_`` (``net13271`` on
  A1 in round 1, on A2 in round 2, on A1 in round 3), so each round
  removed the wires of the 50-load net and routed it again. The session
  times such a net on what is left of its extraction, and a new net on no
  wires at all (EST-0027).
- A placement estimate does not stand in: estimating the 258 nets of the
  100 worst setup paths of the routed round 1 took setup at SS from
  -19.8 to +21.2 ps and at FF from 61.0 to 133.1 ps. With the estimate
  loaded before the extraction, so that the resizer estimates the nets
  that it changes, a session of round 1 without pin swaps ended at
  +18.5 ps at SS and 140.5 ps at FF, against +8.5 and 97.8 ps without
  the estimate.

Mend, commit 57260af, ``flow/top/eco.tcl``: the repair swaps no pins,
aims 15 ps above zero in place of 5 ps, and a cell swapped to a master
of the same outline, pins and routing obstructions (a threshold flavour)
keeps its place and the wires of its nets. On the balanced layout of
section 2.6 its session read setup +12.8 ps at SS and hold +4.0 ps at FF
(188 new cells, 4 resized, 1 of them in place, 382 nets to route again).
No probe routed it; the release run of section 3.2 is its first use.

3 Runs
======

3.1 A first attempt
-------------------

``make signoff HANDOFF_LANE_RUN=lane-r24 HANDOFF_TOP_RUN=top-r20`` was
started at 21:49:58 UTC on 2026-12-27 in a clean clone of commit 7263256
with an empty build folder, moved to commit c1c70b6 during the lane's
route, and stopped at 22:58 UTC in the lane's ECO stage, once the probes
of section 1.3 had shown that its patch would not route. Its lane's
filled layout gave the ECO the same input as lane-r23's:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup 7.9 ps, hold 0.4 ps, 0 slew violations

3.2 The release run
-------------------

The same command was started at 03:20:49 UTC on 2026-12-28 in a clean
clone of commit dc4508b with an empty build folder (15 cores, 47 GB, with
the probes of section 2.6 beside it). At 04:42, during the lane's route,
the clone was moved to commit 11d5f7c, which changes only
``flow/top/eco_route.tcl``, a file of the top's ECO stage, which had not
started. The lane's ECO stage wrote the same patches as the probe of
section 1.3, and the lane's route step passed after 8,506 s:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup 7.9 ps, hold 0.4 ps, 0 slew violations
   round 1: ECO patch: 9 new cells, 0 resized, 0 moved, 0 removed, 18 nets rewired, 18 nets to route again
   round 1: violations left at 1 loads, the round is repaired again without buffers on their nets
   round 1: ECO blocked: 1 nets feed the loads of violations that did not route
   round 1: ECO patch: 8 new cells, 0 resized, 0 moved, 0 removed, 16 nets rewired, 16 nets to route again
   round 2: ECO input 5_4_eco_round1: setup 7.9 ps, hold 1.3 ps, 0 slew violations
   register swaps: 0 made, 0 taken back for hold; setup 7.9 to 7.9 ps, hold 1.3 to 1.3 ps
   final lane from 5_4_eco_finish

The top's tree stage left its columns at +0.9, +0.3, +3.9 and +0.2 ps
from their lanes on placement estimates (5, 5, 5 and 6 delay buffers, 5,
4, 5 and 5 of them SLVT), the tree repair met setup by +2.7 ps and left
hold at -3.1 ps at SS and -16.3 ps at FF, and the global route's repair
met setup by +7.7 ps and hold by +11.6 ps at SS and +4.9 ps at FF.

The lane's sign-off steps ran beside the top's route. The run that records
the figures ended SIGNOFF PARTIAL as it must (27 checks passed, the deck
check not run), and the run with the release bars ended:

.. code-block:: text

   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.007182 hold_slack_ns=0.001308 ...

in 3,845 s for both runs. The lane's scan shift simulation passed on the
routed netlist (``SCAN PASS 24 chains, 7833 flops``, 106 s). Lane-r24 is
lane-r23's layout with the 8 hold buffers of its ECO; it meets setup by
+7.2 ps at SS and hold by +1.3 ps at FF.

The run was stopped at 07:15 UTC, in the top's detailed route (its first
optimization pass, after 60 min, with the probe's ECO route beside it),
so that the probe of section 2.6 had the machine's cores to finish.
Every stage up to the top's global route is in
the build folder with its stamp. The run is to be taken up again on the
same build folder, where make redoes the top's detailed route and every
step after it, and keeps each earlier stage whose inputs are unchanged.

3.3 The run taken up again
--------------------------

The build folder of section 3.2 was taken up again at commit b5b63ee,
where make redid the top's detailed route and fill, and moved to commit
57260af (the ECO mend of section 2.7) before the top's ECO stage. The
stage balanced the delay lines (setup of the top alone -2.3 to +1.0 ps
against every register, 3 swaps; no open net in the filled or the
balanced layout), and its round 1 session ended:

.. code-block:: text

   round 1: ECO input 5_3_balance: setup -6.7 ps, hold -17.2 ps, 0 slew and 0 capacitance misses
   round 1: ECO patch: 237 new cells, 20 resized (17 in place with their wires), 1 moved, 0 removed, 472 nets rewired, 480 nets to route again

The machine was replaced before 10:22 UTC on 2026-12-28, during round
1's route, and the build folder was lost with it.

3.4 The release run from an empty build folder
----------------------------------------------

The same command was started at 10:33:33 UTC on 2026-12-28 on the new
machine (15 cores, 47 GB) in a clean clone of commit 7b59373 with an
empty build folder. The figures that its stages printed were those of
sections 3.2 and 3.3:

.. code-block:: text

   lane route, ECO:  round 2: ECO input 5_4_eco_round1: setup 7.9 ps, hold 1.3 ps, 0 slew violations
   top tree:         columns +0.9, +0.3, +3.9, +0.2 ps from their lanes (5, 5, 5, 6 delay buffers)
   top tree repair:  setup +2.7 ps SS; hold -3.1 ps SS, -16.3 ps FF
   top global route: setup +7.7 ps SS; hold +11.6 ps SS (repaired)
   top detailed route: 0 violations (2,733 s)
   top ECO balance:  top less every register -2.3 ps, then +1.0 ps (3 swaps)
   round 1 session:  237 new cells, 20 resized (17 in place with their wires), 480 nets to route again

The lane's route step took 9,401 s, the lane's sign-off beside the top
2,786 s, the top from floorplan to fill about 1 h. At 14:37:15 UTC, ten
minutes into round 1's route, the run was stopped and started again at
commit c444365, whose ECO stage keeps a record of its finished steps and
takes up a stopped run after the last of them when the stage's stamp is
the same; every stage before the ECO kept its stamp, and the lane's
sign-off ran again beside the top's ECO.

The lane's sign-off ran again in 2,673 s and ended as in section 3.2
(``SIGNOFF PASS pcl_lane: 29 passed``, setup +7.2 ps at SS, hold +1.3 ps
at FF), and its scan shift passed again (52 s). The ECO stage took up
the steps finished before the stop and went on:

.. code-block:: text

   round 1: ECO patch: 237 new cells, 20 resized (17 in place with their wires), 1 moved, 0 removed, 472 nets rewired, 480 nets to route again
   no open net in 5_4_eco_round1
   round 2: ECO input 5_4_eco_round1: setup -8.9 ps, hold -6.3 ps, 0 slew and 0 capacitance misses
   round 2: ECO patch: 17 new cells, 3 resized (2 in place with their wires), 0 moved, 0 removed, 32 nets rewired, 34 nets to route again

Round 1's session had repaired setup to +16.8 ps at SS, and its routed
layout reads -8.9 ps (hold -0.2 ps at SS, -6.3 ps at FF), so the mend of
section 2.7 did not close the gap between a session and its route: 25.7
ps on round 1, against 25.9 ps on the probe of section 2.7. The worst
paths are again those from ``cfg_out_ready`` into
``u_cfg_encoder.u_beat_buffer``, and 31 endpoints fell short of the ECO's
15 ps aim. Round 2's session read
the path to ``entry[0][80]_reg/D`` after its repair as: the input at
969.0 ps (450 ps of input budget after the reference register's clock at
519.0 ps), then ``input67``, ``place13370``, ``_10599_`` (OR2x6),
``place10532`` and ``wire14291`` (both BUFx24, 43.8 and 61.3 ps),
``_10681_`` and ``_10682_``, arriving at 1,219.9 ps for +17.6 ps. Round 2
cloned two cells on these paths, which rewires their nets. How the
25.7 ps divide among round 1's nets was not measured net by net in this
run.

Round 1's patch cloned three gates on ``net10532``, the output
of ``place10532`` (19 loads after the patch), and moved loads of it onto
the clones' new nets. The session times a rewired net on what is left of its extraction and a new
net on wire load models (EST-0027), so a clone or a buffer on these
paths reads faster in the session than it routes. A probe, one session
of ``flow/top/eco.tcl`` on round 1's routed layout in a folder of its
own with ``-skip_gate_cloning -skip_buffering -skip_buffer_removal``
added to its setup repair, repaired setup to +6.3 ps at SS by sizing
alone (11 cells: 6 sized up, 5 threshold swaps), against +17.6 ps in
round 2's session with two clones. The probe's patch was not routed, and
the flow was not changed.

Round 2's route ended with no open net, and round 3's session read it:

.. code-block:: text

   round 3: ECO input 5_4_eco_round2: setup 9.4 ps, hold -9.9 ps, 0 slew and 0 capacitance misses
   round 3: ECO patch: 14 new cells, 1 resized (0 in place with their wires), 1 moved, 0 removed, 28 nets rewired, 30 nets to route again

At the time of this record round 3's route was running; the stage,
the top's sign-off, the clock report, flat timing, the top's scan shift,
the four-state check and the hand-off of release 1.2 had not run.
