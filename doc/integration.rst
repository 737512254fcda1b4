..  ===========================================================================
..  integration.rst : notes for chip integration and software
..  ===========================================================================

==============================
canorous-pcl integration notes
==============================

1 Block
=======

``pcl`` is delivered as one hard block with eight copies of the hardened lane
``pcl_lane`` inside it. Its ports, edges and budgets are those of the
interface document, section 1. The block has one clock, ``clk``, at 1.2 GHz,
and one synchronous reset, ``rst_n``. Its views, and the runs that made
them, are described in the hand-off document.

The die measures 841.32 x 284.04 um, with two rows of four lanes of
202.176 x 112.320 um around a spine of 50.76 um (specification, section
7.1). Its signals are routed on M1 to M7, and its supply is carried on M8
and M9 to the bump pads of section 6.

2 Clock
=======

The clock enters on the north edge at the center of the die and is
distributed by an H-tree to the lanes and to the spine's own trees. The
block's port budgets count from the mean clock arrival at its port
registers, not from the ``clk`` pin (specification, section 6). A neighbour
must therefore launch ``hdr_*``, ``pbus_in`` and ``cfg_in_*``, and capture
``res_*``, ``pbus_out`` and ``cfg_out_*``, against a clock that arrives
with the same insertion delay. A neighbour that launches against the
``clk`` pin instead can change ``pbus_in`` before the first bus stage has
captured the previous word.

The insertion delay to that mean arrival, and the spread of the arrivals
around it, are therefore a requirement on the neighbouring blocks at each
corner. The hand-off document, section 6.2, gives them for the release,
and its tap arrival table gives each lane's and each spine tap's arrival.

In top-r19, the top of release 1.1, the mean arrival at the port
registers is 493.0 ps at SS, 378.7 ps at TT and 313.5 ps at FF, and the
port registers lie within 21.2 ps of it at SS (sign-off). The lane tap
arrivals lie between 243.8 and 249.2 ps at SS and between 166.5 and
171.3 ps at FF (tap arrival table, which gives TT and the spine taps
too). The insertion to the latest sink, 524.5 ps at SS, stays within
the specification's 595 ps, and the tap spread within its 20 ps. The
top's own flops spread over 40.2 ps at SS and 28.0 ps at FF, against a
share of 30 ps.

3 Port timing
=============

The block's port budgets are given in the hand-off document, section 6.2,
and stated in its constraints. Each input is timed with the driving cell
``BUFx4_ASAP7_75t_L`` and each output with a load of 10 fF. The minimum
delay is 0 ps on every port, so a neighbour's data must not change before
the block's mean clock arrival. In ``shift`` every port has 2,000 ps each
way at the period of 10 ns.

The header source must leave at least one cycle without ``hdr_valid[k]`` in
every 126 consecutive cycles of each lane. This is the line rate of the
lane's two 400GbE ports at minimum packet size. Table writes and reads of a
lane take only that lane's idle cycles, so a source that breaks the rule
delays the configuration of that lane, and of the commands behind it in the
ring, without limit.

``pbus_in`` has no ready. The bus delays every word by exactly 3 cycles in
every cycle, including during reset.

4 Reset
=======

``rst_n`` must be held low for at least 8 consecutive rising edges. The block
leaves reset at one edge and takes headers and configuration beats from cycle
4 after ``rst_n`` is first sampled high (specification, section 4). Table
contents survive a reset. After power-up every table entry must be written
before traffic is enabled.

A reset aborts partial packets. After a reset the configuration source must
start again with the first beat of a packet, and the receiver of
``cfg_out`` must drop a response whose last beat it has not seen.

5 Configuration software
========================

Software configures the tables with the packets of the specification, section
3.1, and receives exactly one response for each packet, in request order. The
rules below follow from the lane's execution order (specification, sections
3.3 to 3.5).

- A 128-bit word (tables AP and FINAL) is written as its upper half and then
  its lower half, with no other upper-half write to the same lane between
  them. A NOT_STAGED response to a pair for one lane means that nothing
  was written. Each lane of a broadcast pair acts on its own staging
  register, and the response reports NOT_STAGED when any lane found it, so
  the lanes whose staging register held the upper half have written the
  word.
- Writes to one lane take effect in command order, as lookups see them. A
  lookup that sees a write also sees every earlier write to that lane. To
  keep that order, a lane starts at most one table write in every 14
  cycles.
- An update that spans several entries is not atomic. To move traffic to a
  new class safely, write the entries that the new class uses first, and
  the entry that selects the class last.
- A write whose response has arrived is never lost, even across a reset,
  with one exception. A reset clears a staged upper half, and its lower
  half then returns NOT_STAGED. A write reaches lookups at most 126 cycles
  after its response for the AP, PP and final tables, and at once for the
  other tables.
- A command that was in flight when the block was reset gets no response and
  may or may not have taken effect. Software rewrites it.

6 Power
=======

The supply is VDD and VSS at 0.7 V, fed from bump pads on the top's M9
straps. Each rail has 85 pads of 16 um on a 50 um grid, in 17 columns and 5
rows. The M9 straps of a rail are 1.5 um wide and 5 um apart, so each pad
covers three of them (two for the last VSS column), and sign-off feeds each
at three points 6 um apart. The pad centers are given below in um from the
die's lower left corner.

=====  ===================  ================  =========
Rail   x                    y                 Pads
=====  ===================  ================  =========
VDD    20.388 + 50 i        30 + 50 j         85
VSS    32.888 + 50 i        55 + 50 j         85
=====  ===================  ================  =========

Here i runs from 0 to 16 and j from 0 to 4. The current of each rail
follows from the power of the workload run at TT, 33.5 mW for the top's
own cells and 72.3 mW a lane (release sign-off runs). The block then
draws about 612.1 mW, or 0.87 A on each rail at 0.7 V, about
10.3 mA a pad.

The static drop is budgeted at 3% of the supply, 1.0% in the lane and 2.0%
at the top (specification, section 8). The figures below are estimates,
because the macros' power is only what their typical views state and the
activity comes from a simulation without cell delays.

=====  ==========  ==========  ==========  ==============================================
Rail   Lane        Top         Limit       Run
=====  ==========  ==========  ==========  ==============================================
VDD    0.69%       1.34%       1% / 2%     lane-r23 sign-off, top-r19 sign-off
VSS    0.66%       1.32%       1% / 2%     lane-r23 sign-off, top-r19 sign-off
=====  ==========  ==========  ==========  ==============================================

The top's figures count each lane with the power of its passing run. The
top's worst drop lies at the lanes' supply pins, where sign-off's solver
draws each lane's current at the middle of the lane's M5 supply straps.
The top feeds that line with a pair of M6 straps over each lane, and its
M8 and M9 mesh is as dense as the wide-metal spacing allows, with three
M9 straps of a rail under each bump pad. The lane and the top together
drop at most 0.69% + 1.34% on VDD and 0.66% + 1.32% on VSS, within the
3% of the requirement.

7 Test
======

Scan is full, and every clock gate's test enable is on ``scan_en``. In
``func`` ``scan_en`` is held at 0. In ``shift`` it is a timed input, and the
clock runs at 100 MHz. The chains are listed below.

============  ===================  =========================  ===========  ==========================
Chains        Ports                Edge                       Flops        Run
============  ===================  =========================  ===========  ==========================
Lane k, c     ``scan_in[24k+c]``,  north for lanes 0 to 3,    326 or 327   lane-r23 hand-off trace
(c < 24)      ``scan_out[24k+c]``  south for lanes 4 to 7
Top, c        ``scan_in[192+c]``,  east                       294 or 295   top-r19 hand-off trace
(c < 12)      ``scan_out[192+c]``
============  ===================  =========================  ===========  ==========================

Each chain runs from its ``scan_in`` port through a port buffer to the
first flop, and from the last flop through a port buffer to its
``scan_out`` port. The flops are ``SDFHx1``, whose only output is QN, so
every stage inverts, and the scan chain tables of the release count the
inversions of each chain. The flop order of every chain is in those
tables, which are traced on the routed databases.

8 Open points
=============

Release 1.1 ends SIGNOFF PASS for the lane (lane-r23) and SIGNOFF PASS for
the top (top-r19) with the release bars. ``make flat-timing`` on both
meets setup (+10.4 ps at SS) and misses hold by 0.2 ps at FF in both
modes, inside ``u_lane3`` on a scan link that the lane alone meets by
0.4 ps (+2.3 ps at SS). The following are not closed.

* Flat timing reads a lane's inner hold 0.6 to 0.7 ps worse than the lane
  alone (lane-r23 in top-r18 and top-r19), and the lane keeps no margin
  for it: at FF the scan link into ``u_dst_port.bound[385]_reg/SI``
  misses by 0.2 ps in ``u_lane3``. A block that times the lanes flat
  sees that miss.
* The lane's timing views hold one late arc an edge. At FF the lanes'
  early paths to their outputs are up to about 25 ps shorter than the
  views give, so a block that times hold into the lanes' neighbours with
  the views must leave that margin, or time them flat.
* The views hold no arc from ``scan_en``, which is held at 0 in ``func``.
  Shift-mode timing of ``scan_en`` into the lanes comes from flat timing.
* The flops of each level spread over more than the 30 ps share of a
  level: 41.3 ps in the lane and 40.2 ps at the top, at SS.
* The figures of sections 2 and 6 are estimates where they pass through a
  macro or rest on power.
