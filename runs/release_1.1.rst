..  ===========================================================================
..  release_1.1.rst : record of the release run of release 1.1
..  ===========================================================================

================
Release run, 1.1
================

1 Cause
=======

Release 1.0 broke two rules. A lookup could see a later write of its lane
without an earlier one (interface document, section 4.1), because a lane
started each write as soon as its pending register was empty, while a
lookup reads its tables from lane edge 2 (maps) to lane edge 16 (final
banks). On commit 27bebcf's RTL the new bench run ``test=write_order``
fails at its first pair:

.. code-block:: text

   BENCH FAIL lane 0 lookup at edge a-7 (2070) of the pair tag map then final word saw the second write without the first (9e56)

And ``cfg_in_ready`` and the lane's ``ring_in_ready`` were still high at
the edge at which reset cleared the buffer behind them:

.. code-block:: text

   BENCH FAIL cfg_in_ready is 1 at reset edge 4, where the cfg_in buffer is held in reset (cycle 2172)
   test=reset: BENCH FAIL command transferred at R+2, where the ring buffer is held in reset (cycle 1678)

The lane now starts a write only when its order count, loaded with 12 at
each edge that writes one of its tables, is zero (commit d091145), and
each ready register clears with the reset stage one edge ahead of its
buffer's. Both change registers at both levels, so both levels were laid
out again from synthesis rather than patched on the frozen databases.

2 Run
=====

``make signoff HANDOFF_LANE_RUN=lane-r23 HANDOFF_TOP_RUN=top-r18`` was run
once from a clean clone of commit d091145, with ``build/`` linked to an
empty folder, on this machine (15 cores, 47 GB). It started at 08:48:04
UTC on 2026-12-27 and ended at 14:43:34 UTC with exit 2, after 5 h 55
min. The steps took the wall times below, from ``build/signoff_times.txt``.
Steps of one row ran side by side, and the top's sign-off ran beside the
clock report, flat timing, scan and four-state steps.

==============================================  ================  =======================  =========
Steps                                           Time (s)          Verdict                  Commit
==============================================  ================  =======================  =========
top synthesis; lane synthesis to placement      4; 207            passed; passed           d091145
lane routing, ECO, views, GDS; top placement    3,581; 177        passed; passed           d091145
lane sign-off, lane scan; top floorplan to GDS  820, 52; 15,516   failed, passed; passed   d091145
lane sign-off, by hand                          3,078             passed                   8806c4d
lane bench, lane scan, by hand                  19, 49            passed, passed           80dc2b3
top sign-off, figures recorded                  2,026             failed                   80dc2b3
clock report, flat timing                       263, 797          failed, failed           80dc2b3
top scan, four-state check (routed netlists)    689, 143          passed, passed           80dc2b3
hand-off                                        0                 failed                   80dc2b3
==============================================  ================  =======================  =========

The first lane sign-off step ran the bench of commit d091145, whose wait
after the initial table load (6,000 cycles) and watchdog (12,000 cycles)
were too short for the new write wait of up to 13 cycles a write:

.. code-block:: text

   fail run/test=posted: BENCH FAIL configuration traffic did not drain (6 responses due) (cycle 6017)
   SIGNOFF FAIL pcl_lane (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir

Commit 8806c4d sets the wait from the number of writes (14 cycles a write
and 3,000 more) and the watchdog to 60,000 cycles. The clone was moved to
it by a fast-forward while the top was being routed, and the lane's
sign-off target was run again by hand. The clone was moved again, to
commit 80dc2b3 (sign-off scripts only), before the top's sign-off steps,
whose make targets read the scripts at that commit.

The lane needed no ECO. Its detailed route left setup +7.9 ps and hold
+0.4 ps, so the ECO script stopped before repair and the finishing step
made no swap:

.. code-block:: text

   ECO input 5_3_fill: setup 7.9 ps, hold 0.4 ps, 0 slew violations
   register swaps: 0 made, 0 taken back for hold; setup 7.9 to 7.9 ps, hold 0.4 to 0.4 ps

The top needed three ECO rounds and did not converge:

.. code-block:: text

   round 1: ECO input 5_3_fill: setup -18.5 ps, hold -14.5 ps, 1 slew and 0 capacitance misses
   round 1: ECO patch: 152 new cells, 8 resized, 0 moved, 0 removed, 307 nets rewired, 322 nets to route again
   round 2: ECO input 5_4_eco_round1: setup -12.7 ps, hold -9.8 ps, 0 slew and 0 capacitance misses
   round 2: ECO patch: 108 new cells, 3 resized, 1 moved, 0 removed, 223 nets rewired, 231 nets to route again
   [ERROR DRT-0206] checkConnectivity error.
   [WARNING FLW-0061] ECO route stopped (DRT-0206), routing every signal net again
   round 3: ECO input 5_4_eco_round2: setup -18.8 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
   round 3: ECO patch: 11 new cells, 1 resized, 0 moved, 0 removed, 27 nets rewired, 29 nets to route again
   finishing swaps: 204 made, 0 taken back for hold; setup -25.5 to -25.5 ps, hold 3.9 to 3.9 ps, slew misses 0 to 0

The second round's patch places no cell within 20 um of ``htree_arm0``
and does not unroute ``htree_root_net``. The router's pass over the whole
die left a segment of that net unvisited next to ``htree_arm0/A``:

.. code-block:: text

   Error: htree_root_net 1 pin not visited #guides = 57
   Error: checkConnectivity break, net htree_root_net
   frPathSeg: begin (315045 141948 ) end ( 315132 141948 ) layerNum 8

The fallback of flow/top/eco_route.tcl destroys the wires of every net
that is not special, and the clock tree's nets are not special. The H-tree
was therefore routed again by the detailed router alone, and the lane taps
moved apart (clock report of top-r18 at SS):

.. code-block:: text

   lane u_lane0 200.2    lane u_lane2 234.3    lane u_lane4 230.0    lane u_lane6 201.7
   lane u_lane1 202.9    lane u_lane3 230.4    lane u_lane5 233.7    lane u_lane7 200.1
   FAIL ss tap_spread: 34.2 ps (200.1 to 234.3), limit 20
   FAIL ss skew_top_level: 59.8 ps over the top's flops, limit 30

The third round's session read +7.8 ps after 11 cells and six pin swaps,
and its routed result read -25.5 ps, with the misses on
``u_cfg_encoder.u_beat_buffer.entry[0][*]`` behind ``cfg_out_ready``.
After the fallback ``htree_root_net`` was still open between
``htree_arm0`` and ``htree_arm1``, and the route stage wrote the final
database without a check of opens. The fix is to keep the clock nets'
wires in the fallback, or to stop the round there, to fail the stage on an
open net, and to run the top's ECO again from its first round. None of
this was done in this run.

3 Verdicts
==========

The lane ends SIGNOFF PASS with the release bars, and the top's sign-off
run, which records the figures, fails. Since it failed, the run with the
release bars was not started, and the hand-off stopped on the missing
parasitics of that run.

.. code-block:: text

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pcl (not signed off): 24 passed; failed: routing, lvs, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   fail opens: 1 of 19496 nets open: htree_root_net (htree_arm0/A on M1 at 314.901 142.155 um does not reach htree_arm1/A)
   fail rules/Min_Area/M7: 2 in .../routing/violations.txt: htree_root_net at 412.688 140.432 um, htree_root_net at 412.688 142.224 um
   fail setup/func/SS: -0.025343 ns (at least 0), cfg_out_ready to u_cfg_encoder.u_beat_buffer.entry[0][110]_reg/D; 32 of 9084 endpoints miss, by 0.219 ns in all

The lane's lock check was not applicable in the clone, which had no lock
folder beside it. With the lock folder in place, ``signoff run
signoff/pcl_lane.toml --only lock`` passed on the same checkout (2 of 2
locked files), and the top's sign-off passed its lock check.

The routed netlists of both levels pass the scan shift simulation (lane:
24 chains, 7,833 flops; top: 204 chains, 66,202 flops) and the four-state
check. Flat timing of both netlists with their SPEF:

.. code-block:: text

   FAIL flat func ss setup: WNS -19.4 ps
   PASS flat func ss hold: WNS 12.8 ps
   FAIL flat func ff hold: WNS -0.3 ps
   PASS flat shift ss setup: WNS 3554.9 ps
   PASS flat shift ss hold: WNS 12.8 ps
   FAIL flat shift ff hold: WNS -0.3 ps

4 Against release 1.0
=====================

The table compares lane-r23 and top-r18 with release 1.0 (lane-r22,
top-r17). The top's figures of top-r18 rest on the open root net.

=======================================  ====================  ====================
Figure                                   lane-r22, top-r17     lane-r23, top-r18
=======================================  ====================  ====================
Lane synthesized cells                   30,013                30,013
Lane setup at SS, hold at FF (ps)        +2.7, +2.0            +7.2, +0.4
Lane ECO                                 46 hold buffers       none
Lane hold buffers, final database        5.44%                 5.68%
Lane IR drop, VDD and VSS                0.69%, 0.66%          0.69%, 0.66%
Lane flop spread, SS and FF (ps)         41.3, 33.7            41.3, 25.1
Top setup at SS (ps)                     +9.0                  -25.3
Top hold at SS, FF (ps)                  +15.6, +3.9           +18.7, +2.4
Flat setup at SS (ps)                    +9.6                  -19.4
Flat hold at SS, FF (ps)                 +11.2, +1.2           +12.8, -0.3
Lane tap spread, SS and FF (ps)          7.5, 5.0              34.2, 30.9
Top flop spread, SS and FF (ps)          37.1, 25.2            59.8, 47.0
Top port skew at SS (ps)                 18.9                  38.1
Top IR drop, VDD and VSS                 1.18%, 1.37%          1.34%, 1.32%
Power at TT (mW)                         612.1                 590.8
=======================================  ====================  ====================

The power figure comes from the bench's workload run, whose table load
now takes one write in 14 cycles. Whether that alone explains the lower
figure was not measured. The lane's pictures in runs/ are those of lane-r23. The
top's pictures and the tap table stay those of top-r17, since top-r18 is
not signed off. runs/signoff.csv is committed as the run's record runs
wrote it, the top's rows included.

5 Not checked or failed
=======================

* The top is not signed off: its root clock net is open, and setup,
  the lane tap spread and the top's flop spread miss (above).
* The top's deck check did not run, since the run with the release bars
  was not started.
* The lane's flops spread over 41.3 ps at SS against the 30 ps share.
* ``make signoff`` ended with exit 2. Its step list holds the first,
  failed lane sign-off step, the clock report, flat timing, the top's
  sign-off and the hand-off.
* No release set was made.
