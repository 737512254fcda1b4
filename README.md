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

**The top is signed off.** Top-r16 ends SIGNOFF PASS in a full `signoff
run signoff/pcl.toml --record` on the finished lane-r21 (layout of the
flow of commit 5f6467a, finished with the scripts of commit 344639a; see
runs/top_back_end.rst, section 18). It is the first top placed and routed
on the finished lane's views, with the lane's GDS merged and its levels
check passing. Its grid was redesigned for the lanes' 72.3 mW each and
drops 1.18% on VDD and 1.37% on VSS (estimates, against 4.76% and 4.79%
in top-r15). Flat timing of top-r16 with the lane meets setup and hold at
both corners in both modes (setup +11.1 ps at SS, hold +0.0 ps at SS and
+1.2 ps at FF), after a finishing swap of the top's scan output buffers
to SLVT: the lane's timing views give its scan outputs less delay than
flat timing does, which the top's own timing cannot see. Top-r16 is not
exactly what make builds from one commit: its first ECO round ran before
the repeater step was added, and its finishing step and GDS were run by
hand with the committed scripts.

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
lane-r19's views. Top-r16 is the layout of the flow of commit 5f6467a on
lane-r21, finished with the scripts of commit 344639a. Older rows name
their runs, which runs/runs.rst dates.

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
| Top routed setup at SS | 0 ps | +9.3 ps | top-r16 sign-off |
| Top routed hold | 0 ps | +6.9 ps SS, +4.4 ps FF | top-r16 sign-off |
| Top flop spread | 30 ps share | 42.3 ps SS, 33.9 ps FF (port registers 24.0 ps SS, limit 41.65 ps) | top-r16 clock report, sign-off |
| Hold buffers, top | under 8% of cell area | 7.88% | top-r16 clock report |
| Flat timing, both levels | 0 ps | setup +11.1 ps SS; hold +0.0 ps SS, +1.2 ps FF; ring hops 90.1 to 186.1 ps at FF | top-r16 with lane-r21 |
| Top DRC, LVS | clean | deck and LVS pass | top-r16 sign-off |
| Top routing rules | no marker | no marker | top-r16 sign-off |
| Top clock slew at TT | at most 60 ps | 23.2 ps | top-r16 sign-off |
| Top signal slew | at most 320 ps | 287.2 ps | top-r16 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 510.2 ps at SS | top-r16 clock report |
| Static IR drop, top | 2.0% share | 1.18% VDD, 1.37% VSS with the lanes' power (estimate) | top-r16 sign-off |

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
- Top flop spread: the top's flops spread over 42.3 ps at SS and 33.9 ps
  at FF against their 30 ps share (top-r16 clock report); sign-off bounds
  only the port registers, which meet their skew limit.
- The lane's timing views give its scan outputs up to 215 ps less delay
  than the lane's own timing, so only flat timing judges those paths. The
  top swaps its scan output buffers to SLVT, and the cause in the views
  is not found.
- Reproduction: top-r16 was finished by hand with the committed scripts,
  and its first ECO round ran without the repeater step. The top's ECO
  rounds each route the whole die, about 36 minutes a round at 12
  threads.
- The top's deck check runs 493 of its 2,465 windows, as sign-off draws
  them.
- Hand-off and release 1.0: `make handoff` and `make signoff` are written
  and their checks tested on broken inputs. No release set has been made
  yet, `make signoff` has not been run from a clean checkout, and
  `signoff run --release` has not been run.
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
