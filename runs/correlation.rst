..  ===========================================================================
..  correlation.rst : flow timing against sign-off timing
..  ===========================================================================

================================
Timing correlation with sign-off
================================

1 Sessions
==========

Sign-off extracts the routed layout with the platform's extraction rules,
then reads the committed SDC after the SPEF, in one OpenROAD session for
each mode and corner, with the cell, macro and lane Liberty of that corner
alone. The flow's last timing sessions do the same:
``tests/flat/lane_sta.tcl`` (``make lane-timing``) for the lane,
``tests/flat/top_sta.tcl`` (``make top-timing``) for the top and
``tests/flat/flat_sta.tcl`` (``make flat-timing``) across both levels. They
read the SPEF that the flow extracts after its last routing stage.
``tests/flat/correlate.py`` sets their worst slack against the figures of a
sign-off ``report.json`` and fails on any mode and corner that is missing
or differs by more than 2 ps.

2 Lane
======

The table below compares ``make lane-timing`` with the sign-off run of
lane-r17 on the same routed database (``6_final.odb`` of lane-r17, commit
2a51394). Every figure agrees to 0.1 ps.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup flow  Setup s/o   Hold flow   Hold s/o
======  ======  ==========  ==========  ==========  ==========
func    SS      -8.2        -8.2        5.1         5.1
func    TT      92.1        92.1        2.0         2.0
func    FF      130.4       130.4       -14.8       -14.8
shift   SS      6562.1      6562.1      5.1         5.1
shift   TT      6798.3      6798.3      2.0         2.0
shift   FF      6923.2      6923.2      -14.8       -14.8
======  ======  ==========  ==========  ==========  ==========

All figures are in ps. The SPEF of the flow and the one that sign-off
extracted carry the same resistances on every net, so the via resistances
that sign-off sets before extraction change nothing on this layout.

The same comparison on lane-r19 (commit 12e9278) agrees to 0.1 ps as well.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup flow  Setup s/o   Hold flow   Hold s/o
======  ======  ==========  ==========  ==========  ==========
func    SS      14.8        14.8        15.8        15.8
func    TT      102.8       102.8       6.5         6.5
func    FF      143.5       143.5       -0.0        -0.0
shift   SS      6721.4      6721.4      15.8        15.8
shift   TT      6926.1      6926.1      6.5         6.5
shift   FF      7032.9      7032.9      -0.0        -0.0
======  ======  ==========  ==========  ==========  ==========

On lane-r19 the ECO's own session reported +14.5 ps of setup at SS and
0.0 ps of hold at FF before routing its 11 hold buffers, and the routed and
extracted result gave +14.8 ps and -0.007 ps.

3 Top
=====

The table below compares ``make top-timing`` with the sign-off run of
top-r12 on the same routed database (``6_final.odb`` of top-r12, with the
views of lane-r17). Every figure agrees to 0.1 ps.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup flow  Setup s/o   Hold flow   Hold s/o
======  ======  ==========  ==========  ==========  ==========
func    SS      11.6        11.6        -20.4       -20.4
func    TT      100.1       100.1       -19.5       -19.5
func    FF      144.8       144.8       -23.3       -23.3
shift   SS      4559.0      4559.0      -20.4       -20.4
shift   TT      5068.0      5068.0      -19.5       -19.5
shift   FF      5336.3      5336.3      -23.3       -23.3
======  ======  ==========  ==========  ==========  ==========

4 Post-route ECO
================

The lane's post-route ECO of lane-r17 met setup in its own session by
8.4 ps at SS, and sign-off found -8.2 ps on the database that it wrote. The
ECO had loaded placement estimates ahead of the extracted SPEF, so every
net that the resizer touched was timed on its estimate again. The ECO now
reads the extracted SPEF alone. Rerun on the filled database of lane-r17,
it swapped a different set of 16 cells and reported +5.4 ps at SS. The
patch was applied to that database, extracted again and timed by
``tests/flat/lane_sta.tcl``, which gave +5.4 ps at SS and the same hold
figures as before (5.1 ps at SS, -14.8 ps at FF), so the ECO's own figure
now agrees with the timing of its result. This check was made on a scratch
copy and is not run lane-r17's result.

The top's ECO still loads placement estimates for the nets that its hold
buffers make. Its own figures are therefore not taken as evidence, and each
top run is judged by ``make top-timing`` on the routed ECO.

5 ECO rounds
============

Lane-r21 and top-r15 repair in rounds, each of which times the previous
round's extraction before it repairs. The table gives, for each round, the
figure that the round's session reported after its repair and the figure
that the next round read on the routed, extracted result (setup at SS,
hold at the worse of SS and FF, in ps). The ECOs' sessions load SS and FF
together.

========  ======  =====================  ======================  =============================================
Run       Round   Session, repaired      Next round, routed      Repair
========  ======  =====================  ======================  =============================================
lane-r21  1       setup +8.7, hold 2.0   setup -6.5, hold 2.0    46 hold buffers, 5 swaps, pin swaps
lane-r21  2       setup +9.8, hold 2.0   setup -11.2, hold 2.0   1 buffer, 1 swap, pin swaps
lane-r21  3       setup +9.9, hold 2.0   setup -2.2, hold 2.0    pin swaps on 2 nets
lane-r21  finish  setup +2.0, hold 2.0   sign-off +2.7, +2.0     9 registers to SLVT
top-r15   1       setup +18.8, hold 4.0  setup +18.3, hold -9.9  332 hold buffers
top-r19   1       setup +5.2, hold 4.2   setup -7.3, hold 1.9    152 new cells, 8 swaps; root net routed again
top-r19   2       setup +6.7, hold 4.3   setup -0.9, hold 3.7    4 new cells, 2 swaps, pin swaps
top-r19   3       setup +8.2, hold 4.4   setup -11.6, hold 4.4   1 new cell, 2 swaps, pin swaps on 50 loads
top-r19   finish  setup +3.0, hold 3.7   sign-off +2.0, +3.4     round 2's layout, 6 registers to SLVT
========  ======  =====================  ======================  =============================================

Top-r19's round 3 is not part of the final layout: its input was within
the finishing step's margin, which the rule of commit 63ecec8 now leaves
unrouted, and the finish was taken on round 2's layout (release_1.1.rst).
Only a swap keeps the figure: the finishing step's +2.0 ps became +2.7 ps
in sign-off, and the 0.7 ps between them is that of sessions with both
corners loaded, whose reference register can differ from a one-corner
session's. Pin swaps and new cells leave the session optimistic, since a
net whose pins change drops its extracted parasitics. The routes also
move nets that no patch names. Compared wire by wire with the filled
layout, the route of lane-r21's first round changed 13 such nets. At the
top, the route of the first round shortened ``net1161`` from 24.9 fF to
11.9 fF, which took 23 ps of hold from ``pbus_in[270]``, a path that the
session had timed at +12.8 ps and left alone.
