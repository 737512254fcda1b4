..  ===========================================================================
..  design_review.rst : review findings, fixes and coverage
..  ===========================================================================

=============================
canorous-pcl design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below has a failing case, a fix and the test or run that
covers it. Rows DR1 to DR10 come from the first review of the plan, and rows
DR11 to DR14 from a second review of the plan and the requirements, and rows
DR15 and DR16 from the first routed runs of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A 64-bit command cannot write or read a 128-bit RAM word. The macros
       have no write mask, so writing one entry of a final-bank word drives
       all 128 data bits and overwrites the other half.
     - high
     - A 64-bit staging register per lane. The upper half is staged first and
       the lower-half write writes the whole word. A read returns the half
       that the index names.
     - bench run ``test=staging``
   * - DR2
     - A register-file write that waits for a gap in the lookups never ends
       when one flow reads the same address in every cycle, and one that does
       not wait hits the macro's undefined read-during-write case.
     - high
     - The write goes to the write port at once, full word. A lookup that
       reads the written address in the same cycle takes the written word
       through a bypass.
     - bench run ``test=bypass``
   * - DR3
     - With the ring stalled behind a waiting macro write, the eight lanes
       share one lane's idle slots, and a header burst on one lane stops the
       configuration of all of them.
     - high
     - Posted macro writes through a pending register. The ring stalls at a
       lane only for that lane's own commands.
     - bench run ``test=posted``
   * - DR4
     - Reset stages of different depth at the top and in the lanes lose the
       first header after reset.
     - medium
     - Every reset path has the depth D = 4. Ports accept from cycle D, and the
       minimum reset length is 8 cycles.
     - bench runs ``test=reset_edge`` and ``test=reset_random``
   * - DR5
     - With ``scan_en`` held at 1 in shift, the ASAP7 clock gate passes no
       edge in the timer, so the gated table flops get no shift hold repair,
       and ``scan_en`` is untimed in every mode.
     - high
     - In ``shift``, ``scan_en`` is a timed input without case analysis. In
       ``func`` it is held at 0.
     - ``signoff run --early`` on both levels in both modes (CI); the top's
       sign-off run top-r7 in shift mode at SS, TT and FF; the scan shift
       simulation ``tests/scan`` through all 204 chains
   * - DR6
     - Resetting the bus stages loses packet-buffer words, because
       ``pbus_in`` has no ready.
     - medium
     - The three bus stages take no reset.
     - bench run ``test=pbus_reset``
   * - DR7
     - The top's spine registers are clocked about 220 ps before the lanes'
       flops, against the 100 ps skew limit.
     - high
     - A delay line at the head of each spine tree, matched to the lane's
       insertion, and a skew budget split into tap spread, level, top against
       lanes and SRAM offset.
     - ``make top-clock-report`` on top-r7: the top's flops arrive 1.2 ps
       before the lanes' at SS and 5.5 ps at FF
   * - DR8
     - A 32 um spine has 500 M6 tracks for the 576 bus wires.
     - high
     - A spine of 50 um, so the lanes are 184 x 102 um and the die about
       768 x 262 um.
     - ``make top-check``; top-r7 global route with no overflow, at most 7
       M6 nets at any sixth of the spine against 793 tracks
   * - DR9
     - One current feed point per bump leaves the top's 2.0% drop share
       exceeded.
     - medium
     - 16 um bump pads on a 50 um grid per rail, feeding the M9 straps under
       them.
     - top-r7 sign-off ir: 1.02% at the top with the bumps of the
       configuration; the lane's run and the hot spot are not run yet
   * - DR10
     - In each pair of 256-word macros at a lane end, the outer macro's pins
       face the inner macro's blocked back.
     - medium
     - Facing pairs with a channel of at least 10 um between them, and a soft
       blockage over the channel's mouth.
     - ``make lane-check``; lane global route without overflow from lane-r11
       on, after the center stacks were lowered (DR15)
   * - DR11
     - A posted address-pair write is overtaken by a later level-8 write to
       the same lane, so lookups use a new class with its old crossproduct
       entry for up to about 126 cycles, although software waited for the
       first response.
     - high
     - A command for a lane waits while the lane's pending register is full,
       so writes take effect in command order.
     - bench run ``test=write_order``
   * - DR12
     - Port delays counted from the ``clk`` pin cannot be met with 500 ps of
       insertion and 100 ps of skew, and a neighbour that launches against
       the pin can corrupt the first bus stage.
     - high
     - Port delays count from the mean clock arrival at the port registers.
       The constraints use each corner's measured insertion, and the
       specification gives it to chip integration.
     - ``signoff run --early`` on both levels (CI); the tap arrivals of
       top-r7 in the tap-arrival table of the run records
   * - DR13
     - A reset between a posted write's response and its RAM write discards
       the write, although software holds a success response.
     - high
     - The pending register takes no reset and is written to its macro during
       reset, within the minimum reset length.
     - bench run ``test=reset_posted``
   * - DR14
     - A reset between two beats of a packet leaves the decoder taking data as
       a command, and a response cut after its first beat joins the next.
     - medium
     - A reset aborts partial packets in both directions. The source restarts
       at a first beat and the receiver drops a partial response.
     - bench run ``test=reset_beats``
   * - DR15
     - The lane's register-file stacks on the center line block M1 to M4 over
       most of the core's height, M5 runs north-south and the lane has no
       layer above it, so every wire that crosses the lane shares the band
       above them. The configuration read data of the west half crosses to
       the ring buffer in the east, and the final banks' read data travels
       about 180 um in the cycle of the read.
     - high
     - Level 8 of each field alone on the center line, level 7 on top of
       level 6 beside the neighbouring bank or table. Read data merged on
       each side of the lane, and the macros' read data registered at each
       end before it crosses.
     - lane global route with no overflow (lane-r11 to lane-r16, run
       records)
   * - DR16
     - The top's header registers and the lane's input registers hang on
       different branches under one column node, so OCV on both branches
       lets header data arrive before the lane's mean clock, and a zero
       minimum input delay leaves hold short at the top (-35.0 ps at FF in
       top-r7).
     - medium
     - The lane pads hold at its header inputs against -50 ps (specification,
       section 6.1).
     - top sign-off hold on the ``hdr_*`` inputs, and flat timing
