..  ===========================================================================
..  lane_floorplan.rst : floorplan of the lane partition
..  ===========================================================================

==========================
pcl_lane floorplan
==========================

1 Design
========

The lane master is drawn in R0 with its spine edge at the north. The four
256-word macros stand at the south edge in two facing pairs, the final banks
at the west end and the crossproduct tables at the east end. The two address
fields' register-file stacks stand back to back on the center line, and the
search logic fills the band along the spine edge. Every signal pin except the
ring is on the spine edge on M5. The ring enters at the west edge and leaves
at the east edge on M4, within 18 um of the spine corners.

The figures below are from run lane-r5 (``make lane-place``), with
``PORT_BOUNDARIES`` at 41 as the package sets it. The floorplan is built by
``flow/lane/floorplan.tcl`` from the synthesized netlist, and the targets
that it follows are set in ``flow/lane/settings.tcl``.

2 Outline
=========

2.1 Derivation
--------------

The core is sized so that the placed lane, after the scan swap and timing
repair, fills 53% of it with standard cells, taps and macros:

.. code-block:: text

   core area = ((cell area + scan swap gain) * growth + macro area) / 0.53

The scan swap gain is exact, because every DFFHQNx1 (1.080 um wide) becomes
an SDFHx1 (1.350 um wide). The growth factor of 1.08 covers port buffers,
design repair, timing repair and taps. It is the low end of the 8% to 24%
that ASAP7 blocks showed from the scan netlist to routing, since this stage
has no clock tree and no hold buffers yet. The lane-r5 placement measured a
growth of 1.080.

The outline keeps the proportions of the first estimate (184 x 102 um). The
height is put on a 2.16 um grid, which is common to the 0.27 um rows and the
0.048 um M4 tracks, so that the macros' M4 pins land on tracks. The width is
put on a 0.432 um grid, common to the 0.054 um sites and the 0.048 um M5
tracks. A margin of 2.16 um between core and die holds the edge pins clear of
the M5 straps.

The derivation for lane-r5 is given below (build/pcl_lane/reports/outline.txt).

==================================  ===================
Quantity                            Value
==================================  ===================
Cell area, synthesized              4,035.9 um2
Scan swap gain (7,238 flops)        527.7 um2
Growth to placement                 1.08
Cell area, expected placed          4,928.7 um2
Macro area (10 macros, LEF)         6,149.9 um2
Core area needed at 53%             20,903.0 um2
Core                                193.536 x 108.000 um
Die                                 197.856 x 112.320 um
==================================  ===================

2.2 Result
----------

The placed lane of lane-r5 is measured below.

==================================  ===================
Quantity                            Value
==================================  ===================
Cell and tap area, placed           4,929.9 um2
Utilization                         53.01%
Target                              53% within one point
==================================  ===================

The clock tree and hold buffers come after this stage, and will raise the
utilization by a few points.

3 Macros
========

The macros are placed by instance name and master, each on the site grid
from the core origin, with a halo of 2.16 um. The rows are cut at the halos,
and the placers keep out of them. A macro stands flush with the core's south
edge, so that no row lies below it.

The placement of lane-r5 is listed below (lower-left corner of each box).

==================================  ====================  ======  ====================
Instance                            Master                Orient  Lower left (um)
==================================  ====================  ======  ====================
u_final_bank0.g_256x128.u_macro     fakeram_256x128       MY      2.160, 2.160
u_final_bank1.g_256x128.u_macro     fakeram_256x128       R0      38.016, 2.160
u_pp_ram.g_256x64.u_macro           fakeram_256x64        MY      142.992, 2.160
u_ap_ram.g_256x128.u_macro          fakeram_256x128       R0      178.848, 2.160
u_src_addr.u_level8...u_macro       fakeregfile_128x64    R0      90.288, 2.160
u_src_addr.u_level7...u_macro       fakeregfile_64x64     R0      90.288, 36.720
u_src_addr.u_level6...u_macro       fakeregfile_32x46     R0      92.448, 64.800
u_dst_addr.u_level8...u_macro       fakeregfile_128x64    MY      98.928, 2.160
u_dst_addr.u_level7...u_macro       fakeregfile_64x64     MY      98.928, 36.720
u_dst_addr.u_level6...u_macro       fakeregfile_32x46     MY      98.928, 64.800
==================================  ====================  ======  ====================

Every kit macro has its pins on its west edge on M4, so the west member of a
pair is mirrored (MY) to face its partner. Each pair's channel is 19.14 um
wide. A channel must hold rows of at least 14 um beside the two halos,
because tapcell leaves shorter rows without taps, so it cannot be narrower
than 18.32 um. A soft blockage covers the top 10.8 um of each channel and the
halo above it, so that global placement leaves the channel mouth to the
macro pins' wiring. Repair buffers may still be placed there.

The source field's stack faces west and the destination field's stack faces
east, each towards its own compare logic. The stacks are bottom-aligned,
level 8 first, with each level on the 2.16 um grid above the one below. The
gap between the two stacks (0.28 um) lies inside their halos, so no row is
left between them.

4 Pins
======

The pins are placed by ``place_pins`` within regions that are taken from the
placed macros, first spread at the floorplan, then placed again after a
first global placement. The regions follow the data flow, from west to east
along the spine edge.

=========================================  =====  =====  =================================
Pins                                       Edge   Layer  Span (lane-r5, um)
=========================================  =====  =====  =================================
scan_in                                    north  M5     2.16 to 18.88, over u_final_bank0
res_valid, res_rule, res_action            north  M5     18.88 to 38.02, over the bank channel
hdr_src_addr, hdr_src_port                 north  M5     54.74 to 92.65
clk, rst_n, scan_en, hdr_valid,            north  M5     92.65 to 104.65, on the center line
hdr_proto, hdr_tag
hdr_dst_addr, hdr_dst_port                 north  M5     104.65 to 142.99
scan_out                                   north  M5     142.99 to 195.70, over the east pair
ring_in_*                                  west   M4     92.16 to 110.16
ring_out_*                                 east   M4     92.16 to 110.16
=========================================  =====  =====  =================================

Pins stand at least two tracks apart. The ring pins stay above the macros at
the west and east edges (tops at 86.16 um plus the halo).

5 Power grid
============

The grid is built by ``flow/lane/pdn.tcl``. The top joins the lane's M5
straps from above, so they are the block's supply pins. The macros' M4 rails
take vias from every core strap that crosses them. Nothing is drawn above M5.

The grid's layers are listed below.

=====  ===========  ==========  =========  =========  ==============
Layer  Use          Width (um)  Spacing    Pitch      Offset (um)
=====  ===========  ==========  =========  =========  ==============
M1     rails        0.018       ..         0.54       0, follow pins
M2     rails        0.018       ..         0.54       0, follow pins
M5     straps, pin  0.120       0.072      5.40       1.50
=====  ===========  ==========  =========  =========  ==============

The static drop of the lane (1.0% share) has not been analysed yet.

6 Placement settings
====================

The placement stages use the settings below.

==================================  ==========================================
Setting                             Value
==================================  ==========================================
Routing layers                      M2 to M5
Placement density                   0.62
Base flavour                        LVT, SLVT only from repair_timing
SLVT limit                          28% of the standard cells
Taps                                TAPCELL_ASAP7_75t_L, 25 um, also end caps
==================================  ==========================================

4 Floorplan from run lane-r16
=============================

The register-file stacks of sections 1 and 3 blocked the lane's east-west
wiring (runs/lane_route.rst). From run lane-r11 on, level 8 of each field
stands alone on the center line, the two back to back, and level 7 stands on
top of level 6 beside the neighbouring bank or table, facing level 8 across
the channel that holds the compare logic. The outline of lane-r16 follows
from its synthesis (specification, section 7.1), and its macros stand as
below (lower-left corner of each box).

==================================  ====================  ======  ====================
Instance                            Master                Orient  Lower left (um)
==================================  ====================  ======  ====================
u_final_bank0.g_256x128.u_macro     fakeram_256x128       MY      2.160, 2.160
u_final_bank1.g_256x128.u_macro     fakeram_256x128       R0      38.016, 2.160
u_src_addr.u_level6...u_macro       fakeregfile_32x46     MY      57.024, 2.160
u_src_addr.u_level7...u_macro       fakeregfile_64x64     MY      57.024, 23.760
u_src_addr.u_level8...u_macro       fakeregfile_128x64    R0      92.448, 2.160
u_dst_addr.u_level8...u_macro       fakeregfile_128x64    MY      101.088, 2.160
u_dst_addr.u_level7...u_macro       fakeregfile_64x64     R0      136.512, 23.760
u_dst_addr.u_level6...u_macro       fakeregfile_32x46     R0      138.672, 2.160
u_pp_ram.g_256x64.u_macro           fakeram_256x64        MY      147.312, 2.160
u_ap_ram.g_256x128.u_macro          fakeram_256x128       R0      183.168, 2.160
==================================  ====================  ======  ====================

The placed lane of lane-r16 fills 52.85% of its core, and ``make
lane-check`` passes on it.
