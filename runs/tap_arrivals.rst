..  ===========================================================================
..  tap_arrivals.rst : clock tap arrivals, written by tests/clock/tap_table.py
..  ===========================================================================

==================
Clock tap arrivals
==================

1 Lane taps
===========

The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``
pin on extracted parasitics, is given below for run top-r19. The neighbouring
blocks and the lane's own timing views take these figures as the lane's
clock source latency.

============  ==========  ==========  ==========
Lane          SS (ps)     TT (ps)     FF (ps)
============  ==========  ==========  ==========
``u_lane0``   243.9       194.9       166.7
``u_lane1``   246.2       196.9       168.6
``u_lane2``   249.2       199.8       171.3
``u_lane3``   245.8       196.5       168.3
``u_lane4``   245.2       196.0       167.8
``u_lane5``   248.6       199.2       170.7
``u_lane6``   245.7       196.5       168.1
``u_lane7``   243.8       194.7       166.5
Spread        5.4         5.1         4.8
============  ==========  ==========  ==========

2 Lane insertion behind each tap
================================

The lane's flops are clocked after its ``clk`` pin by the delays below,
from the lane's routed clock report at SS and FF. The arrival at the
lane's flops from the top's ``clk`` pin is the tap arrival plus these.

========  ==========  ==========  ==========
Corner    Min (ps)    Mean (ps)   Max (ps)
========  ==========  ==========  ==========
SS        234.0       250.4       275.3
FF        138.5       149.8       163.6
========  ==========  ==========  ==========

The mean arrival at each lane's flops from the top's ``clk`` pin follows.

============  ==========  ==========
Lane          SS (ps)     FF (ps)
============  ==========  ==========
``u_lane0``   494.3       316.5
``u_lane1``   496.6       318.4
``u_lane2``   499.6       321.1
``u_lane3``   496.2       318.1
``u_lane4``   495.6       317.6
``u_lane5``   499.0       320.5
``u_lane6``   496.1       317.9
``u_lane7``   494.2       316.3
============  ==========  ==========

3 Spine taps
============

Each column's spine tap is the last buffer of its delay line, which drives
the spine tree of the top's flops in that column. The arrival at the tap
and the mean arrival at the column's flops are given below.

================  ======  ========  =========  ========  =========  ========  =========
Tap               Flops   SS tap    SS flops   TT tap    TT flops   FF tap    FF flops
================  ======  ========  =========  ========  =========  ========  =========
``htree_tap0``    1605    343.9     491.5      267.6     377.2      224.0     311.9
``htree_tap1``    548     345.3     494.1      269.0     380.7      225.4     316.4
``htree_tap2``    549     350.0     497.6      272.9     383.6      228.7     318.7
``htree_tap3``    836     351.3     492.3      272.2     377.0      226.6     311.0
================  ======  ========  =========  ========  =========  ========  =========

Every figure is in ps.
