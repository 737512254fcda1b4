..  ===========================================================================
..  lane_route.rst : lane routability, repair at global route and ECO
..  ===========================================================================

================================================
Runs lane-r11 to lane-r16: lane routability
================================================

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

=======  =====================================================================
Run      Change
=======  =====================================================================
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
=======  =====================================================================

3 Global route
==============

The figures of each run at global route are given below, at SS with the
router's parasitics. The first row of a run is before any repair on the
route, the second after the last repair.

=======  ===========  ============  =========  =============  ============
Run      Overflow     Wirelength    WNS (ps)   TNS (ps)       Hold (ps)
=======  ===========  ============  =========  =============  ============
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
=======  ===========  ============  =========  =============  ============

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

4 Open points
=============

The stage's exit status was lost in lane-r15. The global-route stage runs
in a GUI session for its congestion map, and such a session exits with
status 0 after an error, so make went on with the database of lane-r14.
The stage now writes a status file on success, which make checks.
