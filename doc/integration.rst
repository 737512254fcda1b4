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
and one synchronous reset, ``rst_n``.

2 Requirements on the neighbouring blocks
=========================================

The block's port budgets count from the mean clock arrival at its port
registers, not from the ``clk`` pin (specification, section 6). A neighbour
must therefore launch ``hdr_*``, ``pbus_in`` and ``cfg_in_*`` and capture
``res_*``, ``pbus_out`` and ``cfg_out_*`` against a clock that arrives with
the same insertion delay. The insertion at SS and FF and its spread come with
the block's tap-arrival table, which is written when the clock tree is built.
A neighbour that launches against the ``clk`` pin instead can change
``pbus_in`` before the first bus stage has captured the previous word.

The header source must leave at least one cycle without ``hdr_valid[k]`` in
every 126 consecutive cycles of each lane. This is the line rate of the
lane's two 400GbE ports at minimum packet size. Table writes and reads of a
lane take only that lane's idle cycles, so a source that breaks the rule
delays the configuration of that lane, and of the commands behind it in the
ring, without limit.

``pbus_in`` has no ready. The bus delays every word by exactly 3 cycles in
every cycle, including during reset.

3 Reset
=======

``rst_n`` must be held low for at least 8 consecutive rising edges. The block
leaves reset at one edge and takes headers and configuration beats from cycle
4 after ``rst_n`` is first sampled high (specification, section 4). Table
contents survive a reset. After power-up every table entry must be written
before traffic is enabled.

A reset aborts partial packets. After a reset the configuration source must
start again with the first beat of a packet, and the receiver of
``cfg_out`` must drop a response whose last beat it has not seen.

4 Configuration software
========================

Software configures the tables with the packets of the specification, section
3.1, and receives exactly one response for each packet, in request order. The
rules below follow from the lane's execution order (specification, sections
3.3 to 3.5).

- A 128-bit word (tables AP and FINAL) is written as its upper half and then
  its lower half, with no other upper-half write to the same lane between
  them. A NOT_STAGED response means that nothing was written.
- Writes to one lane take effect in command order, as lookups see them. A
  lookup that sees a write also sees every earlier write to that lane.
- An update that spans several entries is not atomic. To move traffic to a
  new class safely, write the entries that the new class uses first, and
  the entry that selects the class last.
- A write whose response has arrived is never lost, even across a reset. It
  reaches lookups at most 126 cycles after its response for the AP, PP and
  final tables, and at once for the other tables.
- A command that was in flight when the block was reset gets no response and
  may or may not have taken effect. Software rewrites it.

5 Hand-off views
================

The views below are built by the flow from a clean checkout. The lane's
views come from its routed database, and the top reads them.

=======================  ==================================================
View                     Contents
=======================  ==================================================
GDS                      the top with the lane layouts merged
Netlists                 final netlists of the top and of the lane
LEF                      the lane's abstract
Liberty                  the lane's timing views at SS, TT and FF
SPEF                     extracted parasitics of each level
SDC                      the constraints of each level, by mode
Tap arrivals             lane clock tap arrivals at SS and FF
=======================  ==================================================
