..  ===========================================================================
..  tap_arrivals.rst : clock tap arrivals, written by tests/clock/tap_table.py
..  ===========================================================================

==================
Clock tap arrivals
==================

1 Lane taps
===========

The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``
pin on extracted parasitics, is given below for run top-r17. The neighbouring
blocks and the lane's own timing views take these figures as the lane's
clock source latency.

============  ==========  ==========  ==========
Lane          SS (ps)     TT (ps)     FF (ps)
============  ==========  ==========  ==========
``u_lane0``   227.7       181.5       155.0
``u_lane1``   226.5       180.4       154.1
``u_lane2``   233.8       186.2       158.9
``u_lane3``   232.2       184.9       157.9
``u_lane4``   229.8       182.6       155.6
``u_lane5``   232.8       185.1       157.9
``u_lane6``   226.3       180.2       153.9
``u_lane7``   227.6       181.4       154.9
Spread        7.5         6.0         5.0
============  ==========  ==========  ==========

2 Lane insertion behind each tap
================================

The lane's flops are clocked after its ``clk`` pin by the delays below,
from the lane's routed clock report at SS and FF. The arrival at the
lane's flops from the top's ``clk`` pin is the tap arrival plus these.

========  ==========  ==========  ==========
Corner    Min (ps)    Mean (ps)   Max (ps)
========  ==========  ==========  ==========
SS        233.2       249.4       274.5
FF        136.8       148.7       170.5
========  ==========  ==========  ==========

The mean arrival at each lane's flops from the top's ``clk`` pin follows.

============  ==========  ==========
Lane          SS (ps)     FF (ps)
============  ==========  ==========
``u_lane0``   477.1       303.7
``u_lane1``   475.9       302.8
``u_lane2``   483.2       307.6
``u_lane3``   481.6       306.6
``u_lane4``   479.2       304.3
``u_lane5``   482.2       306.6
``u_lane6``   475.7       302.6
``u_lane7``   477.0       303.6
============  ==========  ==========

3 Spine taps
============

Each column's spine tap is the last buffer of its delay line, which drives
the spine tree of the top's flops in that column. The arrival at the tap
and the mean arrival at the column's flops are given below.

================  ======  ========  =========  ========  =========  ========  =========
Tap               Flops   SS tap    SS flops   TT tap    TT flops   FF tap    FF flops
================  ======  ========  =========  ========  =========  ========  =========
``htree_tap0``    1605    317.3     468.1      245.9     358.2      205.1     295.4
``htree_tap1``    549     321.3     465.3      249.8     358.8      209.1     298.6
``htree_tap2``    548     330.1     471.5      256.4     362.5      214.4     300.8
``htree_tap3``    836     336.5     475.1      259.3     362.9      214.7     298.8
================  ======  ========  =========  ========  =========  ========  =========

Every figure is in ps.
