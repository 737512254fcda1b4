..  ===========================================================================
..  lane_sizing.rst : port boundaries set from the first synthesis
..  ===========================================================================

========================================
Run lane-sizing: port boundary count
========================================

The specification plans 27,000 cells a lane and lets ``PORT_BOUNDARIES``
move between 15 and 63. The lane was synthesised by ``make lane-synth``
(flow/synth.tcl, ASAP7 LVT SS, ABC at 833 ps, macros as black boxes) at the
counts below, with the RTL of commit 8810096 and only the package constant
changed. Cells include the 10 macros and exclude nothing.

The synthesised sizes follow.

=================  ========  =============
PORT_BOUNDARIES    Cells     Area (um2)
=================  ========  =============
31                 25,332    9,774
39                 26,616    9,980
41                 27,050    10,000
43                 26,487    10,000
47                 27,802    10,158
63                 30,277    10,539
=================  ========  =============

ABC's result moves by a few hundred cells between neighbouring counts (43
came out below 41), so the counts near the target are read as a band. 41 is
the count nearest 27,000 and is now the package default, with 6 levels in each
port tree and 42 port classes per field. The area figures are printed by
Yosys with three significant figures above 10,000.
