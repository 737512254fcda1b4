..  ===========================================================================
..  release_notes.rst : releases of the classifier block
..  ===========================================================================

==========================
canorous-pcl release notes
==========================

1 Release 1.1
=============

Release 1.1 of ``pcl`` is commit 1c6176e. It repairs two faults of
release 1.0 in the RTL, and both levels are laid out again. Each level's
sign-off ends SIGNOFF PASS with the release bars, and the design is not
signed off, because flat timing misses hold at FF, the clock report fails
the flop spread of both levels, and the release's ``make signoff`` was
stopped after the top's ECO stage, whose tail and the later steps were run
by hand (section 1.2).

1.1 Changes
-----------

The RTL changes are made at commit d091145 and checked by the bench at
commit 8806c4d.

* Write order. A lookup could see a later write of its lane without an
  earlier one, against the interface document, section 4.1 (design
  review, DR32). Each lane now has an order count, so that its table
  writes reach their tables at least 14 edges apart (specification,
  section 3.4). A write can wait up to 13 cycles more, and a lane starts
  at most one table write in every 14 cycles.
* Reset entry. ``cfg_in_ready`` and the lane's ``ring_in_ready`` were still
  high at the edge at which reset cleared the buffer behind them (DR33).
  ``cfg_in_ready`` is now low from R + 3, and ``ring_in_ready`` from R + 2
  of the lane's own reset (specification, section 4).
* Checks. The size limits are the planned cell counts (27,000 a lane,
  9,000 at the top). ``make signoff`` runs the scan shift simulation of
  both levels and the four-state check on the routed netlists, and the
  lane's own bench. The clock report measures the lane's hold-buffer and
  SLVT shares on the lane's final database.
* Top ECO stage (commits aede4f2, 63ecec8 and 31271d1). Every layout that
  the stage reads or writes is checked for open nets, and an open net is
  routed again or stops the stage. The fallback after a router stop keeps
  the clock nets' wires. The finishing step now finds the capture
  registers of its setup misses, and a round whose input misses setup by
  no more than that step's margin is not routed.
* Release set. ``make handoff`` writes the set to ``build/release``, and
  only its MANIFEST is kept in ``handoff/``.

1.2 Run and verdicts
--------------------

A first run of ``make signoff`` from a clean checkout of commit d091145,
with an empty build folder, built lane run lane-r23 and top run top-r18.
Top-r18's ECO left the H-tree's root net ``htree_root_net`` open, and it
was not signed off. In the same clone and build folder, ``make signoff``
was started again at commit aede4f2. Only the top's ECO stage ran again,
giving top run top-r19, and the lane's sign-off ran again beside it. That
run was stopped after the ECO stage, whose finishing step had found no
register to swap. The stage's tail of commit 31271d1 was run by hand on
the layouts that the stage had written, and the steps after the top's
layout by hand at commit bba1074, and ``make handoff`` at commit
1c6176e, which adds the records of those runs (runs/release_1.1.rst).
The verdicts:

==========  ==========  =========  =============================================
Level       Run         Commit     ``signoff run --release``
==========  ==========  =========  =============================================
pcl_lane    lane-r23    aede4f2    SIGNOFF PASS, 29 checks
pcl         top-r19     bba1074    SIGNOFF PASS, 30 checks
==========  ==========  =========  =============================================

No flow stage's input of the lane differs between commits d091145 and
bba1074, and the top's differ only in the ECO stage. A run of the top's
ECO stage from scratch at commit 31271d1 or later was not made.

1.3 Targets
-----------

The README gives every target with the figures of lane-r23 and top-r19.
Both levels meet their targets but these:

* The lane's flops spread over 41.3 ps at SS, and the top's over 40.2 ps,
  against a share of 30 ps each. Sign-off bounds only the port registers,
  which lie within 10.9 ps (lane) and 21.2 ps (top) of their mean.
* Flat timing of both levels misses hold by 0.2 ps at FF inside
  ``u_lane3``, on the scan link into ``u_dst_port.bound[385]_reg/SI``,
  which the lane alone meets by 0.4 ps.

1.4 Open items
--------------

The open items are those of the README, section Open, and of
signoff/pending.

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 of ``pcl`` is commit 75291ad. One run of ``make signoff``,
started from a clean checkout of commit 6cf7b1c with an empty build folder
and moved to commit 75291ad before its sign-off steps, built lane run
lane-r22 and top run top-r17, the top's clock report and flat
timing of both levels, the sign-off runs of both levels with the release
bars, and the release set in ``handoff/``. It took 4 h 18 min on this
machine, against a budget of 6 hours. The verdicts are given below.

==========  ==========  ============================================
Level       Run         ``signoff run --release``
==========  ==========  ============================================
pcl_lane    lane-r22    SIGNOFF PASS, 29 checks passed
pcl         top-r17     SIGNOFF PASS, 30 checks passed
==========  ==========  ============================================

No item of either sign-off run is open, and neither level has a pending
row of the sign-off command. The run's lane sign-off step stopped at once
on its first attempt, because the target asked for ``--release`` and
``--record`` in one run, which the command refuses. The target was
corrected to record the figures in a run of their own first (commit
75291ad, which changes only flow/handoff.mk), the checkout was moved to
it while the top was being routed, and the step was run again by hand.
Commit 6cf7b1c and commit 75291ad hold the same RTL, constraints and
flow scripts, so a run from commit 75291ad builds the same layouts.
``make signoff`` itself ends with exit 2, because its step list holds
that first, failed step and the clock report, which fails on the flop
spread of both levels.

The lane of the release equals lane-r21 to the last shape: both give the
same final DEF. Its views differ from those of lane-r21, because they are
now timed with the routed lane's wires (design review, DR31).

2.2 Targets
-----------

The targets of the specification are listed below with the figures of
the release run. Timing is in ``func`` mode at the corner given, and the
figures come from the release's sign-off runs unless the source names
the clock report or flat timing of the same run.

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 26

   * - Target
     - Limit
     - Measured
     - Run
   * - Lookup rate, slowest lane
     - at least 1190 Mlps
     - 1190.5 Mlps at 1.2 GHz
     - bench ``test=workload``, release sign-off
   * - Lookup latency
     - fixed, at most 26 cycles
     - 19 to 19 cycles
     - bench ``test=workload``, release sign-off
   * - Bus latency
     - exactly 3 cycles
     - 3 cycles
     - bench ``test=workload``, release sign-off
   * - Line and branch coverage, lane
     - 90% each
     - 100.0% and 99.4%
     - lane-r22 sign-off
   * - Mutants caught, lane
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
     - lane-r22 sign-off
   * - Mutants caught, top
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20
     - top-r17 sign-off
   * - Lane cells
     - about 27,000
     - 30,013 (synthesis)
     - lane-r22 sign-off
   * - Lane utilization
     - 53% within one point
     - 53.51% at placement
     - lane-r22
   * - Lane global route
     - no overflow
     - 0
     - lane-r22
   * - Lane routed setup at SS
     - 0 ps
     - +2.7 ps
     - lane-r22 sign-off
   * - Lane routed hold at FF
     - 0 ps
     - +2.0 ps
     - lane-r22 sign-off
   * - Lane DRC, LVS
     - clean
     - deck and LVS pass
     - lane-r22 sign-off
   * - Lane port skew
     - at most 41.65 ps
     - 13.9 ps at SS
     - lane-r22 sign-off
   * - Lane clock slew at TT
     - at most 60 ps
     - 47.5 ps
     - lane-r22 sign-off
   * - Lane signal slew
     - at most 320 ps
     - 305.2 ps
     - lane-r22 sign-off
   * - Lane flop clock spread
     - 30 ps share
     - 41.3 ps SS, 33.7 ps FF
     - lane-r22 (extracted)
   * - Lane macros early
     - 0 to 40 ps
     - 29.5 ps SS, 19.5 ps FF
     - lane-r22 (extracted)
   * - Static IR drop, lane
     - 1% share
     - 0.69% VDD, 0.66% VSS (estimate)
     - lane-r22 sign-off
   * - Hold buffers, lane
     - under 8% of cell area
     - 5.38%
     - lane-r22
   * - Scan chains, lane
     - at most 400 flops
     - 24 chains of 326 or 327 flops, traced on the routed lane
     - lane-r22 hand-off
   * - Flow against sign-off timing
     - within 2 ps
     - 0.1 ps at every mode and corner; 0.7 ps in the ECO's two-corner sessions
     - lane-r17, lane-r19, top-r12; lane-r21
   * - Top routed setup at SS
     - 0 ps
     - +9.0 ps
     - top-r17 sign-off
   * - Top routed hold
     - 0 ps
     - +15.6 ps SS, +3.9 ps FF
     - top-r17 sign-off
   * - Top flop spread
     - 30 ps share
     - 37.1 ps SS, 25.2 ps FF (port registers 18.9 ps SS, limit 41.65 ps)
     - top-r17 clock report, sign-off
   * - Hold buffers, top
     - under 8% of cell area
     - 7.52%
     - top-r17 clock report
   * - Flat timing, both levels
     - 0 ps
     - setup +9.6 ps SS; hold +11.2 ps SS, +1.2 ps FF; ring hops 98.9 to 176.7 ps at FF
     - top-r17 with lane-r22
   * - Top DRC, LVS
     - clean
     - deck (493 of 2,465 windows) and LVS pass
     - top-r17 sign-off
   * - Top routing rules
     - no marker
     - no marker
     - top-r17 sign-off
   * - Top clock slew at TT
     - at most 60 ps
     - 23.8 ps
     - top-r17 sign-off
   * - Top signal slew
     - at most 320 ps
     - 282.7 ps
     - top-r17 sign-off
   * - Clock insertion, pin to any sink
     - at most 595 ps
     - 508.3 ps at SS
     - top-r17 clock report
   * - Lane tap spread
     - at most 20 ps
     - 7.5 ps SS, 5.0 ps FF
     - top-r17 clock report
   * - Static IR drop, top
     - 2.0% share
     - 1.18% VDD, 1.37% VSS with the lanes' power (estimate)
     - top-r17 sign-off
   * - Power, workload at TT
     - none
     - 612.1 mW (estimate)
     - top-r17 sign-off

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

2.3 Release set
---------------

The release set of release 1.0 is in ``handoff/`` at commit 27bebcf,
compressed, with a MANIFEST that gives each file's sha256, the script that
generated it, and the run and commit that made it. It holds the GDS of the block (top cell ``pcl``, the lane
placed eight times as one cell) and of the lane, the routed netlists of
both levels, their scan chain tables, the lane's LEF and its Liberty at
SS, TT and FF, the constraints of both levels in both modes, the SPEF of
both levels and the clock tap table. The hand-off document describes each
view, how it is made and its limits, and gives the port budgets with the
slack of each lane port group in flat timing.

2.4 Open items
--------------

The items below are open at this release. None of them is a check of the
sign-off command, and the README lists them with their reasons.

* Release run: its lane sign-off step stopped at once, because the
  target then asked for ``--release`` and ``--record`` in one run, which
  ``signoff`` refuses. The target was changed to record first and apply
  the release bars second (commit 75291ad), the checkout moved to that
  commit while the top was being routed (no flow file changed), and the
  step was run again by hand. ``make signoff`` therefore ends with exit
  2 for that step, and for the clock report's three flop spread items
  below.
* Flop spread: the lane's flops spread over 41.3 ps at SS and 33.7 ps at
  FF, and the top's over 37.1 ps at SS, against the 30 ps share of a
  level (release clock report; the top's 25.2 ps at FF passes). Sign-off
  bounds only the port registers, which meet their skew limit.
* Lane setup at its cause: the detailed route takes 7 to 11 ps of setup
  from the ring ports' paths, which the lane meets only through nine
  SLVT capture registers (lane-r21, reproduced exactly by lane-r22).
* Lane ECO: a session that adds cells or swaps pins reads 15 to 20 ps
  more setup than its routed result, so the rounds are judged on the
  next round's extraction. Hold buffers added after routing routed clean
  in lane-r19 and lane-r21 but stopped on scan enable pins without
  access in lane-r18 and lane-r20.
* Lane views: each holds one late arc an edge, so at FF the lanes' early
  output paths are up to about 25 ps shorter than the views say, and the
  views hold no arc from ``scan_en``. Flat timing judges both: +1.2 ps
  of hold at FF over the whole die, and ``scan_en`` into the lanes in
  shift with 3,601.7 ps of setup at SS and 255.7 ps of hold at FF.
* Top ECO: each round's route revisits the whole die, about 36 minutes a
  round at 12 threads.
* The top's deck check runs 493 of its 2,465 windows, as sign-off draws
  them. Two other draws (``--seed 2`` and ``--seed 3``) passed on
  top-r16, whose layout differs from top-r17's; the remaining windows
  were not checked.
* Mutant survivors: 28 of the lane's draw and 5 of the top's (an
  inverted gated clock of one port class word), proven equivalent by
  ``formal/pcl_class_gate_phase.sby``; 18 and 100 of the lane's draw
  (the ring buffer's head loading while empty), which change only ring
  output fields that the interface leaves free.
