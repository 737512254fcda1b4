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
DR11 to DR14 from a second review of the plan and the requirements, rows
DR15 and DR16 from the first routed runs of both levels, rows DR17 to
DR24 from the sign-off runs of both levels, rows DR25 to DR29 from the
routed ECOs and the scan budget, row DR30 from the top's first IR
analysis with the lanes' power, row DR31 from flat timing of top-r16, and
rows DR32 and DR33 from a check of release 1.0 against the interface
document and the requirements.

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
   * - DR17
     - The lane's post-route ECO met setup by 8.4 ps in its own session and
       sign-off found -8.2 ps on the database that it wrote, because the
       resizer timed every net that it touched on placement estimates
       loaded ahead of the extracted SPEF.
     - high
     - The ECO reads the extracted SPEF alone. The flow's last timing
       sessions read one mode and corner each, with the SDC after the SPEF,
       as sign-off does.
     - ``tests/flat/correlate.py`` and the correlation tables of both levels
       (run records)
   * - DR18
     - The lane's tree builder draws clock wires straight across the macros
       and the router takes them round, and the router puts every net with a
       register clock pin on the signal layers, while the estimates use M5.
       Gated branches reached 169.3 ps of slew at TT against 60 ps.
     - high
     - A clock gate is copied for each macro side of its flops, sinks beyond
       a macro are fed from above it, and long clock wires are kept on
       branch nets, which the router holds to M4 and M5.
     - lane sign-off clocks check (lane-r19 and later)
   * - DR19
     - Hold was repaired on the incremental global routes, and the full
       route that follows them left -34.7 ps at FF that no later stage
       repaired, while hold buffers added to the routed lane did not route
       clean.
     - high
     - Setup and hold are repaired again on the full route, hold with 10 ps
       kept back for the detailed route, and the ECO adds at most a few
       hold buffers, each with a free site on either side, and fails on any
       router violation.
     - lane sign-off slack check
   * - DR20
     - A 6 um wide register file was crossed by one M5 strap of each net, so
       each of its M4 pin rails took about 0.9 mA through one via and 2 um
       of M4, and the lane's drop reached 2.2% against its 1% share.
     - medium
     - Core M5 straps at 2.7 um over the whole lane. Straps of a macro grid
       of their own formed islands apart from the core grid.
     - lane sign-off grid and ir checks
   * - DR21
     - One register drove the read selects of every table across the lane,
       through six buffers, and missed setup at SS.
     - medium
     - Each table group keeps its own copy of the command's index
       (specification, section 3.4).
     - lane sign-off slack check, bench and mutant runs
   * - DR22
     - The H-tree's column nets ran on M2 to M5 at minimum width, because
       the router takes the lane clock pins as register pins, and the
       H-tree rule's 0.064 um spacing on M6 was below the kit's 0.072 um
       for wires of its width.
     - medium
     - Column net guides on M6 and M7 down to a via stack at each lane
       clock pin, and 0.072 um spacing in the H-tree rule.
     - top sign-off routing check
   * - DR23
     - The top's decks saw the lane as a black box, and its levels check
       never asked for the lane's passing run.
     - medium
     - The lane's GDS is given with its abstract and views, so the top's
       decks judge the merged layout.
     - top sign-off levels, drc and lvs checks
   * - DR24
     - The top's flops spread over 81.3 ps at SS against a 30 ps share, from
       single flops left on branch nets a level early, delay lines set in
       whole buffers of about 25 ps, and a leaf at the far end of one
       column.
     - medium
     - Stray flops join a leaf, late leaves get a branch buffer of their
       own, wide leaves are split, and each delay line puts the port
       registers at the lanes' mean, finished by LVT to SLVT swaps.
     - ``make top-clock-report`` on the routed top
   * - DR25
     - An ECO session cannot time a net whose pins its own repair changed,
       since that net drops its extracted parasitics. The lane's ECO read
       +4.5 ps of setup with hold buffers in place (lane-r20, -8.6 ps
       routed) and +9.8 ps after pin swaps (lane-r21, -11.2 ps routed).
     - high
     - The ECO runs in rounds, each timed afresh on the last round's
       extraction until a round finds nothing to repair or three rounds
       have run, and ends with register swaps that keep every wire, which
       its session times exactly. Pin swaps in the rounds remain a source
       of error.
     - round lines of the final stage's log, lane and top sign-off slack
       checks
   * - DR26
     - The top's ECO loaded placement estimates ahead of the extracted
       parasitics, the fault that the lane's ECO had shown (DR17), and its
       patch's route took 15 ps of hold from ``pbus_in[235]``, whose path
       the session had timed at +5.0 ps (top-r14).
     - medium
     - The top's ECO reads the extraction alone and runs in rounds like the
       lane's.
     - top sign-off slack check
   * - DR27
     - The lane's constraints gave its scan paths the whole half period
       inside the block, so the top's wiring between a lane pin and a top
       pin had no budget.
     - low
     - The lane takes 0.4 of the period and the top 0.1 (specification,
       section 9). The lane's SDC sets 0.6 of the period outside.
     - lane sign-off sdc check
   * - DR28
     - The detailed route took 13 to 17 ps of hold from the scan inputs'
       delay chains in the rows by the port edge, and the ECO's hold
       buffers there did not route (lane-r20).
     - medium
     - The last hold repair at global route pads the scan inputs' paths by
       15 ps more.
     - lane sign-off slack check (lane-r21: hold +2.0 ps at FF)
   * - DR29
     - The ring ports feed the head's load enables through about ten
       levels within their 433 ps inside the lane, and the detailed route
       took 7 to 11 ps of setup from them after the global route had left
       -0.2 ps (lane-r21).
     - medium
     - After the ECO's rounds, the capture register of each endpoint within
       3 ps of a setup miss is swapped to its SLVT twin, which takes about
       5 ps less setup time at SS. The paths' own loss in the detailed
       route is not fixed at its cause.
     - lane sign-off slack check
   * - DR30
     - With each lane's 72.3 mW counted, the top dropped 4.76% on VDD and
       4.79% on VSS at the lanes against its 2.0% share (top-r15). The
       solver draws a hardened block's current at the middle of each of
       its supply pin shapes, so the current ran along the lane's 0.12 um
       M5 pins to the nearest M6 strap, and the M8 and M9 mesh was sized
       for the top's own cells.
     - high
     - M8 and M9 as dense as the wide-metal spacing allows, three M9
       straps of a rail under each bump pad, the lanes' own M6 and M7
       straps with M7 twice as dense, and a pair of M6 straps on each
       lane's center line.
     - top sign-off ir check
   * - DR31
     - The lane's timing views give its scan outputs less delay than the
       lane's own timing: 305.5 ps from ``u_lane0/clk`` to
       ``scan_out[22]`` in the view against 519.7 ps in flat timing
       (top-r16). The top's flow and its sign-off time these paths with
       the views, met them with 205 ps to spare, and flat timing missed
       setup on ``scan_out[22]`` by 7.1 ps at SS.
     - high
     - The views were written after ``extract_parasitics`` alone, which
       fills the database but gives the timer no wires (40,685 drivers
       without parasitics), so every output arc was 96 to 282 ps short at
       SS. The view sessions now read the routed lane's SPEF and leave the
       lane's own 10 fF port load out, which the view's tables would add a
       second time. Every top buffer that drives a scan output stays
       swapped to SLVT in the ECO's finishing step.
     - make flat-timing (top-r16); views of lane-r21 written both ways,
       compared port by port with the lane's own timing
   * - DR32
     - A lookup can see a later write of its lane without an earlier one.
       Header K on lane 0 at edge a-1, a TAG_MAP write whose last beat is
       taken at a, then the upper and lower halves of a FINAL word that K
       reads: the result of K is the new final word selected with the old
       tag class. Every pair whose earlier write goes to a table that
       lookups read sooner fails the same way, because the lane started a
       write as soon as its pending register was empty.
     - high
     - Each lane has an order count, loaded with 12 at every edge that
       writes one of its tables and counting down. The lane starts a
       write only at a count of zero, so consecutive writes reach their
       tables at least 14 edges apart, the distance between a lookup's
       first table read (lane edge 2) and its last (lane edge 16).
     - bench runs ``test=write_order`` (top) and ``test=order`` (lane
       bench), at every lookup offset around each pair
   * - DR33
     - A configuration beat offered at edge R+3, with R the first edge at
       which ``rst_n`` is sampled low, transfers while the input buffer is
       cleared by reset at that edge, and is lost. The lane's ring input
       does the same at R+2 of the lane's own reset. Each ready was a
       register cleared by the same reset as the buffer behind it.
     - medium
     - Each ready register clears with the reset stage one edge ahead of
       its buffer's, and still rises at the same edge after reset.
     - bench runs ``test=reset_edge`` and every reset of the top's bench,
       ``test=reset`` of the lane bench
