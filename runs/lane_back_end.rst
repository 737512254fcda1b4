..  ===========================================================================
..  lane_back_end.rst : lane scan, clock tree, routing and sign-off runs
..  ===========================================================================

==================================================
Runs lane-r6 to lane-r9: lane clock tree and route
==================================================

1 Design
========

The placed lane (``build/pcl_lane/3_place.odb``) is carried to a routed and
filled database by the stages below, each a script of its own with its own
checkpoint, driven by ``make lane-route``.

=====================  ==========================  ==========================================
Stage                  Script                      Checkpoint
=====================  ==========================  ==========================================
Scan stitching         flow/lane/scan_stitch.tcl   4_1_scan_stitch.odb, scan_chains.txt
Clock tree             flow/lane/cts.tcl           4_2_cts.odb
Repair at SS and FF    flow/lane/cts_repair.tcl    4_3_cts_repair.odb
Global route           flow/lane/global_route.tcl  5_1_global_route.odb
Detailed route         flow/lane/detail_route.tcl  5_2_detail_route.odb
Fill                   flow/lane/fill.tcl          6_final.odb, 6_final.def, pcl_lane_final.v
=====================  ==========================  ==========================================

The GDS (``make lane-gds``) and the hand-off views (``make lane-views``) are
made from ``6_final.odb``. The settings of these stages are in
``flow/lane/settings_back_end.tcl``.

2 Scan chains
=============

The 7,238 SDFHx1 flops are cut into 24 horizontal bands of equal count, one
band a chain, and each band is walked from west to east. Chain c runs from
``scan_in[c]`` through a BUFx2 at the pin to ``scan_out[c]``, whose port
buffer took its input from a tie cell until then. The chains hold 301 or
302 flops. SDFHx1 has only QN, so every stage inverts, and a shift
simulation must invert the expected bit once per flop passed. The order is
written to ``build/pcl_lane/scan_chains.txt``.

3 Clock tree and macro offset
=============================

The tree is built from BUFx12_ASAP7_75t_L on M4 and M5 and estimated with
the M5 wire model, since the platform's clock model has about 2.7 times the
resistance of M5. The ten macros are taken off the clock net before the
tree is built, so that the tree builder does not give them a tree of their
own. Each macro then gets its own BUFx12, fed from an ungated net of the
register tree. The feed is chosen again from the measured arrival until the
macro arrives within 8 ps of 25 ps before the mean flop arrival at SS. A
tree stage is about 45 ps here, so no existing net lands near the target.

The clock arrivals of lane-r9 after repair are given below
(build/pcl_lane/reports/cts_clock_corners.txt, placement parasitics).

=====  ===========  ===============  ===============  =============
Corner Sinks        Min (ps)         Mean (ps)        Max (ps)
=====  ===========  ===============  ===============  =============
SS     flops        217.6            253.1            280.2
SS     macros       220.5            233.5            241.9
FF     flops        128.3            149.7            171.7
FF     macros       137.6            148.7            158.0
=====  ===========  ===============  ===============  =============

The macros run 19.6 ps early on average at SS, but only 1.0 ps at FF,
because their own buffer and wire scale less with the corner than the four
to six cell stages of the register tree. The rest of their 50 ps hold is
padded at their inputs by hold repair at both corners.

4 Hold buffers and the scan enable
==================================

In lane-r6 hold repair ran with a margin of 10 ps on top of the 10 ps hold
uncertainty, with ``scan_en`` released so that the shift paths are padded
too. It inserted 7,309 hold buffers, 9.38% of the cell area, against the
limit of 8%.

.. code-block:: text

   [INFO RSZ-0046] Found 4755 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7309 hold buffers.
   hold buffers 7309, 532.8 um2 of 5679.9 um2 cell area, 9.38%

Two causes were found. In a first attempt the scan enable reached every SE
pin well before the late flops' clock (-65.6 ps at SS on ``tag[6]_reg/SE``),
and repair padded the 7,238 SE pins one by one. A delay chain of BUFx2 is
now inserted at the root of the enable's tree until every SE pin has 10 ps
of hold slack. The rest were the chain links from QN to SI: between flops
of one clock leaf they have 10 to 17 ps of hold slack at FF, and 4,234 of
them took a buffer for the margin alone. The hold margin is now 4 ps.

=======  ============  ==================  ============  =============
Run      Hold margin   Enable              Hold buffers  Share of area
=======  ============  ==================  ============  =============
lane-r6  10 ps         delay chain         7,309         9.38%
lane-r7  4 ps          delay chain (6)     3,829         5.14%
lane-r9  4 ps          delay chain (1)     3,303         4.47%
=======  ============  ==================  ============  =============

5 Global route and the floorplan
================================

In lane-r7 global routing did not converge. After the first rounds the
overflow was 20,768, and 19,233 of it lay in gcells of no capacity, mostly
horizontal crossings of the register-file stacks at the center.

.. code-block:: text

   M2              317316        176556           55.64%             9 /  2 / 8051
   M4              424576        170462           40.15%             5 /  1 / 12443
   Total          1653679        679040           41.06%            16 / 16 / 20768

The kit's macros block M1 to M4 over their whole outline, and M5 runs
vertically, so no horizontal wire can cross a macro. The three-level stacks
reached 81.6 um of the core's 108 um, and left 26 um of height for every
wire that crosses the center, among them the configuration read data of
the final banks (``final1_read_data``), the write data of all six register
files and the classes on their way to the crossproduct tables.

In lane-r8 the level-6 register files were taken out of the stacks. Each
stands at the south edge beside its stack, across a channel of about 21 um
that holds its compare logic, with its back to the neighbouring final bank
or PP table and the two halos overlapping, so that no short row is left.
The stacks now reach 64.7 um. The outline, the pins and the utilization
(53.00%) are unchanged, and ``make lane-check`` passes. With the same
global route settings the overflow after the first rounds fell to 15,734,
and after 30 more rounds the router was still running.

In lane-r9 the layer adjustments were brought back from 0.40 on M2 and 0.30
on M3 to the platform's 0.25 on every layer. The overflow then fell as
follows (reports every 5 rounds on the lane-r8 tree).

=======  ========
Rounds   Overflow
=======  ========
5        24,554
10       9,236
15       815
25       336
35       160
45       97
60       74
=======  ========

The residue lies in the band above the center stacks, in gcells of 13 to
20 tracks.

In lane-r9 the stage ran 50 rounds on a new tree, and then kept going. The
tree's double-spacing rule was on every clock net, and the router took it
off one net at a time, running all 50 rounds again after each:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/50

The run was stopped. In lane-r10 the rule is taken off every clock net
before global routing, the stage stops after 30 rounds with the congestion
allowed and counted, and it took 601 s. The post-route repair of the stage
was dropped to save time, so the last repair is the one after the tree.

6 Routing result
================

Global routing of lane-r10 ended with an overflow of 96 (the map is
``runs/pcl_lane_congestion.png``). The timing on its estimate shows that
the router bought that figure with long detours.

.. code-block:: text

   ss   setup WNS   -687.7 ps  TNS  -154488.7 ps  hold WNS   -177.5 ps
   ff   setup WNS   -391.8 ps  TNS   -10176.8 ps  hold WNS   -176.2 ps

     1   54.8  268.3  586.4 1121.9 v _31318_/Y (OA22x2_ASAP7_75t_L)
     1    8.1   83.1  564.6 1686.6 v _31320_/Y (OA211x2_ASAP7_75t_L)
                            1825.2   data arrival time
                            -687.7   slack (VIOLATED)

The worst path runs from ``u_ring.rf_target[2]_reg`` through the
configuration read-data mux to ``ring_out_data[10]_reg``. Two gates in it
drive 54.8 fF and 8.1 fF of detoured wire. The clock nets detour too: the
register tree reached 535 ps at SS, against 253 ps at placement.

The first round of detailed routing left 22,960 violations, mostly end-of-
line keep-outs, shorts and spacing on M2 and M3.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22960.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   2357    130    895     23    510      6     15
   eolKeepOut           0   5877      0   1480      0   1121      0     24

Detailed routing was limited to four rounds and took 2,055 s at 8 threads.
It ended with 97 violations, on ``build/pcl_lane/5_2_detail_route.odb``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22960.
   [INFO DRT-0199]   Number of violations = 5106.
   [INFO DRT-0199]   Number of violations = 4249.
   [INFO DRT-0199]   Number of violations = 396.
   [INFO DRT-0199]   Number of violations = 97.

7 Open points
=============

The fill stage stopped on its first run because the SLVT rows need their
own fillers (DPL-0050), and ``flow/lane/fill.tcl`` now adds them. Its rerun
was not completed, so there is no ``6_final.odb``, no GDS, no hand-off view
from the routed lane and no run of ``signoff run signoff/pcl_lane.toml``.
The routed timing was never extracted, and the timing on the global route
estimate of lane-r10 misses by 687.7 ps at SS and 177.5 ps of hold. The
lane is limited by its horizontal wiring (M2 and M4 only, the macros
blocking M1 to M4, nothing above M5), and the configuration read-data mux
and the register-file write data cross the center. Closing it needs a
change of the floorplan or of the RTL, not more rounds of the router.

The flop clock arrivals spread over 62.7 ps at SS against the 30 ps that
the specification allows within a level.

These points were taken up from run lane-r11 on (runs/lane_route.rst).
