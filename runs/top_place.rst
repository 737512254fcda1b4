..  ===========================================================================
..  top_place.rst : placement of the top level with hardened lanes
..  ===========================================================================

=======================
pcl top level placement
=======================

1 Design
========

The top level ``pcl`` is placed with its eight lanes as hardened macros. The
lanes enter through an abstract LEF and a slow-corner Liberty view, both
written from the placed lane of run lane-r5 (``build/pcl_lane/3_place.odb``,
197.856 x 112.320 um). The flow is driven by ``make top-place`` and runs one
OpenROAD script a stage, each reading the previous checkpoint under
``build/pcl``.

Five runs are recorded. Runs top-r1 to top-r3 differ only in the flow and
read the same RTL. Run top-r4 repeats top-r3 on a later configuration
decoder. Run top-r5 is the current result, with the final scripts, which
keep the west and east pins 1 um clear of the lanes and use the shared scan
swap. Timing is at SS with LVT cells, SLVT allowed to the resizer, ideal
clocks, 25 ps of setup uncertainty, 5% OCV on cells and nets and every flop
swapped to its scan twin.

2 Floorplan
===========

2.1 Sizes
---------

The die is derived from the lane outline read from the lane LEF. Each size
starts from its target and is moved by whole sites (0.054 um) or rows
(0.27 um) until the lanes are on the placement grid and their M4 and M5 pins
are on the top's tracks (0.048 um). The lower row is mirrored in x, so it
sits 0.216 um east of the upper row to keep its M5 pins on track. The spine
must hold the 576 bus wires on M6 at 75% of the tracks, which needs
576 x 0.064 / 0.75 = 49.15 um.

The sizes of top-r5 are listed below.

=============================  =============  ===============
Item                           Target         Placed
=============================  =============  ===============
Lane outline                   from LEF       197.856 x 112.320 um
Spine height                   50 um          50.760 um (188 rows)
Channels between lanes         8 um, max 10   8.208 um
Edge margin, x and y           4 um           3.888 um and 4.320 um
Die                            about 3 to 1   824.040 x 284.040 um (2.90)
=============================  =============  ===============

2.2 Placement of units
----------------------

The upper lanes ``u_lane0`` to ``u_lane3`` run west to east in MX. The lower
lanes ``u_lane4`` to ``u_lane7`` run east to west in MY, with ``u_lane4``
under ``u_lane3``. Rows are cut 1.08 um around the lanes, and soft blockages
cover the channels. The flops of each bus stage are placed by script as an
array of four columns in bit order and then legalised. The header, result
and configuration registers are left to the placer and checked afterwards.

The unit positions of top-r5 follow (``make top-check``).

=============================  ==============================
Unit                           Position
=============================  ==============================
``u_pbus_stage0``              0.167 of the die width
``u_pbus_stage1``              0.500 of the die width
``u_pbus_stage2``              0.833 of the die width
Header and result stages       in the spine, under their lane's column
Configuration units            centroids within 27 um of the west edge
=============================  ==============================

2.3 Pins and supply
-------------------

The pins are placed on the edges below. The first placement at the
floorplan knows no cells, so ``flow/top/global_place.tcl`` places the pins
again within the same spans after a placement that ignores them.

===========  ==========  ===========================================================
Edge         Layers      Ports
===========  ==========  ===========================================================
North        M7          ``clk`` at the center, ``hdr_*`` above each lane's column, lane scan pins of lanes 0 to 3
South        M7          ``res_*`` below each lane's column, lane scan pins of lanes 4 to 7
West         M4, M6      ``pbus_in`` in bit order, ``cfg_*``, ``rst_n``, ``scan_en``, over the spine
East         M4, M6      ``pbus_out`` in bit order, ``scan_in`` and ``scan_out`` bits 192 to 203
===========  ==========  ===========================================================

The supply grid has M1 and M2 rails, M5 straps of 0.12 um at a 5.4 um pitch
in the spine and channels, M8 straps of 1.6 um at 10.8 um and M9 straps of
1.6 um at 25 um over the whole die. Stacked vias join each lane's M5 strap
pins to the M8 straps (360 VDD and 396 VSS stacks over ``u_lane5``).
``check_power_grid`` finds both nets connected.

3 Cell counts
=============

The counts of the top's own cells are given below, lanes excluded.

=============================  ===============  ===============
Group                          Synthesis        Placed (top-r5)
=============================  ===============  ===============
Flops                          3,538            3,538 (SDFHx1)
Inverters                      2,979            8,330 with buffers
Buffers                        20
Ties                           1                12
Other logic                    2,128            2,128
Total                          8,666            14,008
Taps and end caps                               8,216
=============================  ===============  ===============

The 3,538 flops are 904 header, 136 result and 1,728 bus flops, with 770 in
the decoder, encoder, input buffer and reset chain. Each flop drives an
inverter because the kit's scan-capable flops have QN only. The placed
buffers are 2,712 port buffers, the scan enable tree and repair buffers.
No SLVT cell was needed, against the limit of 28%.

4 Timing
========

4.1 Runs
--------

The setup results of the five runs are compared below.

=====  =============================================  ========  ==========================  ===============
Run    Flow                                           WNS (ps)  Worst endpoint              Slew violators
=====  =============================================  ========  ==========================  ===============
r1     pins placed once, at the floorplan             +0.6      ``res_rule[11]``            3,539
r2     pins placed again after a first placement      +43.8     ``u_result_stage4`` valid   3,583
r3     cells pulled into the spine, scan_en buffered  +42.0     ``u_result_stage4`` valid   0
r4     as r3, later decoder RTL                       +68.0     ``u_result_stage4`` valid   0
r5     final scripts                                  +34.5     ``u_cfg_encoder`` buffer    0
=====  =============================================  ========  ==========================  ===============

In top-r1 the pins of each column were spread before any cell was placed.
The result register of ``res_rule[11]`` sat near x = 100 um while its pin
was at x = 200 um, so the net ran along the spine and then down a channel
to the south edge, and the path closed with 0.6 ps. Placing the pins again
once the registers have positions took the worst output path to +47 ps.

Top-r2 met timing but left two electrical faults. Global placement ends
with about 1,100 cells over the lanes, pulled there by the north and south
pins, and the legaliser moved them up to 100 um, for example the port
buffer ``input355`` into the channel at the north edge. Its header net then
had a slew of 360 ps against the limit of 320 ps. The scan enable net fed
3,538 SE pins unbuffered, because the functional SDC holds ``scan_en`` at 0
and the resizer leaves such a net alone. In top-r3 the stray cells are
moved straight into the nearest spine row before repair, port buffering and
electrical repair run with ``scan_en`` freed, and a second electrical repair
follows legalisation. No slew, capacitance or fanout violation is left.

4.2 Paths of top-r5
-------------------

The worst path of each group in top-r5 is listed below
(``build/pcl/reports/3_3_timing.txt``).

==============  ==========  ====================================================
Group           WNS (ps)    Path
==============  ==========  ====================================================
Top             +34.5       ``cfg_out_ready`` to ``u_cfg_encoder.u_beat_buffer.entry[0][40]_reg``
Into lanes      +162.1      ``u_reset_pipe.stage[1]_reg`` to ``u_lane3/rst_n``
From lanes      +215.0      ``u_lane3/ring_out_valid`` to ``u_lane4/ring_in_valid``
==============  ==========  ====================================================

The top's worst path starts at the response ready input, whose budget of
450 ps leaves 358 ps for the logic that steers the encoder's beat buffer:

.. code-block:: text

   cfg_out_ready (in)                                    5.4  455.4
   place10253/Y (BUFx5_ASAP7_75t_L), fanout 27          56.0  606.1
   _09735_/Y (OA21x2_ASAP7_75t_L)                       30.1  749.5
   u_cfg_encoder.u_beat_buffer.entry[0][40]_reg/D        0.1  749.7
   slack (MET)                                                 34.5

In top-r3 and top-r4 the reset fan-out from ``u_reset_pipe.stage[3]_reg``
to the valid flops at the east end was worst instead, at +42.0 and +68.0 ps.
Small changes of pin positions move the top's worst slack by about 30 ps,
so that much of the margin is placement noise. No path needs an RTL change
at this stage. If the clock tree or routing take more than 34 ps from the
ready path, registering ``cfg_out_ready`` ahead of the beat buffer would
remove it.

5 Checks
========

``make top-check`` passes all 78 items on top-r5. They cover lane
orientations, rows and columns, channels, spine height and bus need, die
aspect, the placement grid, lane pins on track, the edge and layer of every
top pin, the three bus stages in their thirds, the header and result stages
under their columns and the configuration units at the west end. Every flop
must be a scan master, the SLVT share at most 28%, and ``check_power_grid``
must find both supply nets connected. A copy of the placed database with
``u_lane5`` turned to R0 (``build/pcl/check_bad``, made from top-r2) fails
five items and exits with status 1:

.. code-block:: text

   FAIL orientation: u_lane5 R0, expected MY
   FAIL pins_on_track: u_lane5 181 of 407 pins off track
   check: 5 failed

The early sign-off run on ``build/pcl/1_synth.v`` (``make top-early``,
17 s) reads the lane's views at SS, TT and FF, which ``make top-lane-views``
writes in a session each. Both modes pass: lock 2 of 2, sdc 20 of 20,
constrained 19 of 19 and exceptions 3 of 3, with the verdict SIGNOFF
PARTIAL. The 192 lane scan outputs have no driver yet, which only an early
run allows.

6 Wall times
============

The stage times of top-r5 with 4 threads are given below. Synthesis and
the lane views did not change in top-r5, and their times are those of their
last rebuild.

================================  ========
Stage                             Time
================================  ========
Synthesis                         2 s
Lane LEF and three views          26 s
Floorplan to scan swap            23 s
Global placement, two passes      94 s
Electrical repair                 8 s
Legalisation and timing repair    12 s
Total through placement           165 s
``make top-check``                102 s
================================  ========

The check spends 98 s of its time in ``check_power_grid``.

7 Open points
=============

The following were not run or not judged at this stage.

* There is no clock tree, so hold was not repaired and the lane views carry
  no insertion delay. The H-tree and the balance against the lanes' taps
  come with the clock tree stage.
* Long crossings over the lanes are estimated with the platform's average
  wire resistance, not with M6 and M7, and no net was routed.
* Scan chains are not stitched. Each SI pin is looped to its own QN.
* Repair buffers may still be legalised into the channels, because the
  channel blockages are soft.
* The M8 and M9 pitches are not yet derived from the bump map, and no drop
  analysis was run.
