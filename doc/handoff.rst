..  ===========================================================================
..  handoff.rst : release views of the block and how they are made
..  ===========================================================================

===========================
canorous-pcl hand-off views
===========================

1 Design
========

``pcl`` is handed to chip integration as one hard block, with eight copies of
the hardened lane ``pcl_lane`` inside it. The release set holds the views of
both levels, taken from the final databases of one lane run and of one top
run that was built on that lane's views. Each file is compressed with gzip,
and a MANIFEST gives its sha256, the script that generated it, and the run
and commit that made it.

``make handoff`` builds the views into ``build/handoff`` and writes the
release set to ``build/release``. Only its MANIFEST is kept in the
repository, in ``handoff/MANIFEST``. ``make signoff`` runs both flows from
a clean checkout, both sign-off runs, the clock report, flat timing, the
scan shift simulation of each level and the four-state check on the routed
netlists, and ends with ``make handoff``.

2 Views
=======

The release set holds the files below. The top's sources are in
``build/pcl``, the lane's in ``build/pcl_lane``, and the parasitics in the
sign-off run folders ``build/signoff/pcl`` and ``build/signoff/pcl_lane``.

======================  ================================================  ==============================================
File                    Contents                                          Made by
======================  ================================================  ==============================================
pcl.gds                 layout of the block, top cell ``pcl``             ``make top-gds``, flow/common/stream_gds.py
pcl_lane.gds            layout of the lane, top cell ``pcl_lane``         ``make lane-gds``, flow/common/stream_gds.py
pcl.v                   final netlist of the top                          flow/handoff/netlist.tcl
pcl_lane.v              final netlist of the lane                         flow/handoff/netlist.tcl
pcl_scan.txt            scan chains of the top, the lanes' included       flow/handoff/scan_chains.py
pcl_lane_scan.txt       scan chains of the lane                           flow/handoff/scan_chains.py
pcl_lane.lef            abstract of the lane                              ``make lane-views``, flow/lane/abstract.tcl
pcl_lane_ss.lib         timing view of the lane at SS                     ``make lane-views``, flow/lane/timing_model.tcl
pcl_lane_tt.lib         timing view of the lane at TT                     ``make lane-views``, flow/lane/timing_model.tcl
pcl_lane_ff.lib         timing view of the lane at FF                     ``make lane-views``, flow/lane/timing_model.tcl
pcl_lane.sdc            lane constraints, ``func``                        committed
pcl_lane_shift.sdc      lane constraints, ``shift``                       committed
pcl_lane_common.sdc     lane drivers, loads and derates, both modes       committed
pcl.sdc                 top constraints, ``func``                         committed
pcl_shift.sdc           top constraints, ``shift``                        committed
pcl.spef                parasitics of the top                             ``signoff run``, extraction
pcl_lane.spef           parasitics of the lane                            ``signoff run``, extraction
tap_arrivals.rst        clock arrival at each lane and spine tap          ``make top-clock-report``, tests/clock/tap_table.py
MANIFEST                file, sha256, size, generator, run and commit     flow/handoff/release.py
======================  ================================================  ==============================================

The merged GDS holds the lane as one cell ``pcl_lane``, placed eight times
under ``pcl``. It is streamed by KLayout from the final DEF with the
platform's layer map, and the lane's cell is read from the lane's own GDS.
The netlists are written from ``6_final.odb`` without fillers, taps and
other cells that have no signal pin, and without supply pins. The top's
netlist instantiates ``pcl_lane`` as a module whose body is the lane's
netlist.

The scan chain tables are traced on the routed databases. From each
``scan_in`` port the connections are followed through buffers and
inverters to the next SI pin, a lane's ``scan_in`` pin or a ``scan_out``
port. Each table gives each chain's ports, its length, its count of
inverting stages and its flop order. A top chain that serves a lane names
the lane pin it passes through, and takes its length from the lane's table.

The tap table gives the clock arrival at each lane's ``clk`` pin and at
each column's spine tap at SS, TT and FF, counted from the top's ``clk``
pin on extracted parasitics, with the spread of the lane taps. It adds
the lane's insertion behind each tap from the lane's routed clock report,
which covers SS and FF, and the mean arrival at the top's flops of each
column. The lane's report counts from its ``clk`` pin driven as a column
node of the top drives it: without a driving cell, and with the pin
transition that gives the lane's first clock buffers the slew that flat
timing reads there (flow/lane/clock_routed.tcl). Each corner is timed in a session of its own
(tests/clock/tap_arrivals.tcl).

ASAP7 has one set of RC rules, and sign-off extracts once and writes the
same parasitics under the names SS, TT and FF. A level's SPEF is therefore
released once and serves all three corners. Should the corners differ, the
set holds one file a corner, named ``pcl_ss.spef`` and so on.

3 Making the set
================

``make handoff`` takes the variables below. The run names have no default,
and the target fails without them.

======================  ============================  ====================================================
Variable                Default                       Use
======================  ============================  ====================================================
HANDOFF_LANE_RUN        none                          lane run, written into the MANIFEST
HANDOFF_TOP_RUN         none                          top run, written into the MANIFEST
HANDOFF_LANE_COMMIT     ``git rev-parse HEAD``        commit of the lane run
HANDOFF_TOP_COMMIT      ``git rev-parse HEAD``        commit of the top run
TOP_BUILD               build/pcl                     top's final database and GDS
TOP_FINAL_LANE_BUILD    TOP_LANE_BUILD                lane's final database and views
HANDOFF_SIGNOFF_LANE    build/signoff/pcl_lane        lane's sign-off run, for its SPEF
HANDOFF_SIGNOFF_TOP     build/signoff/pcl             top's sign-off run, for its SPEF
HANDOFF_TAP_TABLE       runs/tap_arrivals.rst         tap arrival table of the top run
HANDOFF_BUILD           build/handoff                 views and logs
HANDOFF_DIR             handoff                       release set
HANDOFF_LIMIT_MB        150                           largest compressed set
======================  ============================  ====================================================

The target names no flow file as a prerequisite, so it never starts a flow
stage. It fails, and leaves the previous set in place, on any of the
checks below.

=================================  ===================================================================
Check                              Fails when
=================================  ===================================================================
Inputs                             a run name is not given, or an input file is missing or empty
Tap table                          the table names a run other than HANDOFF_TOP_RUN
Scan chains                        a chain breaks, forks, loops, ends at another chain's ``scan_out``,
                                   enters another lane chain than its bit gives, or exceeds 400 flops,
                                   or a scan flop lies on no chain
Merged GDS                         the top cell is not ``pcl``, ``pcl_lane`` is missing, empty, copied
                                   or placed other than eight times, differs from the lane's GDS, or
                                   a layer of the top or lane cell is not on the platform's map
Lane GDS                           the top cell is not ``pcl_lane``, or a layer is off the map
Sign-off source                    the sign-off run read another database than the one released
Size                               the compressed set exceeds HANDOFF_LIMIT_MB
=================================  ===================================================================

``tests/handoff/run.sh`` runs every check on small good and broken inputs
from ``tests/cases/handoff`` in a few seconds, and fails if a check lets a
broken input through. Its layouts are drawn by ``tests/handoff/make_gds.py``
at each run, since no GDS is kept in the repository.

The commit column of the MANIFEST gives the run's commit for the views
that a run made, and the hand-off commit for the committed constraints.

``make signoff`` takes the same run names and runs the steps below in
order, the pairs of a row side by side. Each step's wall time and verdict go
to ``build/signoff_times.txt`` and its log to ``build/signoff_logs``. A flow
step that fails stops the run, while a check that fails lets the others run
and fails the run at its end. The lane's sign-off configuration names
``build/pcl_lane``, so the target refuses another lane folder. A run with
the release bars compares its main figures with runs/signoff.csv, and
only a run of its own may write that file, so each level is signed off
twice: every check but the deck check with ``--record``, into a folder
named with ``_record``, and then every check with ``--release``.

Every thread count is fixed, so that a run repeats exactly: 4 threads for
placement, the trees and the ECO's timing sessions, 8 for the lane's
detailed route and its ECO routes, 12 for the top's detailed route and
its ECO routes, 4 jobs for the lane's sign-off beside the top's routing,
and 12 for the top's sign-off, whose deck check is most of its time.

================================================  ========================================
Step                                              Beside it
================================================  ========================================
lane synthesis to placement                       top synthesis
lane clock tree, routing, views and GDS           top placement on the placed lane's views
top floorplan to GDS on the routed views          lane sign-off
top sign-off                                      clock report, then flat timing
hand-off views and release set                    none
================================================  ========================================

The top is placed twice. Its database keeps the lane abstract read at its
floorplan, and the routed lane's obstructions cover 2 um more of the
lane's outline than the placed lane's (from y = 0.139 um against 2.137 um
in lane-r19), so the top is floorplanned and placed again once the routed
views exist. The first
placement runs beside the lane's routing and costs the run no time, and the
second adds the top's floorplan and placement, 158 s in top-r14.

4 Development set
=================

The development set of lane-r19 and top-r14 was built with the command
below into a build folder of its own. The sign-off run of
lane-r19 had been overwritten by that of lane-r20, and top-r14 had none, so
both extractions were made for the set with ``signoff run ... --only
parasitics``, the lane's through a copy of its configuration that names
lane-r19's folder. The tap table was measured on top-r14 with the scripts
of ``make top-clock-report``.

.. code-block:: text

   make HANDOFF_BUILD=build/handoff_dev HANDOFF_DIR=build/handoff_dev/release \
        TOP_BUILD=build/pcl14 TOP_LANE_BUILD=build/pcl_lane_r19 \
        HANDOFF_LANE_RUN=lane-r19 HANDOFF_TOP_RUN=top-r14 \
        HANDOFF_LANE_COMMIT=$(git rev-parse 12e9278) HANDOFF_TOP_COMMIT=$(git rev-parse 5a32141) \
        HANDOFF_SIGNOFF_LANE=build/handoff_dev/signoff/pcl_lane \
        HANDOFF_SIGNOFF_TOP=build/handoff_dev/signoff/pcl \
        HANDOFF_TAP_TABLE=build/handoff_dev/clock_r14/tap_arrivals.rst handoff

The development set stopped at the check of the lane's GDS, and no set was
released from it:

.. code-block:: text

   FAIL gds build/pcl_lane_r19/pcl_lane.gds: pcl_lane draws on layers outside the platform's map: 31/0

Both layouts carry the soft placement blockages of their DEF, two in the
lane and six in the top's channels, on layer 31/0. KLayout gives that number
at writing to a layer that the platform's map lacks, and no deck reads it.
The stream must leave such shapes out, or the map must name them, before a
set can be released. The other steps were run on the same set, with the
results below (development set of lane-r19 and top-r14).

=============================  ==============================================================
Step                           Result
=============================  ==============================================================
Merged GDS                     ``pcl_lane`` one cell, placed 8 times, equal to the lane's GDS,
                               layer 31/0 in both cells
Scan chains, lane              24 chains, 7,829 flops, 326 or 327 a chain, unbroken
Scan chains, top               12 own chains of 294 or 295 flops and 192 lane chains, unbroken
Sign-off source                both extractions read the released databases
Tap arrivals                   spread 4.6 ps at SS and 3.5 ps at FF
Size                           71.5 MB of 150 MB, 18 files, written past the failed check
=============================  ==============================================================

The traced flop order of both levels equals the order that the scan stitch
stages wrote. The stream has since left the soft blockages out
(flow/common/stream_gds.py). The compressed files of that set are listed
below.

=========================  ==========
File                       MB
=========================  ==========
pcl.gds                    23.0
pcl_lane.spef              23.8
pcl.spef                   13.5
pcl_lane.gds               10.3
pcl_lane.v                 0.6
pcl.v                      0.2
every other file           0.1
=========================  ==========

A trial set of lane-r21 and top-r16, the signed-off runs before the
release, was built the same way into a build folder. Every check passed,
and the set held 18 files in 76.4 MB:

.. code-block:: text

   PASS gds build/pcl16f/6_final.gds: top cell pcl, pcl_lane placed 8 times, layers on the platform's map
   PASS scan pcl: 204 chains, 66170 flops, 294 to 327 a chain, each one path from scan_in to scan_out
   PASS release: 18 files, 76.4 MB compressed (limit 150 MB), written to build/handoff_r16/release

5 Runs of the release
=====================

The table gives the runs and commits of the current release set, release
1.1 (release notes, section 1). The MANIFEST in ``handoff/`` is the
authority for the files that it lists. The set itself is built into
``build/release`` by ``make handoff`` and is not kept in the repository.
The set holds 18 files in 78.0 MB.

===========  ==========  ==========  ======================================  ==============
Level        Run         Commit      Sign-off run                            Verdict
===========  ==========  ==========  ======================================  ==============
pcl_lane     lane-r23    aede4f2     ``signoff run --release``, 4 jobs       SIGNOFF PASS
pcl          top-r19     bba1074     ``signoff run --release``, 12 jobs      SIGNOFF PASS
===========  ==========  ==========  ======================================  ==============

The lane was built from commit d091145 and the top's ECO stage run at
commits aede4f2 and 31271d1. The lane's flow-stage inputs are equal at
all four commits, and the top's differ only in the ECO stage. The views,
the top's sign-off runs are of commit bba1074, and the set of commit
1c6176e, which adds only the records of those runs.

6 Port budgets
==============

6.1 Lane
--------

The lane is timed alone against the budgets below, from the lane's
constraints. Each counts from the mean clock arrival at the lane's port
registers, which sign-off turns into a reference register at each corner
once the tree is built. The outside share is what the top spends beyond the
lane pin, and the lane keeps the rest of the 808 ps that the setup
uncertainty leaves of the period. The last two columns give the worst
slack of each group over all eight lanes in flat timing of the release
(top-r19 with lane-r23, ``make flat-timing``): setup in ``func`` at SS,
and hold in ``func`` at the worse of SS and FF.

==================  =====  =========  =========  =========  ==========  ==========  ===============================================
Ports               Dir    Max (ps)   Min (ps)   Lane (ps)  Setup (ps)  Hold (ps)   Outside the lane
==================  =====  =========  =========  =========  ==========  ==========  ===============================================
hdr_*               in     250        -50        558        262.6       100.7       top header register and spine wire
res_*               out    300        0          508        538.0       30.6        spine wire and top result register setup
rst_n               in     400        0          408        129.7       137.4       top's second reset register and its wire
ring_in_*           in     400        0          408        68.3        86.1        previous lane's ring register and the channel
ring_out_ready      in     400        0          408        137.1       112.3       next lane's ready register and the channel
ring_out_*          out    400        0          408        68.3        73.9        channel and next lane's input
ring_in_ready       out    400        0          408        137.1       110.5       channel and previous lane's input
scan_en             in     499.8      0          308.2      3,528.0     310.4       the block's outside half period and top wiring
scan_in             in     499.8      0          308.2      62.9        27.8        the block's outside half period and top wiring
scan_out            out    499.8      0          308.2      61.1        85.6        the block's outside half period and top wiring
==================  =====  =========  =========  =========  ==========  ==========  ===============================================

``scan_en`` is held at 0 in ``func``, so its row gives ``shift`` at SS
for setup and at FF for hold. The hold of a lane's outputs counts the
top's registers and hold buffers behind the pin, so it is the margin of
the whole hop, not of the lane alone. The ring hops from one lane to the
next hold 103.3 to 169.5 ps at FF.

In ``shift`` every port has 2,000 ps each way at the period of 10 ns. The
mean arrival that the budgets count from is 250.4 ps at SS,
186.3 ps at TT and 149.8 ps at FF after the lane's ``clk`` pin, with the
port registers within 24.9 ps of it at SS (lane-r23 sign-off).

6.2 Top
-------

The top's own budgets below come from the top's constraints and count from
the mean clock arrival at the top's port registers, not from the ``clk``
pin. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded
with 10 fF.

============================================  =====  ===========  ===========
Ports                                         Dir    Max (ps)     Min (ps)
============================================  =====  ===========  ===========
hdr_*                                         in     330          0
res_*                                         out    420          0
pbus_in                                       in     375          0
pbus_out                                      out    375          0
cfg_in_valid, cfg_in_data, cfg_in_last        in     450          0
cfg_out_ready                                 in     450          0
cfg_out_valid, cfg_out_data, cfg_out_last     out    450          0
cfg_in_ready                                  out    450          0
rst_n                                         in     450          0
scan_en, scan_in                              in     416.5        0
scan_out                                      out    416.5        0
============================================  =====  ===========  ===========

The insertion delay to that mean arrival at each corner, and the spread of
the arrivals around it, are a requirement on the neighbouring blocks, which
launch and capture against the same arrival (integration notes, section 2).
The figures of the release are given below.

=========================================  ===========  ===========  ===========  ==============================
Figure                                     SS (ps)      TT (ps)      FF (ps)      Source
=========================================  ===========  ===========  ===========  ==============================
Mean arrival at the port registers         493.0        378.7        313.5        top-r19 sign-off
Port registers, largest offset from mean   21.2         16.8         14.6         top-r19 sign-off
Insertion, pin to latest sink              524.5        -            334.9        top-r19 clock report
Lane tap spread                            5.4          5.1          4.8          top-r19 tap arrival table
=========================================  ===========  ===========  ===========  ==============================

7 Limits
========

The views carry the limits below.

* The kit's RAMs and register files have a typical view only. Their paths
  are timed with twice the derate (10%) at every corner, and their power is
  what their views state, so the block's power, its IR drop and the timing
  of the macro paths are estimates. The macros have no layout in the kit,
  and both GDS files leave them as black boxes with their LEF pins.
* The lane's Liberty is an abstract written by ``write_timing_model`` from
  the routed lane and its SPEF, one corner a session, because with several
  corners loaded every view gets the slow clock-to-output. The lane's
  constraints leave the clock port's driving cell and the 10 fF output
  load out of these sessions, since the command adds both to every arc.
  The arcs carry the lane's own clock insertion. Sign-off does not judge
  the Liberty against the layout, and ``make flat-timing`` on both
  netlists and SPEF files is the cross-check.
* Each view holds one arc an edge, taken from the late analysis. At FF the
  lane's early paths to its outputs are 6 to 23 ps shorter than the view
  gives (lane-r21), so hold into a lane's neighbours reads up to about
  25 ps better with the views than it is. Flat timing judges those paths.
* The views are written in ``func``, where ``scan_en`` is held at 0, so
  they hold no arc from ``scan_en``. Shift-mode timing of ``scan_en`` into
  the lanes is judged by flat timing only. The data inputs' arcs hold the
  lane's ``BUFx4_ASAP7_75t_L`` driving cell, which the top's own drivers
  replace, and that difference was not measured.
* The constraints take their reference register from a procedure of the
  sign-off tool (``at_mean_arrival``), which a reader without the tool must
  replace by a clock latency or a reference pin of its own.
* The SPEF files hold one extraction with the kit's single RC set, so the
  slow and fast corners differ only by their Liberty.
* The tap arrival table gives the lanes by their timing views and their own
  sinks by the lane's clock report, not by a flat netlist of the lane.
* The netlists hold no supply pins, and the GDS holds the fill of both
  levels.
