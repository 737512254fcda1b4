..  ===========================================================================
..  tap_arrivals.rst : lane clock tap arrivals at SS and FF
..  ===========================================================================

=================
Lane tap arrivals
=================

1 Arrivals
==========

The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``
pin, is given below for run top-r7. The neighbouring blocks and the lane's
own timing views take these figures as the lane's clock source latency.

============  ==========  ==========
Lane          SS (ps)     FF (ps)
============  ==========  ==========
``u_lane0``   264.0       192.1
``u_lane1``   258.5       187.8
``u_lane2``   264.7       192.9
``u_lane3``   267.0       194.6
``u_lane4``   268.9       196.5
``u_lane5``   265.4       193.7
``u_lane6``   259.9       189.2
``u_lane7``   265.7       193.9
Spread        10.4        8.7
============  ==========  ==========
