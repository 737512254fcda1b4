..  ===========================================================================
..  lane_place.rst : lane synthesis and placement runs at 833 ps
..  ===========================================================================

==========================================
Runs lane-r1 to lane-r5: lane placement
==========================================

1 Design
========

The lane partition ``pcl_lane`` was taken from RTL through synthesis,
floorplan, taps, power grid, scan swap, global placement, timing repair and
detailed placement by ``make lane-place``. Timing is judged at placement at
the SS corner, in ``func`` mode, with ideal clocks, 25 ps of setup
uncertainty, 5% OCV on cells and nets and 10% on the macros. The goal of this
stage is a worst setup slack of -42 ps or better.

The runs are listed below.

=======  ==================  ====================================================
Run      PORT_BOUNDARIES     Flow
=======  ==================  ====================================================
lane-r1  31                  repair on global placement, then legalization
lane-r2  31                  as lane-r1, with the ring's skid buffer in the RTL
lane-r3  41                  repair on legal positions with a 10 ps margin
lane-r4  41                  as lane-r3, ring port lists selected by direction
lane-r5  41                  as lane-r4, a tie cell next to each tied pin
=======  ==================  ====================================================

The package default of ``PORT_BOUNDARIES`` moved from 31 to 41 between
lane-r2 and lane-r3, in the RTL, not in the flow.

2 Legalization loss on the ring paths
=====================================

In lane-r2 the worst paths started at ``ring_out_ready`` and ended at the
ring's skid registers, whose load enable fans out to 113 bits through a
buffer tree. Repair reached +1.5 ps on the global placement, and the
detailed placement that followed took it to -22.7 ps.

.. code-block:: text

   400.0  400.0 v input external delay
     1.7  401.7 v ring_out_ready (in)
    52.8  761.6 ^ place3686/Y (BUFx10_ASAP7_75t_SL)     fanout 35
    26.8  807.8 v u_ring.skid[87]_reg/D (SDFHx1_ASAP7_75t_L)
                 -22.7   slack (VIOLATED)

The repair stage now legalizes first, repairs on legal positions with a
10 ps setup margin, and leaves only its own changes to the final
legalization. The table below compares the two orders on the global
placement of lane-r3.

=======================================  ===========  ===========
Order                                    Repair WNS   Placed WNS
=======================================  ===========  ===========
Repair, then legalize (lane-r3 input)    +0.1 ps      +0.1 ps
Legalize, repair with margin (lane-r3)   +10.2 ps     +10.9 ps
=======================================  ===========  ===========

3 Scan enable under case analysis
=================================

The ``func`` constraints hold ``scan_en`` at 0, and the resizer leaves nets
under case analysis alone. In a trial run on a stand-in lane before lane-r1,
the scan enable drove every SE pin from its port unbuffered, with a slew of
13.6 ns. The global placement
stage now releases the case analysis for ``buffer_ports`` and
``repair_design`` and sets it again before its report, so that the enable
gets its port buffer and a tree for ``shift`` mode (141 buffers in lane-r5).

4 Results
=========

The placed results of the runs are given below.

=======  ===========  ===========  ==========  ===========  ===========  ===========
Run      Setup WNS    Setup TNS    Hold WNS    Utilization  Cells        SLVT cells
=======  ===========  ===========  ==========  ===========  ===========  ===========
lane-r1  +1.8 ps      0            +9.3 ps     52.98%       30,571       156 (0.5%)
lane-r2  -22.7 ps     -1,474 ps    +9.3 ps     52.93%       ..           ..
lane-r3  +10.9 ps     0            +9.3 ps     52.93%       32,334       44 (0.1%)
lane-r4  +10.9 ps     0            +9.3 ps     52.93%       32,334       44 (0.1%)
lane-r5  +10.9 ps     0            +9.3 ps     53.01%       32,704       44 (0.1%)
=======  ===========  ===========  ==========  ===========  ===========  ===========

Cells include taps and the 10 macros. The worst path of lane-r5 still runs
from ``ring_out_ready`` to ``ring_out_data[63]_reg``. The worst path between
registers has +39.1 ps (``dst_node_word[23]_reg``), the outputs +54.8 ps
(``ring_out_index[1]``) and the macro read paths +181 ps. No path needs a
change of the RTL. Every port budget of the lane's constraints is met.

The cell counts of lane-r5 are given below, from
build/pcl_lane/reports/cells_synth.txt and cells_place.txt.

======================  ===============  ==============  ===============  ==============
Group                   Synthesized      Area (um2)      Placed           Area (um2)
======================  ===============  ==============  ===============  ==============
Flops                   7,238            2,110.6         7,238            2,638.3
Clock gates             244              67.6            244              67.6
Buffers and inverters   1,853            81.8            4,065            342.1
Ties                    2                0.1             372              16.3
Other logic             17,703           1,775.9         17,703           1,776.0
Taps                    ..               ..              3,072            89.6
Macros                  10               6,149.9         10               6,149.9
Total                   27,050           10,185.9        32,704           11,079.8
======================  ===============  ==============  ===============  ==============

The flops are DFFHQNx1 after synthesis and SDFHx1 after the scan swap, with
SI on the flop's own QN until the chains are stitched. The clock gates are
ICGx2_ASAP7_75t_L with SE on ``scan_en``.

5 Wall time
===========

The stage times of lane-r5 are listed below (4 threads, on a shared machine).

========================  ==========
Stage                     Time
========================  ==========
Synthesis                 12 s
Floorplan                 6 s
Taps                      3 s
Power grid                4 s
Scan swap                 4 s
Global placement          108 s
Timing repair             11 s
Detailed placement        11 s
Picture                   1 s
lane-sanity               8 s
lane-check                28 s
lane-early                38 s
========================  ==========

The lane flow through placement takes 160 s, and with its checks about
4 minutes. Global placement took between 92 s and 122 s over lane-r3 to
lane-r5, with other runs on the machine.

6 Checks and open points
========================

``make lane-sanity`` (constraints in both modes, macro legality and supply
after global placement) and ``make lane-check`` (floorplan and scan targets
on the placed lane) pass on lane-r5. ``make lane-check`` was also run with a
copy of the settings at 60% utilization, and failed on that item with a
non-zero exit. ``make lane-early`` gives SIGNOFF PARTIAL, with lock,
placement (taps), exceptions, constrained and sdc passed.

The following were not checked at this stage:

- hold at the FF corner and the macros' 50 ps hold, which come with the
  clock tree and the macro clock offset;
- routability, since no global route is run;
- the static drop of the lane's grid;
- scan chain order, since the chains are not stitched yet.
