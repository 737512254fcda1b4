..  ===========================================================================
..  tap_arrivals.rst : lane clock tap arrivals at SS and FF
..  ===========================================================================

=================
Lane tap arrivals
=================

1 Arrivals
==========

The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``
pin, is given below for run top-r16. The neighbouring blocks and the lane's
own timing views take these figures as the lane's clock source latency.

============  ==========  ==========
Lane          SS (ps)     FF (ps)
============  ==========  ==========
``u_lane0``   223.9       152.7
``u_lane1``   220.8       150.0
``u_lane2``   235.7       163.6
``u_lane3``   229.7       158.7
``u_lane4``   228.7       157.7
``u_lane5``   235.5       163.4
``u_lane6``   220.6       149.8
``u_lane7``   223.7       152.5
Spread        15.1        13.8
============  ==========  ==========
