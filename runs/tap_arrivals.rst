..  ===========================================================================
..  tap_arrivals.rst : lane clock tap arrivals at SS and FF
..  ===========================================================================

=================
Lane tap arrivals
=================

1 Arrivals
==========

The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``
pin, is given below for run top-r12. The neighbouring blocks and the lane's
own timing views take these figures as the lane's clock source latency.

============  ==========  ==========
Lane          SS (ps)     FF (ps)
============  ==========  ==========
``u_lane0``   223.0       153.7
``u_lane1``   223.0       153.5
``u_lane2``   232.3       159.7
``u_lane3``   230.5       157.9
``u_lane4``   230.8       158.2
``u_lane5``   232.3       159.7
``u_lane6``   223.1       153.7
``u_lane7``   222.3       153.1
Spread        10.0        6.6
============  ==========  ==========
