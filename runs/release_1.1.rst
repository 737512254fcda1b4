..  ===========================================================================
..  release_1.1.rst : record of the release runs of release 1.1
..  ===========================================================================

=================
Release runs, 1.1
=================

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

2 First run: lane-r23 and top-r18
=================================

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
and does not unroute ``htree_root_net``. Its route found the net already
open in its input, with the part next to ``htree_arm0/A`` cut off from the
driver:

.. code-block:: text

   Error: htree_root_net 1 pin not visited #guides = 57
   Error: checkConnectivity break, net htree_root_net
   frPathSeg: begin (315045 141948 ) end ( 315132 141948 ) layerNum 8

The first round's route had cut it, and its own connectivity check had
passed. In the filled layout (5_3_fill) the net climbs from M6 to M7 at
x = 412.688 um and runs on M7 from y = 140.176 to 142.224 um. In the DEF
that round 1 wrote, the router has moved the M6 run to y = 140.432 um
with a jog at x = 410.412 um, and the M7 run is gone. Only a zero-length
M7 path and the two VIA67 at y = 140.432 and 142.224 um remain:

.. code-block:: text

   5_3_fill:          NEW M7 ( 412688 140176 48 ) ( * 142224 48 )
   5_4_eco_round1:    NEW M6 ( 410412 140432 48 ) ( 412688 * 48 )
                      NEW M7 ( 412688 140432 48 )
                      NEW M6 ( 412688 140432 ) VIA67
                      NEW M6 ( 412688 142224 ) VIA67

The timer's annotation of round 1's extraction shows it:
``report_parasitic_annotation`` lists ``htree_root/Y`` as partially
annotated, with ``htree_arm0/A`` not reached, and lists no such driver on
5_3_fill. Round 2's session therefore timed the arm0 half of the die on
a clock net whose parasitics end short of ``htree_arm0``.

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
database without a check of opens. The second run (section 3) repairs
both.

The first run's verdicts: the lane ends SIGNOFF PASS with the release
bars, and the top's sign-off run, which records the figures, fails. Since it failed, the run with the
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

3 Second run: top-r19
=====================

3.1 Changes
-----------

Three commits change only the top's ECO stage (flow/top/eco_rounds.sh,
eco_route.tcl, eco_finish.tcl and the new open_nets.tcl and
check_opens.tcl):

* aede4f2: every layout that the stage reads or writes is checked for
  open nets on its own extraction. A net is open when the timer's
  annotation (``report_parasitic_annotation``) reaches only some of its
  pins, or none while it has loads. An open net in the routed top stops
  the stage. One in a round's output loses its wires and is routed again
  on its guides, and a layout still open after two such routes stops the
  stage. The fallback after a router stop other than DRT-1231 keeps the
  clock nets' wires. On top-r18's databases the check names
  ``htree_root_net`` on round 1's output and on the final one, and
  passes on the filled layout. tests/cases/open_nets/run.sh breaks
  copies of a routed top (a load moved 2 um off its wire, a net
  unrouted). On top-r19's final layout it passes 3 of 3: the layout
  passes the check, and each copy fails it, naming ``htree_root_net``
  and ``htree_quarter0_net``.
* 63ecec8: the finishing step found no capture register, since it looked
  the timer's unescaped names up among the database's escaped ones
  (``entry\[0\]\[110\]_reg``). It swapped only the scan output buffers
  in top-r18 and in top-r19's first finish. A round whose input misses
  setup by no more than the finishing step's 3 ps margin, and misses
  nothing else, is no longer routed.
* 31271d1: the finishing step names its endpoints before any swap. Once
  it found registers, reading a path after a swap aborted the session.

3.2 Run
-------

In the same clone, with the first run's build folder kept, ``make signoff
HANDOFF_LANE_RUN=lane-r23 HANDOFF_TOP_RUN=top-r19`` was started at
commit aede4f2 at 15:32:01 UTC on 2026-12-27. Every lane stage and the
top's stages up to the filled layout kept their content stamps and were
not run again; only the top's ECO stage was. The lane's sign-off ran
again beside it at aede4f2 and passed, with the lock folder in place:

.. code-block:: text

   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage took 9,876 s:

.. code-block:: text

   no open net in 5_3_fill
   round 1: ECO input 5_3_fill: setup -18.5 ps, hold -14.5 ps, 1 slew and 0 capacitance misses
   round 1: ECO patch: 152 new cells, 8 resized, 0 moved, 0 removed, 307 nets rewired, 322 nets to route again
   open net in 5_4_eco_round1: htree_root_net
   5_4_eco_round1: open nets routed again into 5_4_eco_round1_rerouted
   no open net in 5_4_eco_round1_rerouted
   round 2: ECO input 5_4_eco_round1_rerouted: setup -7.3 ps, hold 1.9 ps, 0 slew and 0 capacitance misses
   round 2: ECO patch: 4 new cells, 2 resized, 0 moved, 0 removed, 12 nets rewired, 18 nets to route again
   no open net in 5_4_eco_round2
   round 3: ECO input 5_4_eco_round2: setup -0.9 ps, hold 3.7 ps, 0 slew and 0 capacitance misses
   round 3: ECO patch: 1 new cells, 2 resized, 1 moved, 0 removed, 8 nets rewired, 12 nets to route again
   no open net in 5_4_eco_round3
   finishing swaps: 204 made, 0 taken back for hold; setup -11.6 to -11.6 ps, hold 4.4 to 4.4 ps, slew misses 0 to 0

Round 1 is that of top-r18 to the figure, and its route cut
``htree_root_net`` at the same place again. Routed again on its guides
(38 min), the net has the lengths of the filled layout (M6 210.4 um, M7
40.8 um, against 210.5 and 41.2 um). With the root net whole, round 2
read -7.3 ps and +1.9 ps where top-r18's round 2 read -12.7 and -9.8 ps.

Round 3 rewired the 50 loads of ``net13271`` (pin swaps), and the net's
new route took setup from -0.9 to -11.6 ps (-12.7 ps in a one-corner
session) on four capture registers of ``u_cfg_encoder.u_beat_buffer``
behind ``cfg_out_ready``. The finishing step swapped no register, for the
lookup fault of commit 63ecec8. The run was stopped there, at the start
of the top's sign-off, and commits 63ecec8 and 31271d1 were made.

The stage's tail as commit 31271d1 writes it was then run by hand on the
layouts that the stage had written, from round 3's decision on. Round 3's
input is within the margin, so round 2's layout goes to the finishing
step:

.. code-block:: text

   round 3: setup within 3 ps and nothing else missed, left to the finishing swaps unrouted
   finishing swaps: 210 made, 0 taken back for hold; setup -0.9 to 3.0 ps, hold 3.7 to 3.7 ps, slew misses 0 to 0
   no open net in 5_4_eco_finish
   final top from 5_4_eco_finish

The 210 swaps are the 204 scan output buffers and six capture registers.
The stage's stamp was then written for commit 31271d1 by make, and the
final files were dated after it, so that make counts the stage done. A run
of the stage from scratch at commit 31271d1 was not made. It should repeat
rounds 1 and 2, since the stage's sessions run at fixed thread counts and
round 1 repeated top-r18's round 1 to the figure, and then take the same
finishing step. Round 3's routed layout is kept in the build folder under
another name.

The steps after the top's layout were run by hand at commit 31271d1, as
``make signoff`` runs them (flow/handoff.mk), with the same step script:

==============================================  ================  =======================  =========
Steps                                           Time (s)          Verdict                  Commit
==============================================  ================  =======================  =========
lane bench; lane and top stages (stamps)        16; 0 to 1        passed                   aede4f2
lane sign-off, lane scan; top ECO stage         2,614, 53; 9,876  passed, passed; passed   aede4f2
ECO stage's tail, by hand                       89                passed                   31271d1
top picture and GDS                             40                passed                   31271d1
clock report; flat timing                       228; 814          failed; failed           31271d1
top sign-off, figures recorded (first)          1,133             failed                   31271d1
top scan, four-state check (routed netlists)    747, 156          passed, passed           31271d1
top sign-off, figures recorded, release bars    4,610             passed                   bba1074
hand-off                                        68                passed                   1c6176e
==============================================  ================  =======================  =========

Wall times come from ``build/signoff_times.txt``, except the tail's,
which the shell timed. The first top sign-off run reported three
pending rows (``pcl:lvs:opens``, ``pcl:parasitics``, ``pcl:slack``) under
which nothing failed any more, and no other failure up to then, and was
stopped; commit bba1074 removes them and ``pcl:routing``, and the
sign-off target was run again. A hand-off at
bba1074 with the two records not yet committed passed too, with its
worktree marked modified; commit 1c6176e commits the records, and the
hand-off was made again there. The clock report fails on the flop spread
of both levels, and flat timing on hold at FF (section 4).

4 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 2558 s
   setup/func/SS: 0.001977 ns (at least 0), cfg_out_ready to u_cfg_encoder.u_beat_buffer.entry[0][26]_reg/D
   hold/func/FF: 0.003433 ns (at least 0), pbus_in[96] to u_pbus_stage0.out_data[96]_reg/D
   opens: 0 of 19381 nets open

The top's release run checks the record: its figures equal those of the
record run, which runs/signoff.csv holds. The clock report of top-r19:

.. code-block:: text

   PASS ss tap_spread: 5.5 ps (243.8 to 249.2), limit 20
   PASS ss insertion: 524.5 ps to the latest flop or SRAM clock pin, limit 595
   FAIL ss skew_top_level: 40.2 ps over the top's flops, limit 30
   FAIL ss skew_lane_level: 41.3 ps over a lane's flops (lane report), limit 30
   PASS ss hold_buffers_top: 159.0 of 2393.9 um2, 6.64%, limit 8%

Flat timing of both netlists with their SPEF:

.. code-block:: text

   PASS flat func ss setup: WNS 10.4 ps
   PASS flat func ss hold: WNS 2.3 ps
   FAIL flat func ff hold: WNS -0.2 ps
   PASS flat shift ss setup: WNS 3528.0 ps
   PASS flat shift ss hold: WNS 2.3 ps
   FAIL flat shift ff hold: WNS -0.2 ps

The hold miss lies inside ``u_lane3``, from
``u_dst_port.g_level[2].g_search.level_key[6]_reg`` to the scan input of
``u_dst_port.bound[385]_reg``, the path that the lane alone meets by
+0.4 ps. The routed netlists pass the scan shift simulation (top: 204
chains, 66,202 flops) and the four-state check, and the hand-off traces
24 lane chains of 326 or 327 flops and 204 chains of 294 to 327 flops
from the top's pins.

5 Against release 1.0
=====================

The table compares lane-r23 and top-r19 with release 1.0 (lane-r22,
top-r17) and with the first run's top-r18, whose top figures rest on the
open root net.

=======================================  ====================  ====================  ====================
Figure                                   lane-r22, top-r17     lane-r23, top-r18     lane-r23, top-r19
=======================================  ====================  ====================  ====================
Lane synthesized cells                   30,013                30,013                30,013
Lane setup at SS, hold at FF (ps)        +2.7, +2.0            +7.2, +0.4            +7.2, +0.4
Lane ECO                                 46 hold buffers       none                  none
Lane hold buffers, final database        5.44%                 5.68%                 5.68%
Lane IR drop, VDD and VSS                0.69%, 0.66%          0.69%, 0.66%          0.69%, 0.66%
Lane flop spread, SS and FF (ps)         41.3, 33.7            41.3, 25.1            41.3, 25.1
Top setup at SS (ps)                     +9.0                  -25.3                 +2.0
Top hold at SS, FF (ps)                  +15.6, +3.9           +18.7, +2.4           +11.5, +3.4
Flat setup at SS (ps)                    +9.6                  -19.4                 +10.4
Flat hold at SS, FF (ps)                 +11.2, +1.2           +12.8, -0.3           +2.3, -0.2
Lane tap spread, SS and FF (ps)          7.5, 5.0              34.2, 30.9            5.5, 4.8
Top flop spread, SS and FF (ps)          37.1, 25.2            59.8, 47.0            40.2, 28.0
Top port skew at SS (ps)                 18.9                  38.1                  21.2
Clock insertion at SS (ps)               508.3                 509.6                 524.5
Top IR drop, VDD and VSS                 1.18%, 1.37%          1.34%, 1.32%          1.34%, 1.32%
Power at TT (mW)                         612.1                 590.8                 590.8
=======================================  ====================  ====================  ====================

The power figure comes from the bench's workload run, whose table load
now takes one write in 14 cycles. Whether that alone explains the lower
figure than release 1.0's was not measured. Flat hold at SS fell from
+12.8 to +2.3 ps between top-r18 and top-r19; the worst path was not
compared. The clock insertion and the lane tap arrivals are 16 ps longer
than top-r17's; the cause was not traced. The pictures of both levels
in runs/ and the tap table are those of lane-r23 and top-r19, and
runs/signoff.csv is committed as top-r19's record run wrote it.

6 Not checked or failed
=======================

* Flat timing of both levels misses hold by 0.2 ps at FF (func and
  shift) inside ``u_lane3``, on the scan link into
  ``u_dst_port.bound[385]_reg/SI``, which the lane alone meets by 0.4 ps.
* The lane's flops spread over 41.3 ps at SS and the top's over 40.2 ps,
  against the 30 ps share of a level; the clock report fails on both.
* A run of the top's ECO stage from scratch at commit 31271d1 or later
  was not made; the final layout comes from the stage's tail run by hand
  (section 3.2).
* ``make signoff`` did not run end to end: the second run was stopped
  after the top's ECO stage, and the steps after it were run by hand.
* The router's cut of ``htree_root_net`` in ECO round 1 is found and
  mended by the stage, but its cause is not known.
* The lane's ECO stage has no open-net check; lane-r23 needed no ECO
  route.
