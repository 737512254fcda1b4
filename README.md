# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of run lane-r21: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

## Status

**The lane is signed off.** Lane-r21 (commit 05158f0) ends SIGNOFF PASS in
a full `signoff run signoff/pcl_lane.toml --record`: 28 checks pass, setup
+2.7 ps at SS, hold +2.0 ps at FF, IR drop 0.69% on VDD and 0.66% on VSS
(estimates), and its figures are recorded in runs/signoff.csv. Its ECO
repairs in rounds on fresh extractions and finishes by swapping nine
capture registers of the ring ports' paths to SLVT (runs/lane_route.rst,
section 12).

**The top is not signed off.** Top-r15 (commit 1bb9ca4) was placed and
routed on a stand-in for lane-r21's views (lane-r20's abstract, with the
same pins, and lane-r19's timing views, whose clock insertion lies within
2.5 ps of lane-r21's), and its ECO, layout and sign-off read lane-r21's
views from before the lane's finishing swaps. It routed and repaired
without a router violation, and its full `signoff run` passed clocks,
LVS, grid, power, constraints and the function checks. It misses hold by
up to 9.9 ps at FF on five bus inputs of the first stage
(`pbus_in[145]`), 47 pins of one 92-load net exceed 320 ps of slew
(350 ps at SS), its grid drops 4.76% on VDD and 4.79% on VSS at the
lanes' supply pins against its 2% share once each lane's 72.3 mW counts
(estimates), the lane's LEF differs in its obstructions from the one that
the layout was made with, and its levels check cannot pass, since the
lane's passing run is that of the finished lane. Its deck check did not
finish within the session. Flat timing of top-r15 with the lane meets
setup (+11.1 ps at SS) and misses hold by 5.9 ps at FF on the same bus
inputs; the lanes' own paths and the ring hops meet hold.

**RTL freeze.** The RTL was frozen at commit dbefbd4 and changed once since,
at commit 12e9278, where each table group of the lane got its own copy of
the read index (report line: setup -8.2 ps at SS from
`ring_out_index[2]_reg` to `proto_map_word[50]_reg`, lane-r17 sign-off).
The lane outline stays at 202.176 x 112.320 um (core 197.856 x 108.000 um)
and the die at 841.32 x 284.04 um (specification, section 7.1). Later RTL
changes need a reason from a report, a review or a failing test.

The targets below are measured in the run that each row names. Lane-r21 is
the flow of commit 05158f0 with the RTL of commit 12e9278, lane-r19 the
flow and RTL of commit 12e9278, and top-r14 the flow of commit 5a32141 on
lane-r19's views. Older rows name their runs, which runs/runs.rst dates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` |
| Line and branch coverage, lane | 90% each | 100% and 99.4% | bench at commit 4316046 |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | bench at commit 4316046 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench at commit 4316046 |
| Lane cells | about 27,000 | 30,013 (synthesis) | lane-r21 sign-off |
| Lane utilization | 53% within one point | 53.50% at placement | lane-r19 to lane-r21 |
| Lane global route | no overflow | 0 | lane-r21 |
| Lane routed setup at SS | 0 ps | +2.7 ps | lane-r21 sign-off |
| Lane routed hold at FF | 0 ps | +2.0 ps | lane-r21 sign-off |
| Lane DRC, LVS | clean | deck and LVS pass | lane-r21 sign-off |
| Lane port skew | at most 41.65 ps | 13.9 ps at SS | lane-r21 sign-off |
| Lane clock slew at TT | at most 60 ps | 47.5 ps | lane-r21 sign-off |
| Lane signal slew | at most 320 ps | passes | lane-r21 sign-off |
| Lane flop clock spread | 30 ps share | 41.3 ps SS, 33.7 ps FF | lane-r21 (extracted) |
| Lane macros early | 0 to 40 ps | 29.4 ps SS, 19.5 ps FF | lane-r21 (extracted) |
| Static IR drop, lane | 1% share | 0.69% VDD, 0.66% VSS (estimate) | lane-r21 sign-off |
| Hold buffers, lane | under 8% of cell area | 5.44% | lane-r21 |
| Scan chains, lane | at most 400 flops | 24 chains of 326 or 327 flops, traced on the routed lane | lane-r19 |
| Flow against sign-off timing | within 2 ps | 0.1 ps at every mode and corner; 0.7 ps in the ECO's two-corner sessions | lane-r17, lane-r19, top-r12; lane-r21 |
| Top routed setup at SS | 0 ps | +18.8 ps | top-r15 sign-off |
| Top routed hold | 0 ps | -3.8 ps SS, -9.9 ps FF on 5 bus inputs | top-r15 sign-off |
| Top flop spread | 30 ps share | 27.6 ps SS, 21.4 ps FF at global route | top-r14 flow, on lane-r17's views |
| Hold buffers, top | under 8% of cell area | 5.76% at global route | top-r14 flow, on lane-r17's views |
| Flat timing, both levels | 0 ps | setup +11.1 ps SS; hold -6.5 ps SS, -5.9 ps FF on 3 bus inputs; lanes and ring hops met | top-r15 with lane-r21 |
| Top DRC, LVS | clean | LVS passes; router clean; the deck did not finish | top-r15 sign-off |
| Top routing rules | no marker | no marker | top-r14 sign-off (stopped before its deck) |
| Top clock slew at TT | at most 60 ps | passes | top-r15 sign-off |
| Top signal slew | at most 320 ps | 350 ps on 47 loads of one 92-load net | top-r15 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 485.5 ps at SS | top-r13 clock report |
| Static IR drop, top | 2.0% share | 4.76% VDD, 4.79% VSS with the lanes' power (estimate) | top-r15 sign-off |

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

## Open

- Lane setup at its cause: the detailed route takes 7 to 11 ps of setup
  from the ring ports' paths, which lane-r21 meets only through nine SLVT
  capture registers, and the lane's flops spread over 41.3 ps at SS
  against their 30 ps share (lane-r21).
- Lane ECO: a session that adds cells or swaps pins reads 15 to 20 ps
  more setup than its routed result, so the rounds are judged on the next
  round's extraction. Hold buffers added after routing routed clean in
  lane-r19 and lane-r21 but stopped on scan enable pins without access in
  lane-r18 and lane-r20.
- The top on the finished lane: top-r15's ECO and views are those of
  lane-r21 before its finishing swaps, so its levels check cannot pass.
  The next top run takes the finished lane's views from its floorplan on.
- Top hold on bus inputs of the first stage: each ECO round's route moves
  nets that its patch does not name, and two rounds left -9.9 ps at FF
  (top-r15); the top now runs three rounds, not yet run.
- Top IR drop: with each lane's 72.3 mW counted, the top's grid drops
  4.76% on VDD and 4.79% on VSS at the lanes' supply pins against its 2%
  share (estimates). The grid needs a new design.
- Top signal slew: one BUFx10 drives 92 loads with up to 350 ps of slew
  (top-r15).
- The top's deck check (493 windows, about 3 a minute) did not finish in
  top-r15's sign-off run, and its routing, levels and record checks did
  not report.
- Hand-off and release 1.0: `make handoff` and `make signoff` are written
  and their checks tested on broken inputs, but no release set has been
  made, since the top is not signed off.
- Mutant survivors: 28 of the lane's draw and 5 of the top's (an inverted
  gated clock of one port class word), proven equivalent by
  `formal/pcl_class_gate_phase.sby`; 18 and 100 of the lane's draw (the
  ring buffer's head loading while empty), which change only ring output
  fields that the interface leaves free.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout, the
OpenROAD flow's ASAP7 platform, and the sign-off command `signoff`, which is
the project's sign-off and is required. Only SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: function checks, mutants, coverage, latency and gate phase proofs, four-state check, lane flow through placement, early constraint checks |
| `make lane-place`, `make lane-route` | lane synthesis to placement, and scan, clock tree, routing, fill and the post-route ECO |
| `make lane-gds`, `make lane-views` | the lane's GDS and hand-off views (LEF, Liberty at SS, TT and FF, SDC; netlist and SPEF from routing) |
| `signoff run signoff/pcl_lane.toml` | the sign-off of the lane partition |
| `make lane-timing`, `make top-timing` | each level timed as sign-off times it, one mode and corner a session |
| `python3 tests/flat/correlate.py lane LOGS REPORT` | the flow's slack against a sign-off report, within 2 ps |
| `make top-place`, `make top-route`, `make top-gds` | the same for the top |
| `make top-clock-report`, `make flat-timing` | clock measurements and flat timing |
| `bash tests/scan/run.sh lane` (or `top`) | scan shift simulation through every chain |
| `signoff run signoff/pcl.toml`, `make top-signoff` | the sign-off of the top level (`-D top=` names another build folder) |
| `make top-route TOP_FINAL_LANE_BUILD=...` | the top's ECO, layout and timing checks on another lane run's views than those it was placed with (the pins must agree) |
| `make handoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...` | the hand-off views and the release set in `handoff/`, with its manifest |
| `make signoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...` | both flows, both sign-off runs, the clock report, flat timing and the hand-off from a clean checkout |
| `bash tests/handoff/run.sh` | the hand-off checks on good and broken inputs |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the hand-off views (`doc/handoff.rst`) and the
design review (`doc/design_review.rst`). Run
records are in `runs/`, with the table of runs in `runs/runs.rst`.
