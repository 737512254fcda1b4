..  ===========================================================================
..  specification.rst : canorous-pcl block specification
..  ===========================================================================

=====================================
canorous-pcl 5-tuple range classifier
=====================================

1 Design
========

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall. It
classifies IPv4 keys (source and destination address, source and destination
port, protocol) with an 8-bit tag, and returns a 12-bit rule and a 4-bit action
for every key. Sixteen 400GbE ports feed the block, two per lane, and each of
the eight lanes takes one lookup in every cycle of the 1.2 GHz clock
(833 ps). Every lookup takes exactly the same number of cycles, whatever its
key, the table contents or the configuration traffic, because the policy stage
downstream expects each result in a fixed slot.

The block is built on ASAP7 as one top level, ``pcl``, and eight copies of one
hardened lane partition, ``pcl_lane``. The top retimes headers and results,
carries the packet buffer's 576-bit write bus across the die in exactly three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes in a ring.

The following names are used at every level, by the constraints and by the
sign-off configuration.

=========================  ==================================================
Item                       Name
=========================  ==================================================
Top level                  ``pcl``
Lane partition             ``pcl_lane``, instances ``u_lane0`` to ``u_lane7``
Clock port and SDC clock   ``clk``
Modes                      ``func`` (833 ps) and ``shift`` (10 ns)
Reset                      ``rst_n``, active low, synchronous to ``clk``
Sizing parameter           ``PORT_BOUNDARIES``, 15 to 63, set to 41
=========================  ==================================================

2 Classification
================

2.1 Search
----------

Each field of the key is searched over its own sorted boundaries and returns a
class code. The class codes then index two crossproduct tables, whose results
index the final banks.

The field searches are listed below.

=============  ======  ===========  ================================  ==========
Field          Width   Boundaries   Storage                           Class
=============  ======  ===========  ================================  ==========
Source addr    32      255          levels 1-5 flops, 6-8 RF          6 bits
Dest addr      32      255          levels 1-5 flops, 6-8 RF          6 bits
Source port    16      n            flops                             4 bits
Dest port      16      n            flops                             4 bits
Protocol       8       (map)        256-entry flop map                2 bits
Tag            8       (map)        256-entry flop map                2 bits
=============  ======  ===========  ================================  ==========

n is ``PORT_BOUNDARIES``. RF is a two-port register file.

**Address fields.** The 255 boundaries of an address field form a complete
binary tree of eight levels in heap order. Node 1 is the root, and node h has
the children 2h and 2h+1. The search starts at h = 1 and repeats at each level:

.. code-block:: text

   bit = (key >= boundary[h]) ? 1 : 0
   h   = 2 * h + bit

After level 8, h lies in 256 to 511, and j = h - 256 is the interval index.
The class is taken from the level-8 word of node 128 + (j >> 1): its right
class if bit 0 of j is 1, else its left class. The search is a walk of the tree
as stored. Sorted boundaries give j equal to the number of boundaries that are
at most the key. Unused boundaries are set to 0xFFFF_FFFF by software, and a
key of 0xFFFF_FFFF then falls into the last interval that holds it.

**Port fields.** The n boundaries of a port field are numbered in sorted order
P[0] to P[n-1] and stand at the in-order positions of a complete tree of
LV = clog2(n+1) levels. The node h at level l (1 to LV) holds position

.. code-block:: text

   pos(h) = ((2 * (h - 2**(l-1)) + 1) << (LV - l)) - 1

The walk is as for the address fields, except that a node whose position is n
or more takes bit = 0. After LV levels, j = h - 2**LV lies in 0 to n and
indexes the port class table, which holds n+1 entries of 4 bits.

**Protocol and tag.** Each reads a 2-bit class from its 256-entry map,
indexed by the field's value.

**Crossproduct and final banks.** The class codes join as follows.

=====================  ========================  =========================  ================  ===============
Table                  Index (12 bits)           Word address               Entry select      Entry
=====================  ========================  =========================  ================  ===============
Address pair (AP)      sa_cls, da_cls            {sa_cls, da_cls[5:4]}      da_cls[3:0]       apc[7:0]
Port-proto-tag (PP)    sp_cls, dp_cls, pr, tg    {sp_cls, dp_cls}           {pr_cls, tg_cls}  ppc[3:0]
Final, bank apc[7]     apc[6:0], ppc             {apc[6:0], ppc[3]}         ppc[2:0]          {action, rule}
=====================  ========================  =========================  ================  ===============

Entry e of a word lies at bits [w*e + w-1 : w*e], with w = 8 (AP), 4 (PP) and
16 (final). A final entry holds the rule in bits [11:0] and the action in bits
[15:12].

2.2 Lookup pipeline
-------------------

The lookup latency is 19 cycles, fixed. A header whose ``hdr_valid[k]`` is
sampled high at rising edge t gives ``res_valid[k]`` high in the cycle after
edge t+18, so a receiver samples the result at edge t+19. The stages below are
numbered by the edge that registers their result, counting the edge that takes
the header at the top's pins as 1.

=====  ====================================================================
Edge   Stage
=====  ====================================================================
1      top header register, in the spine
2      lane input register
3-7    address levels 1 to 5 (flops)
3-8    port levels (up to 6), then port class read at 9
8      level-6 register files take their read address
9      level-6 read data registered, with the write bypass
10     level-7 register files take {path, compare}
11     level-7 read data registered
12     level-8 register files take their read address
13     level-8 read data registered
14     address classes registered
15     AP and PP macros take their index
16     AP and PP entry selects registered (apc, ppc)
17     final banks take their index
18     bank and entry select, lane output register
19     top result register, in the spine, driving the south pins
=====  ====================================================================

The lane's own latency, from its ``hdr_*`` pins to its ``res_*`` pins, is 17
cycles. Each register-file level takes two cycles, one for the macro's read
(240 ps with its typical-only derate) and one for the compare, which leaves the
margin that the slow corner needs. Seven cycles of the allowed 26 stay spare.

3 Configuration
===============

3.1 Packets
-----------

Configuration packets arrive on ``cfg_in_*`` (64-bit data, valid, ready,
last). A beat transfers in a cycle where both valid and ready are high at the
rising edge. The last beat of a packet has ``last`` high. Every packet gets
exactly one response packet on ``cfg_out_*``, in request order.

The first beat of a request and of a response has this layout.

=========  ==========  =======================================================
Bits       Field       Meaning
=========  ==========  =======================================================
[63:56]    opcode      0x01 write, 0x02 read; any other value is invalid
[55:48]    reserved    ignored in requests, echoed in responses
[47:40]    status      0 in requests (ignored); the result in responses
[39]       broadcast   1: every lane executes the command (write only)
[38:36]    lane        target lane, 0 to 7, when broadcast is 0
[35:32]    table       table number, section 3.3
[31:26]    reserved    ignored in requests, zero in responses
[25:16]    index       entry within the table
[15:0]     tag         echoed unchanged in the response
=========  ==========  =======================================================

A write is exactly two beats, the header and the data. A read is exactly one
beat. A response is exactly two beats: the header, with the request's fields
and the status, then the data. A request that failed in the decoder returns
opcode 0x00 in its response, whatever opcode it carried. The data beat
carries the read data for a read, the request's data beat, unchanged, for a
write, and zero for a request that failed in the decoder.

The status codes follow.

======  ==============  =========================================================
Code    Name            Cause
======  ==============  =========================================================
0       OK              executed
1       BAD_OPCODE      opcode is neither write nor read
2       BAD_LENGTH      a write of other than two beats, a read of other than one
3       BAD_ADDRESS     table 11 to 15, or an index outside the table
4       BAD_BROADCAST   a read with broadcast set
5       NOT_STAGED      a lower-half write whose upper half is not staged
======  ==============  =========================================================

The decoder checks in the order of the table and reports the first failure. A
packet that fails in the decoder is malformed: it changes no table, and its
error response travels the ring like any command so that responses stay in
order. A packet longer than two beats is consumed up to its last beat and gets
one BAD_LENGTH response. NOT_STAGED is set by the lane, and a broadcast write
reports it when any lane found it.

3.2 Ring
--------

The decoder turns each packet into one ring command. The ring runs from the
decoder through ``u_lane0`` to ``u_lane7`` and back to the response encoder.
Every lane is one register stage of the ring, built as a two-entry buffer so
that its ready is registered. A lane executes a command whose hop count is
zero, or a broadcast, and passes every command on, with the hop count
decremented modulo 8. The decoder sends hop = lane, so only the target lane sees
zero. A read replaces the data field in place, so each response follows its
request around the ring.

The ring command fields follow (lane ports ``ring_in_*`` and ``ring_out_*``).

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
valid       1      command present
ready       1      receiver has space (registered)
op          2      0 none, 1 write, 2 read, 3 none
bcast       1      broadcast
hop         3      lanes still to pass before the target
table       4      table number
index       10     entry within the table
tag         16     request tag
status      3      status code, section 3.1
data        64     write data, or read data on the way back
reserved    8      request bits [55:48], carried for the echo
==========  =====  ==========================================================

Op 0 is sent for a malformed packet, with its status set. The request's
reserved bits [31:26] are not carried.

3.3 Tables
----------

The tables of a lane are listed below. All of them are in every lane, and a
broadcast write reaches all eight copies.

======  ============  ===========  ======================================================
Table   Name          Index        Data
======  ============  ===========  ======================================================
0       SA_TREE       1-255        node h of the source address tree
1       DA_TREE       1-255        node h of the destination address tree
2       SP_BOUND      0 to n-1     [15:0] source port boundary P[i]
3       DP_BOUND      0 to n-1     [15:0] destination port boundary P[i]
4       SP_CLASS      0 to n       [3:0] source port class of interval i
5       DP_CLASS      0 to n       [3:0] destination port class of interval i
6       PROTO_MAP     0-7          32 entries of 2 bits, protocol 32*i + e at [2e+1:2e]
7       TAG_MAP       0-7          32 entries of 2 bits, tag 32*i + e at [2e+1:2e]
8       AP            0-511        word index[8:1], upper half if index[0] is 1
9       PP            0-255        one 64-bit word
10      FINAL         0-1023       bank index[9], word index[8:1], upper half if index[0]
======  ============  ===========  ======================================================

The address tree nodes have these formats. Reserved bits are written and read
back as given, and ignored by the search. Bits beyond a word read as zero and
are ignored on a write.

=========  ======================  =========================================================
Nodes      Storage                 Word
=========  ======================  =========================================================
1-31       flops                   [31:0] boundary
32-63      ``fakeregfile_32x46``   [31:0] boundary, [45:32] reserved
64-127     ``fakeregfile_64x64``   [31:0] boundary, [63:32] reserved
128-255    ``fakeregfile_128x64``  [31:0] boundary, [37:32] left class, [43:38] right class, [63:44] reserved
=========  ======================  =========================================================

The left class belongs to the interval below the boundary, the right class to
the interval at and above it.

**128-bit words.** The AP and final macros have no write mask, so a word is
written whole. A write with index[0] = 1 (upper half) goes to the lane's 64-bit
staging register, which also records the table and word. A write with index[0]
= 0 (lower half) writes {staged upper half, data} when the staging register
holds the same table and word, and then empties it; otherwise it writes nothing,
returns NOT_STAGED and leaves the staging register as it was. A read returns the half that index[0] names, as stored
in the macro. The staging register is not visible to reads.

3.4 Execution
-------------

The table below gives how each kind of table takes a command. Lookups never
wait.

=================  ==========================================  =================================================
Table kind         Write                                       Read
=================  ==========================================  =================================================
Flop tables        written two edges after the lane starts     two cycles through the pipelined read mux
                   the command
Register files     on the write port, full word, one edge      at the first cycle with no lookup at that level
                   later; a lookup that reads the address in
                   that cycle takes the written word (bypass)
AP, PP, final      posted into the lane's pending register;    at the first cycle with no lookup at that
                   written at the first cycle with no lookup   macro's stage, once the pending register is empty
                   at that macro's stage
=================  ==========================================  =================================================

A macro's read data is registered at its end of the lane before it returns
to the command, two edges after the macro takes the read address. Each group
of tables (each address tree, each port field, each map, the final banks, and
the AP and PP tables) reads with its own copy of the command's index, loaded
with the head of the ring buffer when the command names that group, so that
no single register drives the read selects across the lane.

Each lane has one pending register, which holds one macro write (macro,
address, 128-bit word). A command for a lane waits at the head of that lane's
ring buffer while the pending register is full, unless it is an upper-half
write, which only loads the staging register. A read therefore returns what
every earlier write left. Commands for other lanes pass at one per cycle, so
each lane spends only its own idle slots (section 3.5).

A lookup reads its tables at different edges. Counting the lane input
register as lane edge 1 (edge 2 of section 2.2), it reads the maps at lane
edge 2, the address flop levels and the port trees from 2 to 7, the port
classes at 8, the register files from 7 to 12, AP and PP at 14 and the final
banks at 16. To keep table writes in command order as a lookup sees them,
each lane has an order count besides its pending register. The count is
loaded with 12 (``WRITE_ORDER_GAP``) at every edge that writes a table of the
lane, which is a flop-table or register-file write or a posted write reaching
its macro, and counts down by one at each edge. The lane starts a write (a
flop-table or register-file write, or the loading of a posted write into the
pending register) only when the count is zero. The next write of the lane
therefore reaches its table at least 14 edges after the previous one, the
distance between the first table read and the last. A lookup that read an
earlier write's table before that write landed has passed every later table
before the later write lands. Upper-half writes and reads do not wait for the
count. Commands behind a waiting write in the same ring buffer wait with it.

3.5 Idle slots and write wait
-----------------------------

The header source guarantees at least one cycle without ``hdr_valid[k]`` in
every 126 consecutive cycles of lane k, which is the two ports' line rate at
minimum packet size (1.19 G lookups/s). The longest waits follow from it and
from the order count of section 3.4.

=================================================  ===================
Case                                               Longest wait
=================================================  ===================
posted write, from loading the pending register    126 cycles
register-file read, from the head of the buffer    126 cycles
macro read, behind a full pending register         252 cycles
write start, from the lane's previous table write  13 cycles
=================================================  ===================

A table update of several writes is not atomic. A lookup sees each entry as it
stands when its stage reads it.

4 Reset
=======

``rst_n`` is synchronous and active low. It passes through two registers at
the top and two in each lane, so every reset path has the depth D = 4 and the
whole block leaves reset at one edge. The top's own logic takes its reset from
a chain of the same depth.

Let edge R be the first rising edge at which ``rst_n`` is sampled low, and
edge E the first rising edge at which it is sampled high after the reset.
Cycle k ends at edge E + k. The levels of outputs below are those sampled at
the edge named.

At reset entry ``cfg_in_ready`` is first low at edge R + 3, the edge at which
the configuration input buffer is cleared, so that no beat transfers into the
buffer as it is cleared. ``res_valid`` and ``cfg_out_valid`` can be high up
to edge R + 4, and are low from edge R + 5 to edge E + 4.

At reset exit a header or configuration beat sampled at edge E + 3 (cycle
D-1) is dropped, and one sampled at edge E + 4 (cycle D) is taken.
``cfg_in_ready`` is low and headers are dropped until then. The edges at the
lane's own pins are given in the interface document, section 2.

A reset clears every lookup valid bit, the ring buffers, the staging register,
the decoder and encoder, and discards lookups and commands in flight. It keeps
the table contents. A table write whose response has left the block is never
lost: the pending register takes no reset, and during reset it is written to
its macro once the lookup valid bits are clear. A response has left once its
first beat has transferred. A command whose response has not left may or may
not have taken effect.

A reset aborts partial packets in both directions. After reset the decoder
takes the next beat as the first beat of a packet, so the source must restart
at a first beat. A response cut by reset never sends its last beat, and the
receiver must drop it.

The minimum reset length is 8 cycles (``rst_n`` sampled low at 8 consecutive
edges). D = 4 edges fill the reset chain, one edge clears the valid bits, and
the next edge writes the pending register. The rest is margin.

The three ``pbus`` stages take no reset, so the bus delays every word by
exactly 3 cycles, reset included.

After power-up the tables hold undefined values, and software writes every
entry before it enables traffic.

5 Packet buffer bus
===================

``pbus_in[575:0]`` enters on the west edge and ``pbus_out[575:0]`` leaves on
the east edge, three cycles later. The three register stages stand at about
one sixth, one half and five sixths of the die's width. A word sampled at edge t
appears at ``pbus_out`` after edge t+2 and is sampled by the receiver at edge
t+3.

6 Clocking
==========

``clk`` is the only functional clock. It enters on the north edge at the
center of the die and is distributed by an H-tree down the center channel to
the spine, split east and west at a quarter of the width and again at each lane
column. Each column node drives the clock pins of the upper and lower lanes and
the spine's own tree for that column.

The budget below shares out the specification's 595 ps of insertion and
100 ps of skew.

=========================================  ===================
Quantity                                   Budget
=========================================  ===================
Insertion, pin to any flop or SRAM         595 ps (H-tree 200, lane 300, margin 95)
Lane tap arrivals                          within 20 ps, SS and FF
Skew, tap spread                           20 ps
Skew, flops within a level                 30 ps
Skew, top against lanes                    10 ps
Skew, SRAM offset                          up to 40 ps early
Hold buffers                               under 8% of cell area, per level
=========================================  ===================

Port delays count from the mean clock arrival at the port registers, not from
the ``clk`` pin. Results must leave 833 - 25 - 420 = 388 ps after that
arrival, which the 100 ps skew limit would not allow if they counted from the
pin. The sign-off constraints model this with each corner's measured
insertion, and chip integration receives the insertion and its spread at SS
and FF as a requirement on the neighbouring blocks, which must launch
``pbus_in``, ``hdr_*`` and ``cfg_in_*`` against the same arrival.

The top against lanes figure is the mean arrival at the top's flops less
the mean arrival at the lanes' flops. The top's own timing counts its port
delays from the mean of the top's flops, and flat timing of both levels
from the mean of every register, which the lanes' flops set, so the figure
moves the block's port slack between the two: a top that is clocked late
reads its input hold worse and its input setup better in flat timing, by
about as much. The top matches its flops to the lanes' at SS, first in its
tree on the lane's clock insertion, counted from the lane's ``clk`` pin as
the top drives it, and then on the routed top in flat timing.

The kit's RAMs need 50 ps of hold at every corner. Each lane clocks its macros
up to 40 ps before its flops and pads the rest at the macro inputs.

6.1 Lane port budgets
---------------------

The lane is timed alone against the budgets below, which count from the mean
clock arrival at the lane's port registers. The top's header and result
registers stand in the spine next to each lane's spine edge, and the ring hops
between neighbouring lanes across a channel of 8 um.

==================  ==========  ==========  ==================================================
Ports               Max (ps)    Min (ps)    Derivation
==================  ==========  ==========  ==================================================
hdr_* in            250         -50         top register clock to output and spine wire
res_* out           300         0           spine wire and the top register's setup
rst_n in            400         0           reset register 2 at the spine's west end
ring_* in and out   400         0           half of 808 ps for each side of a hop
scan_* in and out   499.8       0           0.6 of 833 ps, 0.4 inside the lane (section 9)
==================  ==========  ==========  ==================================================

The maximum budgets leave each side of a crossing about half of the 808 ps
that remain after the setup uncertainty. The minimum of 0 ps follows from
hold: the launching register's fast clock to output (about 15 ps) less the
20 ps tap spread and the variation on the unshared H-tree branches leaves no
early margin on the ring hops ``u_lane1`` to ``u_lane2`` and ``u_lane5`` to
``u_lane6``, which meet only at the trunk. The lane therefore pads hold at its
input registers against a zero input delay, and the top adds nothing.

The header inputs are padded against -50 ps. The top's header registers and
the lane's input registers hang under the same column node of the H-tree on
branches of about 250 ps each at SS, so 5% variation on both branches and the
spread of the top's own registers let header data arrive up to 50 ps before
the lane's mean clock. Run top-r7, timed with a zero minimum, missed hold by
29.7 ps at SS and 35.0 ps at FF on these inputs.

7 Floorplan
===========

The die is two rows of four lanes around a horizontal spine. One lane master
is placed with MX in the upper row (spine edge down) and MY in the lower row
(ring running east to west). The figures below are first estimates from
27,000 cells of about 0.14 um2 and 6,150 um2 of macros per lane at 53%
utilization, and are replaced by the figures of the first synthesis in
section 7.1.

=========================  ====================
Item                       First estimate
=========================  ====================
Lane outline               184 x 102 um
Spine height               50 um
Channels between lanes     8 um (at most 10)
Die                        about 768 x 262 um
=========================  ====================

The spine's height comes from the bus, whose 576 wires need 49 um of M6 at
75% track use (M6 pitch 0.064 um).

7.1 Sizes from synthesis
------------------------

The synthesis of the frozen RTL (run lane-r16) gives 28,052 cells a lane, 7,751
of them flops, with 4,229.5 um2 of standard cells and 6,149.9 um2 of macros.
The scan flop swap adds 565.0 um2, and repair and taps are taken as 8% more, so
the lane core needs ((4,229.5 + 565.0) x 1.08 + 6,149.9) / 0.53 = 21,374 um2.
At the proportions of the first estimate this gives the sizes below, which the
placed lane measures at 52.85% utilization. The first synthesis (run lane-r5,
27,050 cells) gave a core of 193.536 x 108.000 um. The registers added for
routing and timing (section 3.4 and the lane's address levels) widened it by
4.32 um.

=========================  ==========================  ====================
Item                       From synthesis              Run
=========================  ==========================  ====================
Lane core                  197.856 x 108.000 um        lane-r16
Lane outline               202.176 x 112.320 um        lane-r16
Spine height               50.76 um                    top-r9
Channels between lanes     8.208 um                    top-r9
Die                        841.32 x 284.04 um (2.96)   top-r9
=========================  ==========================  ====================

The lane outline keeps a margin of 2.16 um around the core for the edge pins.
The top's own logic synthesises to 8,664 cells with the lanes as black boxes
(run top-r2), about half of the planned 16,000. Every function of sections 2
to 5 is in it, so the planned size of the top is corrected to 9,000 cells.

8 Layers, power and Vt
======================

The lanes route on M1 to M5, with M1 and M2 rails and M5 straps as block pins.
The top routes on M1 to M7, with M6 and M7 over the lanes for the H-tree and
the header and result crossings, and its supply on M8 and M9. The static drop
of 3% per rail is shared as 1.0% in the lane and 2.0% at the top. Each rail has
16 um bump pads on a 50 um grid, whose current enters on the M9 straps under
them. Power assumes 2 mW per register file and per 256x64 RAM and 3 mW per
256x128 RAM.

LVT is the base flavour. SLVT is used only by timing repair, at most 28% of the
cells at each level.

9 Test
======

Scan is full, with every clock gate's test enable on ``scan_en``. Chains hold
at most 400 flops, about 300 in practice, and none crosses a lane boundary.
Each lane has ``LANE_SCAN_CHAINS`` chains, which come out to top-level
``scan_in`` and ``scan_out`` bits at the lane's north (upper row) or south
(lower row) edge. The top's own chains come out on the east edge. In ``func``,
``scan_en`` is held at 0. In ``shift`` it is a timed input and the clock is
100 MHz.

In ``func`` the top's scan ports have half a period outside the block, like
their neighbours'. Of the half period inside, a lane's scan path between its
register and its pin takes 0.4 of the period, and the top's wiring between
the lane pin and the top pin the remaining 0.1. The lane's constraints
therefore set 0.6 of the period outside its ``scan_in`` and ``scan_out``
pins.
