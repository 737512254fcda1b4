# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of runs lane-r21 and lane-r22 (release 1.0), which are equal: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

![routed top](runs/pcl_routed.png)

The routed top of release 1.0 (top-r17): the eight lanes in two rows of
four, and the spine between them with the header, result and bus stages,
the configuration path and the clock tree.

## Status

**Release 1.0 is commit 75291ad.** One run of `make signoff`, started
from a clean checkout of commit 6cf7b1c with an empty build folder and
moved to commit 75291ad (which changes only the sign-off target) before
its sign-off steps, built the lane (lane-r22) and the top on its routed
views (top-r17), their clock report and flat timing, both levels'
sign-off runs, each once with `--record` and once with `--release`, and
the release set in `handoff/`, in 4 h 18 min on this machine. With the
release bars the sign-off runs end **SIGNOFF PASS** for `pcl_lane` and
**SIGNOFF PASS** for `pcl`, with nothing open. `make signoff` itself
ends with exit 2, because its step list holds the first, failed lane
sign-off step and the clock report, which fails on the flop spread of
both levels (see Open). The release notes (`doc/release_notes.rst`) give the targets with their
figures, and runs/release_1.0.rst the run itself. Every figure below comes
from that run unless its row names another.

**The lane.** Lane-r22 meets setup by +2.7 ps at SS and hold by
+2.0 ps at FF, and drops 0.69% on VDD and 0.66% on VSS (estimates). Its
final DEF equals that of lane-r21, the lane signed off before the
release, byte for byte.

**The top.** Top-r17 is placed and routed on lane-r22's routed views from
its floorplan on. It meets setup by +9.0 ps at SS and hold by +15.6 ps at SS and +3.9 ps
at FF, and drops 1.18% on VDD and 1.37% on VSS with each lane's 72.3 mW
(estimates). Flat timing of both netlists with their SPEF meets setup by
+9.6 ps at SS and hold by +11.2 ps at SS and +1.2 ps at FF, in both
modes.

**Lane views.** The lane's Liberty views are now timed with the routed
lane's wires. Until commit 6cf7b1c they were written without any, so
their output arcs were 96 to 282 ps short at SS and the top's own timing
could not judge paths from the lanes (u_lane0 clk to scan_out[22]: 305.5
ps in the view, 522.4 ps on the lane). On the corrected views, the
top's sign-off timing of top-r17 agrees with flat timing within 0.6 ps of
setup at SS.

**RTL freeze.** The RTL was frozen at commit dbefbd4 and changed once since,
at commit 12e9278, where each table group of the lane got its own copy of
the read index (report line: setup -8.2 ps at SS from
`ring_out_index[2]_reg` to `proto_map_word[50]_reg`, lane-r17 sign-off).
The lane outline stays at 202.176 x 112.320 um (core 197.856 x 108.000 um)
and the die at 841.32 x 284.04 um (specification, section 7.1). Later RTL
changes need a reason from a report, a review or a failing test.

The targets below are measured in the release run (lane-r22 and top-r17,
commit 75291ad) unless the row names an older run, which
runs/runs.rst dates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload`, release sign-off |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload`, release sign-off |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload`, release sign-off |
| Line and branch coverage, lane | 90% each | 100.0% and 99.4% | lane-r22 sign-off |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | lane-r22 sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | top-r17 sign-off |
| Lane cells | about 27,000 | 30,013 (synthesis) | lane-r22 sign-off |
| Lane utilization | 53% within one point | 53.51% at placement | lane-r22 |
| Lane global route | no overflow | 0 | lane-r22 |
| Lane routed setup at SS | 0 ps | +2.7 ps | lane-r22 sign-off |
| Lane routed hold at FF | 0 ps | +2.0 ps | lane-r22 sign-off |
| Lane DRC, LVS | clean | deck and LVS pass | lane-r22 sign-off |
| Lane port skew | at most 41.65 ps | 13.9 ps at SS | lane-r22 sign-off |
| Lane clock slew at TT | at most 60 ps | 47.5 ps | lane-r22 sign-off |
| Lane signal slew | at most 320 ps | 305.2 ps | lane-r22 sign-off |
| Lane flop clock spread | 30 ps share | 41.3 ps SS, 33.7 ps FF | lane-r22 (extracted) |
| Lane macros early | 0 to 40 ps | 29.5 ps SS, 19.5 ps FF | lane-r22 (extracted) |
| Static IR drop, lane | 1% share | 0.69% VDD, 0.66% VSS (estimate) | lane-r22 sign-off |
| Hold buffers, lane | under 8% of cell area | 5.38% | lane-r22 |
| Scan chains, lane | at most 400 flops | 24 chains of 326 or 327 flops, traced on the routed lane | lane-r22 hand-off |
| Flow against sign-off timing | within 2 ps | 0.1 ps at every mode and corner; 0.7 ps in the ECO's two-corner sessions | lane-r17, lane-r19, top-r12; lane-r21 |
| Top routed setup at SS | 0 ps | +9.0 ps | top-r17 sign-off |
| Top routed hold | 0 ps | +15.6 ps SS, +3.9 ps FF | top-r17 sign-off |
| Top flop spread | 30 ps share | 37.1 ps SS, 25.2 ps FF (port registers 18.9 ps SS, limit 41.65 ps) | top-r17 clock report, sign-off |
| Hold buffers, top | under 8% of cell area | 7.52% | top-r17 clock report |
| Flat timing, both levels | 0 ps | setup +9.6 ps SS; hold +11.2 ps SS, +1.2 ps FF; ring hops 98.9 to 176.7 ps at FF | top-r17 with lane-r22 |
| Top DRC, LVS | clean | deck (493 of 2,465 windows) and LVS pass | top-r17 sign-off |
| Top routing rules | no marker | no marker | top-r17 sign-off |
| Top clock slew at TT | at most 60 ps | 23.8 ps | top-r17 sign-off |
| Top signal slew | at most 320 ps | 282.7 ps | top-r17 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 508.3 ps at SS | top-r17 clock report |
| Lane tap spread | at most 20 ps | 7.5 ps SS, 5.0 ps FF | top-r17 clock report |
| Static IR drop, top | 2.0% share | 1.18% VDD, 1.37% VSS with the lanes' power (estimate) | top-r17 sign-off |
| Power, workload at TT | none | 612.1 mW (estimate) | top-r17 sign-off |

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

## Open

- Release run: its lane sign-off step stopped at once, because the
  target then asked for `--release` and `--record` in one run, which
  `signoff` refuses. The target was changed to record first and apply the
  release bars second (commit 75291ad), the checkout moved to that commit
  while the top was being routed (no flow file changed), and the step was
  run again by hand. `make signoff` therefore ends with exit 2 for that
  step, and for the clock report's three flop spread items below.
- Flop spread: the lane's flops spread over 41.3 ps at SS and 33.7 ps at
  FF, and the top's over 37.1 ps at SS, against the 30 ps share of a
  level (release clock report; the top's 25.2 ps at FF passes). Sign-off
  bounds only the port registers, which meet their skew limit.
- Lane setup at its cause: the detailed route takes 7 to 11 ps of setup
  from the ring ports' paths, which the lane meets only through nine SLVT
  capture registers (lane-r21, reproduced exactly by lane-r22).
- Lane ECO: a session that adds cells or swaps pins reads 15 to 20 ps
  more setup than its routed result, so the rounds are judged on the next
  round's extraction. Hold buffers added after routing routed clean in
  lane-r19 and lane-r21 but stopped on scan enable pins without access in
  lane-r18 and lane-r20.
- Lane views: each holds one late arc an edge, so at FF the lanes' early
  output paths are up to about 25 ps shorter than the views say, and the
  views hold no arc from `scan_en`. Flat timing judges both: +1.2 ps of
  hold at FF over the whole die, and `scan_en` into the lanes in shift
  with 3,601.7 ps of setup at SS and 255.7 ps of hold at FF.
- Top ECO: each round's route revisits the whole die, about 36 minutes
  a round at 12 threads.
- The top's deck check runs 493 of its 2,465 windows, as sign-off draws
  them. Two other draws (`--seed 2` and `--seed 3`) passed on top-r16,
  whose layout differs from top-r17's; the remaining windows were not
  checked.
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
| `make signoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...` | both flows, both sign-off runs (figures recorded, then the release bars), the clock report, flat timing and the hand-off from a clean checkout, in 4 h 18 min on 15 cores (release 1.0) |
| `bash tests/handoff/run.sh` | the hand-off checks on good and broken inputs |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the hand-off views (`doc/handoff.rst`), the
release notes (`doc/release_notes.rst`) and the design review
(`doc/design_review.rst`). The release set of release 1.0 is in
`handoff/`, with its MANIFEST. Run records are in `runs/`, with the table
of runs in `runs/runs.rst`.
