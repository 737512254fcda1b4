..  ===========================================================================
..  interface.rst : ports, timing budgets and collision outcomes
..  ===========================================================================

=======================
canorous-pcl interfaces
=======================

1 Top ports
===========

The top level ``pcl`` has the ports below. Lane k's header and result bits are
the slice [k*w +: w] of each bus, where w is the field's width. All inputs are
sampled and all outputs launched at the rising edge of ``clk``. Delays count
from the mean clock arrival at the port registers (specification, section 6).

=====================  =========  =====  ======  ==========================
Port                   Width      Dir    Edge    Budget (max, after clock)
=====================  =========  =====  ======  ==========================
clk                    1          in     north   clock, 833 ps
rst_n                  1          in     west    450 ps in
hdr_valid              8          in     north   330 ps in
hdr_src_addr           8 x 32     in     north   330 ps in
hdr_dst_addr           8 x 32     in     north   330 ps in
hdr_src_port           8 x 16     in     north   330 ps in
hdr_dst_port           8 x 16     in     north   330 ps in
hdr_proto              8 x 8      in     north   330 ps in
hdr_tag                8 x 8      in     north   330 ps in
res_valid              8          out    south   420 ps out
res_rule               8 x 12     out    south   420 ps out
res_action             8 x 4      out    south   420 ps out
pbus_in                576        in     west    375 ps in
pbus_out               576        out    east    375 ps out
cfg_in_valid           1          in     west    450 ps in
cfg_in_ready           1          out    west    450 ps out
cfg_in_data            64         in     west    450 ps in
cfg_in_last            1          in     west    450 ps in
cfg_out_valid          1          out    west    450 ps out
cfg_out_ready          1          in     west    450 ps in
cfg_out_data           64         out    west    450 ps out
cfg_out_last           1          out    west    450 ps out
scan_en                1          in     west    half a period
scan_in                204        in     N/S/E   half a period
scan_out               204        out    N/S/E   half a period
=====================  =========  =====  ======  ==========================

Minimum delays are 0 ps on every port. ``scan_in[24k +: 24]`` and
``scan_out[24k +: 24]`` belong to lane k, on the north edge for lanes 0 to 3
and on the south edge for lanes 4 to 7. ``scan_in[192 +: 12]`` and
``scan_out[192 +: 12]`` are the top's own chains, on the east edge. The scan
outputs are driven low until scan insertion. Every input sees the driving cell
``BUFx4_ASAP7_75t_L`` and every output a 10 fF load.

2 Lane ports
============

The lane partition ``pcl_lane`` has the ports below. Every signal pin except
the ring is on the spine edge (M5). The ring pins are on the west (``ring_in``)
and east (``ring_out``) edges on M4, next to the spine corner.

==================  =====  =====  ==========  ===========================
Port                Width  Dir    Edge        Source or sink
==================  =====  =====  ==========  ===========================
clk                 1      in     spine       H-tree column tap
rst_n               1      in     spine       top reset register 2
scan_en             1      in     spine       top pin
scan_in             24     in     spine       top pins
scan_out            24     out    spine       top pins
hdr_valid           1      in     spine       top header register
hdr_src_addr        32     in     spine       top header register
hdr_dst_addr        32     in     spine       top header register
hdr_src_port        16     in     spine       top header register
hdr_dst_port        16     in     spine       top header register
hdr_proto           8      in     spine       top header register
hdr_tag             8      in     spine       top header register
res_valid           1      out    spine       top result register
res_rule            12     out    spine       top result register
res_action          4      out    spine       top result register
ring_in_valid       1      in     west        previous lane or decoder
ring_in_ready       1      out    west        previous lane or decoder
ring_in_op          2      in     west        previous lane or decoder
ring_in_bcast       1      in     west        previous lane or decoder
ring_in_hop         3      in     west        previous lane or decoder
ring_in_table       4      in     west        previous lane or decoder
ring_in_index       10     in     west        previous lane or decoder
ring_in_tag         16     in     west        previous lane or decoder
ring_in_status      3      in     west        previous lane or decoder
ring_in_data        64     in     west        previous lane or decoder
ring_in_reserved    8      in     west        previous lane or decoder
ring_out_*          as in  out    east        next lane or encoder
ring_out_ready      1      in     east        next lane or encoder
==================  =====  =====  ==========  ===========================

The lane's budgets are derived in the specification from the floorplan and
stated in the lane's own constraints.

The reset and collision rules at the lane's own pins follow those of the
block, with the edges below. Let R be the first edge at which the lane
samples its ``rst_n`` low. ``ring_in_ready`` is first low at edge R + 2, the
edge at which the lane's ring buffer is cleared. Let E be the first edge at
which the lane samples ``rst_n`` high. ``res_valid`` and ``ring_out_valid``
can be high up to edge R + 2 and are low from edge R + 3 to edge E + 3. A
header sampled at edge E + 1 is dropped and one sampled at edge E + 2 is
taken, and ``ring_in_ready`` is first high at edge E + 3. For the
collisions of section 4, a is the edge at which ``ring_in`` takes the
command and r the first edge at which ``ring_out_valid`` is high with it,
and the table of section 4.1 holds with 17 in place of 19.

3 Transfers
===========

A configuration beat transfers at a rising edge where valid and ready are
both high. The source may change or withdraw a beat before it transfers.
``cfg_in_ready`` is registered. ``cfg_out_valid``, ``cfg_out_data`` and
``cfg_out_last`` hold their values while ``cfg_out_ready`` is low, and the
block loses no response under back-pressure. When the ring is full, the
decoder stops taking beats, so back-pressure on ``cfg_out`` reaches ``cfg_in``.
Headers are never back-pressured.

``res_rule`` and ``res_action`` of a lane change only in a cycle in which its
``res_valid`` is high, and hold the last result between results. They are
undefined from power-up or from a reset until the lane's next result.

A ring transfer between lanes follows the same rule. A lane holds the command
at the head of its buffer, with ``ring_out_valid`` low, until it has executed
it.

4 Collisions
============

The cases below are where two requests meet on one entry or resource. Cycle
numbers count rising edges. A write's execution is bounded by two events seen
at the ports: the edge a at which its last request beat is taken on
``cfg_in``, and the edge r, which is the first edge at which
``cfg_out_valid`` is high with its first response beat.

4.1 Write against lookup
------------------------

A lookup whose header is taken at edge t sees a table write as follows.

===================  =====================================  =====================================
Table kind           Old value when                         New value when
===================  =====================================  =====================================
Flop tables          t < a - 19                             t >= r
Register files       t < a - 19                             t >= r
AP, PP, final        t < a - 19                             t >= r + 126
===================  =====================================  =====================================

Between those bounds the order is free: the lookup returns the result of the
old or of the new table state. 126 cycles are the longest posted wait
(specification, section 3.5). With several writes in flight the lookup sees each
entry as old or new, and writes to one lane are seen in command order: a lookup
that sees a write sees every earlier write to that lane.

4.2 Register-file read during write
-----------------------------------

A lookup that reads a register-file address in the cycle in which a
configuration write goes to the same address takes the written word through a
bypass. The macro's own read-during-write result is never used.

4.3 Posted writes and the ring
------------------------------

A write to an AP, PP or final macro is posted: the lane loads its pending
register and passes the command on, so the response can leave before the macro
is written. A later command for the same lane, other than an upper-half write,
waits at the head of the lane's buffer until the pending register is empty.
Commands for other lanes keep moving, so a burst of headers on one lane delays
only that lane's commands and any command behind them in the ring.

4.4 128-bit staging
-------------------

The upper half of a 128-bit word must be written before its lower half, with
no other upper-half write to the same lane in between. The lower-half write
then writes the whole word. In a lane whose staging register does not hold
the upper half, the lower half writes nothing and returns NOT_STAGED. A
broadcast pair stages and writes in every lane, each lane on its own staging
register, and its response reports NOT_STAGED when any lane found it. The
lanes whose staging register held the upper half have then written the word,
although the response is NOT_STAGED.

4.5 Read after write
--------------------

A read returns the value that every earlier write to that lane left, including
a posted write, because the read waits for the pending register to empty.

4.6 Broadcast
-------------

A broadcast write executes in every lane as it passes, lane 0 first. The
response leaves after lane 7 has executed. A broadcast read is malformed and
returns BAD_BROADCAST.

4.7 Reset in mid-packet and mid-lookup
--------------------------------------

A reset discards lookups in flight: no result of a header taken before the
reset appears after it. It discards commands in the ring without a response,
and aborts a partial packet on either stream. A posted write whose response
has left the block (specification, section 4) is still written during the
reset. The bus is not reset and keeps its three-cycle delay.
