..  ===========================================================================
..  lane_route.rst : lane routability, repair at global route and ECO
..  ===========================================================================

====================================================
Runs lane-r11 to lane-r17: lane routing and sign-off
====================================================

1 Cause
=======

Run lane-r10 left 96 gcells of global-route overflow in the band above the
register-file stacks at the lane's center, and its timing on the router's
estimate missed by 687.7 ps (runs/lane_back_end.rst). A count of the nets
whose pins lie on both sides of vertical cut lines through the placed lane
showed where the demand came from. At the stacks (x = 90 um) 1,533 nets
crossed, and the stacks left only the 43 um of height above them for those
wires, on M2 and M4. About 300 of the crossing nets carried configuration
read data from the west half (final bank 1, the source register files, the
protocol map and the source port tables) to the ring buffer in the east.

2 Fixes
=======

The changes below went into the runs in the order given. Each run is
judged at global route.

======== =====================================================================
Run      Change
======== =====================================================================
lane-r11 Level 8 of each field stands alone on the center line, and level 7
         stands on top of level 6 beside the neighbouring bank or table, so
         the center blockage falls from 64.7 um to 35.8 um of the core's
         108 um. The ring merges the configuration read data of each half of
         the lane on its own side, so that only two 64-bit words cross the
         center.
lane-r12 As lane-r11 with a placement density of 0.50 in place of 0.62.
lane-r13 As lane-r11 with setup, hold and design repair on the global-route
         estimate, each followed by an incremental route.
lane-r14 As lane-r13 with the macros' read data registered at each end of the
         lane before it crosses to the ring buffer (one more cycle for a
         macro read, section 3.4 of the specification).
lane-r15 As lane-r14 with the header inputs padded for hold against -50 ps
         (section 6.1 of the specification) and leaf clusters of 20 sinks
         within 25 um in place of 36 within 60 um.
lane-r16 As lane-r15 with both children of the node chosen one level up
         registered a cycle early at address levels 3 to 5, and the whole
         lane routed again once the repairs have ended.
======== =====================================================================

3 Global route
==============

The figures of each run at global route are given below, at SS with the
router's parasitics. The first row of a run is before any repair on the
route, the second after the last repair.

======== ============ ============  =========  =============  ============
Run      Overflow     Wirelength    WNS (ps)   TNS (ps)       Hold (ps)
======== ============ ============  =========  =============  ============
lane-r10 96           521,008 um    -687.7     -154,489       -177.5
lane-r11 0            450,790 um    -374.7     -21,341        -107.6
lane-r12 3,142        518,067 um    -725.3     -60,733        -97.4
lane-r13 0            450,790 um    -374.7     -21,341        -107.6
         after repair               -53.1      -928           -52.6 FF
lane-r14 0            405,486 um    -234.5     -4,887         -80.1 FF
         after repair               -1.0       -1.0           -7.1 FF
lane-r15 0            405,243 um    -204.6     -5,925         -65.3 FF
         stopped                    -36.3      -760           -38.8 FF
lane-r16 0            414,831 um    -176.0     -10,486        -36.8 FF
         after repair 420,180 um    -21.6      -265           -23.8 FF
======== ============ ============  =========  =============  ============

The floorplan and the split read merge removed the overflow in lane-r11
and cut the wirelength by 13%. A lower placement density (lane-r12)
spread the cells over the channels, lengthened the wires and overflowed
again, so the density stays at 0.62.

The remaining misses were electrical. In lane-r11 the worst path ran from
``u_ring.macro_target[3]_reg`` through the final bank's half select to
``ring_out_data[23]_reg``, with a NOR2x1 driving 38.0 fF and an AO22x1
driving 38.9 fF across the lane, because the last repair had sized them on
the placement estimate. Repair on the route (lane-r13) mended most of that,
but the final banks stand about 180 um from the ring output, and their read
took most of the cycle alone. Registering the read data at each end of the
lane (lane-r14) left the level-5 address compare as the worst path:

.. code-block:: text

   u_src_addr.g_level[5].candidate[18]_reg -> u_src_addr.path[5][0]_reg   -1.0 ps

In lane-r15 the same path missed by 36.3 ps after setup repair, and the
incremental route that followed the repair stopped with congestion:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR GRT-0116] Global routing finished with congestion.

A level's boundary was selected from up to 16 nodes by the path bits that
the previous level had just registered, so a 16:1 select of 32 bits and a
32-bit compare stood in one cycle. In lane-r16 both children of the node
taken one level up are registered a cycle early, which leaves a 2:1 select
before the compare, and the incremental routes may keep overflow, since a
full route of the lane follows the last repair. Detailed routing starts
only when that full route has no overflow.

The smaller leaf clusters of lane-r15 did not narrow the flops' clock
spread (59.6 ps at SS against 59.5 ps in lane-r14), because the spread
comes from the gated branches of the configuration tables, not from the
leaf wires.

4 Detailed route and ECO
========================

Detailed routing of lane-r16 took 2,004 s at 8 threads and stopped with 2
violations, which stayed through the last 40 rounds.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15449.
   [INFO DRT-0199]   Number of violations = 2155.
   [INFO DRT-0199]   Number of violations = 1541.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 2.
   Total wire length = 345985 um.

Both are one short between ``net4385`` (write data bit 2 of the source
level-6 and level-7 register files) and the level-7 macro's VDD rail on M4,
at its pin edge.

The filled lane was extracted and repaired on the extraction (stage
``5_4_eco``). Its timing before the repair is given below.

.. code-block:: text

   slack routed, before the ECO
     ss   setup WNS    -52.5 ps  TNS    -1366.2 ps  hold WNS      5.0 ps
     ff   setup WNS    126.3 ps  TNS        0.0 ps  hold WNS    -11.1 ps

A first repair added 317 hold buffers and 3 setup buffers. Routed into the
lane by an incremental route, the patch stopped once on a pin without
access (DRT-1231, ``u_tag_map.g_group[7].entry[25]_reg/SE``). Routed again
with that net's wires removed, it left 102 violations, mostly M2 shorts
spread over the logic, through 20 rounds. Routing every signal net again
left 106. The repair therefore swaps threshold flavours only, which keeps
every wire and filler. It changed 12 cells to SLVT and closed setup in its
own session (+6.4 ps at SS), and it leaves the hold misses in place.

5 Sign-off
==========

``signoff run signoff/pcl_lane.toml`` ran in full on the final lane of
lane-r16 (build/signoff/pcl_lane). It passed 19 checks, among them bench,
equiv, coverage, mutants, crossings, macros, grid, placement, structure,
parasitics, corners, sdc, constrained, exceptions and drc, and failed the
ones below, each of which stands in signoff/pending.

===========  ======================================================================
Check        Result
===========  ======================================================================
gatesim      no run: the netlists split the bus ports into bits
power, ir    no run, for the same reason
lvs          1 short, VDD to ``net4385``
routing      the same short, 2 markers on M4 and V4
slack        setup -39.2 ps at SS (protocol map read), hold -11.1 ps at FF on scan
             links, output setup -8.2 ps on ``ring_out_index[2]``
clocks       port skew 52.7 ps against 41.65 ps at SS, clock slew 160.3 ps
             against 60 ps at TT on gated branches
electrical   100 pins over the 320 ps slew limit at SS, worst 457.1 ps
===========  ======================================================================

A run with ``--record`` wrote the lane's figures to runs/signoff.csv.

The clock arrivals of the routed lane, read from its extraction, are below.
The leaves in the channels between the end-pair macros arrive last (268 to
299 ps at SS), because their feed comes down about 60 um of channel from
above the macros.

====== ===========  ===========  ===========  ===========  ===========
Corner Sinks        Min (ps)     Mean (ps)    Max (ps)     Spread (ps)
====== ===========  ===========  ===========  ===========  ===========
SS     flops        218.3        246.7        299.3        81.0
SS     macros       195.1        224.1        268.9        73.8
FF     flops        128.9        146.8        191.2        62.3
FF     macros       123.6        143.9        192.9        69.2
====== ===========  ===========  ===========  ===========  ===========

The shift simulation passes through all 24 chains of the final lane (7,751
flops, 322 or 323 a chain), and the hold buffers take 6.58% of its cell
area. SLVT cells are 1.0% of the cells.

6 Open points
=============

The global-route stage lost its exit status in lane-r15. It runs in a GUI
session for its congestion map, and such a session exits with status 0
after an error, so make went on with the database of lane-r14. The stage
now writes a status file on success, which make checks.

The lane's synthesis splits its bus ports into bits, which the gate-level
bench, power and IR checks of sign-off cannot bind. The design repair ends
at global route, so slew misses remain on long nets after routing. Hold
repair after routing needs placement that the router can clear. The clock
tree feeds the end-pair channels late. Each of these needs a new lane run.

7 Run lane-r17
==============

Lane-r17 keeps the floorplan, tree and RTL of lane-r16 and changes two
stages. Synthesis splits internal buses only, so the netlists keep the
RTL's bus ports, and the scan stitch finds a chain's port under either
name. The design repair at global route leaves 30% of slew and 20% of load
in hand for the full route that follows it. It buffered 373 nets (752
buffers) where lane-r16 buffered fewer, and the cell area grew from
5,806.3 to 5,907.1 um2.

.. code-block:: text

   slack after repair at global route
     ss   setup WNS    -31.5 ps  TNS      -75.9 ps  hold WNS     13.6 ps
     ff   setup WNS    122.4 ps  TNS        0.0 ps  hold WNS    -34.7 ps
   [INFO DRT-0199]   Number of violations = 15495.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 346329 um.

Global routing had no overflow, and detailed routing ended without a
violation after 12 rounds in 1,571 s at 8 threads. The short at the
level-7 register file's pin did not recur. The post-route ECO swapped 16
cells to SLVT, which met setup in its own session (+8.4 ps at SS). The
shift simulation passes through all 24 chains, the hold buffers take 6.44%
of the cell area and SLVT cells are 1.0% of the cells.

The full sign-off run (build/signoff/pcl_lane of the run) compares with
lane-r16's as below. Gate-level simulation, power and IR drop ran for the
first time, since the netlists now bind to the bench.

=================  ===================================  ===================================
Check              lane-r16                             lane-r17
=================  ===================================  ===================================
gatesim            no run (split ports)                 pass
power              no run                               72.1 mW (estimate)
ir                 no run                               2.10% VDD, 2.22% VSS (limit 1%)
lvs, routing       1 short                              pass
setup, SS          -39.2 ps, 39 endpoints               -8.2 ps, 6 endpoints
output setup, SS   -8.2 ps                              pass
hold, TT           -3.8 ps                              pass
hold, FF           -11.1 ps, 62 endpoints               -14.8 ps, 31 endpoints
port skew          52.7 ps (limit 41.65)                pass
clock slew, TT     160.3 ps (limit 60)                  169.3 ps
signal slew        457.1 ps (limit 320)                 pass
drc (sampled)      pass                                 pass
=================  ===================================  ===================================

The worst setup path is still the protocol map's read, from
``ring_out_index[2]_reg`` through six buffers of the read-index fanout to
``proto_map_word[50]_reg``. The worst hold path now runs from
``apc[1]_reg`` to an address pin of ``u_final_bank0``, because the full
route after the hold repair at global route left -34.7 ps at FF on its
estimate, which no stage repairs. The IR drop peaks at the source level-6
register file near the south edge, 60 um from the nearest supply pin
column. The routed clock spread is 71.2 ps at SS (215.0 to 286.2 ps) and
62.5 ps at FF.

8 Clock tree study
==================

A study on a copy of lane-r16's placement looked for the cause of the late
channel leaves, and judged tree changes at the tree stage and at global
route. It found two causes. The tree builder and the placement estimate
draw a clock wire straight across a macro, which blocks M1 to M4, so the
router takes it round over the channel's mouth. One gated net drawn as
35 um was routed as about 130 um on M2 and M3, with 164 ps of slew at SS.
The global router also puts the leaf nets on M2 and M3, while every
estimate uses the resistance of M5, so long feeds come out 15 to 30 ps
later at global route than at the tree stage.

The trial tree fed each sink whose wire crossed a macro from a buffer of
its own above the macro, fed the channel buffers again from the tree net
that brought them nearest the mean, and put a delay buffer ahead of early
clock gates. Its figures, on lane-r16's placement at global route, are
given below.

====================================  ==============  ==============
Figure (global route, after repair)   lane-r16 tree   trial tree
====================================  ==============  ==============
Flop spread, SS                       86.4 ps         55.5 ps
Flop spread, FF                       68.4 ps         42.2 ps
Worst port register off the mean      56.0 ps         30.0 ps
Worst gated leaf slew, TT             188.2 ps        106.3 ps
Setup WNS, SS                         -21.6 ps        -45.2 ps
Hold WNS, FF                          -23.8 ps        -12.9 ps
====================================  ==============  ==============

The trial halved the gated slew and brought the port registers within the
port skew limit on the estimate. It made setup at global route worse,
because the channel feeds were balanced on the M5 estimate and routed on
M2 and M3, and it was not routed in detail, so it was not kept. Holding the
clock nets to M4 and M5 in global routing, or estimating them with the
resistance of the layers that they take, comes first.


9 Run lane-r18
==============

Lane-r18 keeps the RTL, floorplan and tree of lane-r17 and changes four
stages. The macro grid adds M5 straps at 1.8 um over every macro and makes
them supply pins, since the level-6 register file, 6 um wide, was crossed
by one core strap of each net and fed each of its M4 rails through a single
cut. Hold is repaired again after the full global route. The post-route
ECO reads the extracted SPEF alone (runs/correlation.rst) and may add a
few hold buffers. The ECO route removes the wires of every net in a router
violation and routes again, and the stage fails if any violation is left.

The full global route took setup at SS from -10.9 ps on the incremental
routes to -58.7 ps, on the read index's fanout from
``ring_out_index[0]_reg`` across the lane. That first try was stopped in
detailed routing, and setup is now repaired on the full route as well.

.. code-block:: text

   slack after the full route
     ss   setup WNS    -58.7 ps  TNS     -237.7 ps  hold WNS     -5.0 ps
     ff   setup WNS    115.3 ps  TNS        0.0 ps  hold WNS    -19.3 ps
   slack after repair at global route
     ss   setup WNS      6.8 ps  TNS        0.0 ps  hold WNS     18.8 ps
     ff   setup WNS    132.7 ps  TNS        0.0 ps  hold WNS      3.9 ps

Detailed routing ended without a violation in 1,695 s. It left -12.5 ps
of setup at SS and -1.0 ps of hold at FF. The ECO swapped 2 cells and
added 17 hold buffers, which met both in its own session (+5.3 ps, +2.1 ps),
and ``make lane-timing`` on the result gave the same figures. Its route did
not end clean. The router stopped on a scan enable pin without access
(DRT-1231) on a net that the patch did not touch, and after that net was
routed again it kept 31 violations (19 shorts) for all its rounds. Three
more rounds of routing the violating nets again, and a second try that
gave each new cell a free site on each side, left 31 and 34. Lane-r18 was
therefore not signed off, and its later stages were overwritten by a
make run on the newer RTL.

10 Run lane-r19
===============

Lane-r19 takes the RTL change of the read index (specification, section
3.4) and a new clock tree, on top of the stages of lane-r18. Each table
group has its own copy of the head's index, so no register drives the read
selects across the lane. Synthesis gives 30,023 cells (1,961 more than
lane-r17), and the outline fixed at RTL freeze is kept by the floorplan,
which now only reports the size that the netlist asks for (196.560 x
110.160 um). The placed lane measures 53.50% utilization.

The tree stage copies a clock gate for each macro side that its flops
stand on (22 copies), feeds sinks beyond a macro from a buffer above it
(18 buffers for 82 sinks), feeds 61 branches again from the tree net that
brings their flops nearest the mean, and gives every macro a clock buffer
beside its pins on a short leaf net, fed from a buffer beside the tree.
The global router holds only branch nets to M4 and M5, and a net with a
register's clock pin counts as a leaf, which it routes on the signal
layers. Long clock wires are therefore branch nets, and leaf nets short.

.. code-block:: text

   slack at global route
     ss   setup WNS   -284.0 ps  TNS    -1016.0 ps  hold WNS     12.8 ps
     ff   setup WNS     90.1 ps  TNS        0.0 ps  hold WNS     -2.0 ps
   slack after the full route
     ss   setup WNS      5.4 ps  TNS        0.0 ps  hold WNS     17.6 ps
     ff   setup WNS    142.0 ps  TNS        0.0 ps  hold WNS      1.3 ps
   slack after repair at global route
     ss   setup WNS     10.6 ps  TNS        0.0 ps  hold WNS     18.7 ps
     ff   setup WNS    144.3 ps  TNS        0.0 ps  hold WNS      3.9 ps

The full route no longer costs setup. The clock figures at global route,
from ``tests/clock/lane_tree.tcl`` on the global-route estimate, compare
with lane-r17's below.

====================================  ==============  ==============
Figure (global route, after repair)   lane-r17        lane-r19
====================================  ==============  ==============
Clock pins over 60 ps at TT           90 of 8,011     0 of 8,111
Worst clock pin slew, TT              276.4 ps        44.0 ps
Flop spread, SS                       74.4 ps         42.6 ps
Flop spread, FF                       58.6 ps         31.6 ps
Macros early, SS (each)               -44.5 to 47.7   24.8 to 36.8 ps
Macros early, FF (each)               -68.7 to 21.1   16.6 to 24.0 ps
Hold buffers                          6.44%           5.12%
====================================  ==============  ==============

Detailed routing ended without a violation in 1,513 s, with +14.5 ps of
setup at SS and -5.4 ps of hold at FF, all on scan links into SI pins
(``u_ring.west_macro_word[19]_reg/SI`` worst). The global route had left
+3.9 ps there, so the detailed route took 9.3 ps of hold from the scan
links. The ECO added 11 hold buffers.
The ECO route ended without a violation, and ``make lane-timing`` gave
+14.8 ps of setup at SS and 0.0 ps of hold at FF.

The full sign-off run of lane-r19 passed 23 checks and failed five, as
below. Every clock pin met 60 ps of slew at TT, and setup met at SS, so the
pending rows for those two no longer matched a failure.

===========  =================================================================
Check        lane-r19 sign-off
===========  =================================================================
slack        hold -0.007 ps at FF, one scan link (``u_src_port.bound[865]_reg/SI``)
electrical   slew up to 400 ps on the SE pins of 22 copied clock gates, limit 320 ps
grid         the macros' own straps and their pins formed islands apart from the
             core grid, so VDD and VSS were not in one piece
ir           not measured, since the grid was not in one piece
record       setup slack and synthesis cell count changed from the recorded run
clocks       passed, apart from the stale pending row
===========  =================================================================

Routed, the lane's flops spread over 45.1 ps at SS and 33.4 ps at FF (71.2
and 62.5 ps in lane-r17), and the macros run 28.3 ps early at SS and
19.0 ps at FF (``flow/lane/clock_routed.tcl``). Lane-r20 takes three fixes
from these. The core M5 straps run at 2.7 um over the whole lane in place
of a macro grid of straps, the enable nets are repaired with the scan
enable's case taken off, and the ECO keeps a hold margin of 2 ps.

11 Run lane-r20
===============

Lane-r20 runs the flow of commit 5a86658 from the power grid on, with the
RTL of lane-r19: core M5 straps at 2.7 um, the enable nets repaired with
the scan enable's case taken off, a hold margin of 2 ps in the ECO, and
10 ps at the last hold repair of the global route. The first try stopped
in the tree stage, where two branches were fed from each other's subtree,
and the tree stage now takes the nets below a branch as they stand.

.. code-block:: text

   slack after the full route
     ss   setup WNS    -35.6 ps  TNS    -1326.0 ps  hold WNS     12.4 ps
     ff   setup WNS    105.2 ps  TNS        0.0 ps  hold WNS     -1.5 ps
   slack after repair at global route
     ss   setup WNS     -1.5 ps  TNS       -1.5 ps  hold WNS     16.2 ps
     ff   setup WNS    135.0 ps  TNS        0.0 ps  hold WNS      6.6 ps

The denser straps cost setup on the full route, and the larger hold margin
took the hold buffers from 5.12% to 9.27% of the cell area (7,976 cells).
Detailed routing ended without a violation, with -8.5 ps of setup at SS and
-6.7 ps of hold at FF, again on scan links, so it took 13.3 ps of hold from
the global route's figure. The ECO swapped 4 cells and added 9 hold
buffers. Its route stopped on a scan enable pin without access (DRT-1231),
as in lane-r18, and it was stopped there. The lane was finished with the 4
swaps alone, for which ``make lane-timing`` gives -8.6 ps of setup at SS
and -7.2 ps of hold at FF. The ECO's own session had reported +4.5 ps of
setup with its hold buffers in place. A hold buffer that splits a register's
output net drops that net's extracted parasitics in the session, so the
ECO's setup figure with new buffers is not to be trusted. Routed, the
lane's flops spread over 53.4 ps at SS and 39.9 ps at FF, and the macros
run 27.3 ps and 17.1 ps early.

The margin of 10 ps did not keep hold through the detailed route and broke
the hold buffer share, so the flow goes back to 4 ps. The lane's open
points after this run are the loss of hold on scan links from global to
detailed route, the ECO route's pin access on scan enable pins, and the
setup cost of the denser straps.

12 Run lane-r21
===============

Lane-r21 runs the flow of commit 05158f0 from scan stitching on, with
the RTL of lane-r19 and four changes. The tree stage delays early leaves in
four passes in place of two, since lane-r20's second pass still found 140
of 888 leaves early. The last repair at global route repairs design first
and pads the scan inputs' paths by 15 ps more than the rest. The lane's
scan ports take 0.6 of the period outside the lane (specification,
section 9). The ECO runs in rounds, each timed afresh on the previous
round's extraction, and finishes by swapping the capture registers of the
last setup misses to SLVT.

.. code-block:: text

   leaf pass 3: flop mean 252.7 ps at SS, 13 of 884 leaves delayed, 0 taken back
   slack after the full route
     ss   setup WNS     -2.5 ps  TNS       -4.5 ps  hold WNS     12.4 ps
     ff   setup WNS    127.9 ps  TNS        0.0 ps  hold WNS     -4.2 ps
   slack after repair at global route
     ss   setup WNS     -0.2 ps  TNS       -0.2 ps  hold WNS     19.2 ps
     ff   setup WNS    127.9 ps  TNS        0.0 ps  hold WNS      2.9 ps
   round 1: ECO input 5_3_fill: setup -23.1 ps, hold -0.7 ps, 10 slew violations
   round 1: ECO patch: 46 new cells, 5 resized, 0 moved, 0 removed, 98 nets rewired, 113 nets to route again
   round 2: ECO input 5_4_eco_round1: setup -6.5 ps, hold 2.0 ps, 0 slew violations
   round 2: ECO patch: 1 new cells, 1 resized, 0 moved, 0 removed, 12 nets rewired, 14 nets to route again
   round 3: ECO input 5_4_eco_round2: setup -11.2 ps, hold 2.0 ps, 0 slew violations
   round 3: ECO patch: 0 new cells, 0 resized, 0 moved, 0 removed, 2 nets rewired, 2 nets to route again

The scan inputs kept their hold through the detailed route: the routed lane
missed hold by 0.7 ps on one scan link, and the first round's 46 hold
buffers routed without a violation and without a pin access stop. Setup
is the open class. The detailed route took 23 ps from ``pending_word`` and
7 to 11 ps from the ring ports' paths (``ring_out_ready`` and
``ring_in_valid`` to the head's load enables), whose logic is SLVT
throughout. The ECO's session read +9.8 ps after its second round's pin
swaps, which routed to -11.2 ps, because a net whose pins change drops
its extracted parasitics. The rounds make this visible but do not close
it.

The lane as the rounds left it (build/signoff/pcl_lane_r21, a copy of the
configuration pointing at that folder) passed every sign-off check but
slack, which missed setup at SS by 1.5 ps on one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.00154 ns (at least 0), ring_out_ready to ring_out_data[31]_reg/D;
        1 of 16841 endpoints miss, by 0.00154 ns in all

Hold, signal slew, clock slew, grid, IR drop, routing, the deck and LVS
passed. Routed, the flops spread over 41.3 ps at SS and 33.7 ps at FF, the
macros run 29.4 ps and 19.5 ps early, and hold buffers take 5.44% of the
cell area.

The finishing step (``flow/lane/eco_finish.tcl``) swaps the capture
register of each endpoint within 3 ps of a setup miss to its SLVT twin,
which keeps every wire, so its session times the swap exactly, and takes
back a swap that costs hold. On the rounds' layout it swapped 9 registers
and took back one, for +2.0 ps of setup at SS in its session.

The finished lane ends SIGNOFF PASS in its full ``signoff run`` with
``--record`` (build/signoff/pcl_lane):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 553 s
   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.002673 hold_slack_ns=0.002004 cell_area_um2=6034.3 power_mw=72.325

==========================  ================  ================  ================
Figure                      lane-r19          lane-r20          lane-r21
==========================  ================  ================  ================
Setup at SS (ps)            +14.8             -8.6              +2.7
Hold at FF (ps)             -0.007            -7.2              +2.0
Signal slew misses          22 pins           2 pins            0
IR drop VDD / VSS           not measured      0.69% / 0.66%     0.69% / 0.66%
Flop spread SS / FF (ps)    45.1 / 33.4       53.4 / 39.9       41.3 / 33.7
Macros early SS / FF (ps)   28.3 / 19.0       27.3 / 17.1       29.4 / 19.5
Hold buffers                5.12%             9.27%             5.44%
Sign-off                    23 pass           24 pass           SIGNOFF PASS
==========================  ================  ================  ================

The lane's flops still spread over 41.3 ps at SS against their 30 ps
share, which the sign-off checks do not bound, and the ring ports' paths
meet setup by swapping their capture registers rather than at the cause
of their loss in the detailed route. The 0.7 ps margin between the flow's
two-corner sessions and sign-off also means that the finishing step keeps
3 ps of margin.
