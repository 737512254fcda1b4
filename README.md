# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of run lane-r23: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

![routed top](runs/pcl_routed.png)

The routed top of release 1.1 (top-r19): the eight lanes in two rows of
four, and the spine between them with the header, result and bus stages,
the configuration path and the clock tree.

## Status

**Release 1.1 (commit 1c6176e): each level's sign-off ends SIGNOFF PASS,
and the design is not signed off,** because flat timing misses hold at FF,
the clock report fails the flop spread of both levels, and the release's
`make signoff` was stopped after the top's ECO stage, whose tail and the
later steps were run by hand (see Open). Release 1.0
(commit 75291ad) broke two rules, which commit d091145 repairs: a lookup
could see a later write of its lane without an earlier one (interface
document, section 4.1), and `cfg_in` and the lane's ring input took a
transfer at the edge at which reset cleared the buffer behind them
(design review, DR32 and DR33). Both levels were laid out again
(runs/release_1.1.rst): lane-r23 and top-r18 in a first `make signoff`
from a clean checkout of commit d091145, and top-r19, the top's ECO
stage run again on the same build folder from commit aede4f2, after
top-r18's ECO had left the H-tree's root net open.

**Since release 1.1.** The flow mends the causes of flat timing's
hold misses and of the top's flop spread (runs/release_1.2.rst), but no
release layout has been finished with it, so the figures below are still
release 1.1's. The lane's ECO repairs any lane with a hold endpoint under
1.0 ps, putting its buffers on two-pin nets first (commits 7263256 and
ef6d273). The top's tree balances each column's leaves and keeps only the
moves that narrow the column's spread, and its repair stages read the SDC
once the wires are estimated (commit 7263256). Flat timing counts the
block's port budgets from the mean clock arrival over every register,
which the lanes' flops set, and the top alone from the mean of its own
flops; the lane's clock report counts from the lane's `clk` pin as the top
drives it, and the top's ECO stage first balances its delay lines against
the lanes' flops in flat timing at SS (commits dc4508b and 11d5f7c). The
top's ECO swaps no pins, repairs setup to 15 ps above zero, and keeps the
wires of a cell swapped to another threshold flavour (commit 57260af),
because a net whose pins change loses its extraction and each routed
round read the paths from `cfg_out_ready` 19 to 29 ps worse than its
session (runs/release_1.2.rst, section 2.7). A stopped ECO stage takes up again after its last
finished step (commit c444365). In probes on copies of release 1.1's
layouts, top-r19's placement with the top's mends, routed and taken
through its ECO before commit 57260af, spread the top's flops over
19.1 ps at SS and 19.2 ps at FF, and flat timing met hold by +9.3 ps at
SS and +0.7 ps at FF but missed setup at SS by 17.8 ps on `cfg_out_ready`.
Release 1.2's `make signoff` has not finished (see Open).

**The lane.** Lane-r23 ends **SIGNOFF PASS** with the release bars (29
checks, at commit aede4f2). It meets setup by +7.2 ps at SS and hold by
+0.4 ps at FF, needed no post-route ECO, and drops 0.69% on VDD and 0.66%
on VSS (estimates). Its scan shift simulation passes on all 24 chains of
the routed netlist.

**The top.** Top-r19 ends **SIGNOFF PASS** with the release bars (30
checks, at commit bba1074). Its ECO stage now checks every layout for open nets:
round 1's route cut `htree_root_net` again, as in top-r18, and the net
was routed again on its guides. The finishing step swapped six capture
registers to SLVT on round 2's layout, and the top meets setup by +2.0 ps
at SS and hold by +3.4 ps at FF. The lane taps spread over 5.5 ps at SS.
Its scan shift simulation passes on its 204 chains. Flat timing of both
levels misses hold by 0.2 ps at FF inside `u_lane3`, on a scan link that
the lane alone meets by 0.4 ps (see Open).

**RTL freeze.** The RTL was frozen at commit dbefbd4 and changed twice
since: at commit 12e9278, where each table group of the lane got its own
copy of the read index (report line: setup -8.2 ps at SS from
`ring_out_index[2]_reg` to `proto_map_word[50]_reg`, lane-r17 sign-off),
and at commit d091145 for the write order and the reset-entry ready
(bench runs `test=write_order` and `test=reset_edge`, which fail on the
RTL before it). The lane outline stays at 202.176 x 112.320 um (core
197.856 x 108.000 um) and the die at 841.32 x 284.04 um (specification,
section 7.1). Later RTL changes need a reason from a report, a review or a
failing test.

The targets below are measured in the runs of lane-r23 and top-r19 unless
the row names an older run, which runs/runs.rst dates. A row marked
missed is not met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1190.5 Mlps at 1.2 GHz | bench `test=workload`, lane-r23 sign-off |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload`, lane-r23 sign-off |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload`, lane-r23 sign-off |
| Line and branch coverage, lane | 90% each | 100.0% and 99.4% | lane-r23 sign-off |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | lane-r23 sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | top-r19 sign-off |
| Lane cells | 27,000 planned, at most 40,500 | 30,013 (synthesis) | lane-r23 sign-off |
| Lane utilization | 53% within one point | 53.55% at placement | lane-r23 |
| Lane global route | no overflow | 0 | lane-r23 |
| Lane routed setup at SS | 0 ps | +7.2 ps | lane-r23 sign-off |
| Lane routed hold at FF | 0 ps | +0.4 ps | lane-r23 sign-off |
| Lane DRC, LVS | clean | deck and LVS pass | lane-r23 sign-off |
| Lane port skew | at most 41.65 ps | 10.9 ps at SS | lane-r23 sign-off |
| Lane clock slew at TT | at most 60 ps | 46.7 ps | lane-r23 sign-off |
| Lane signal slew | at most 320 ps | 296.9 ps | lane-r23 sign-off |
| Lane flop clock spread | 30 ps share | 41.3 ps SS (missed), 25.1 ps FF | lane-r23, top-r19 clock report |
| Lane macros early | 0 to 40 ps | 28.2 ps SS, 19.0 ps FF | lane-r23, top-r19 clock report |
| Top port skew | at most 41.65 ps | 21.2 ps at SS | top-r19 sign-off |
| Static IR drop, lane | 1% share | 0.69% VDD, 0.66% VSS (estimate) | lane-r23 sign-off |
| Hold buffers, lane | under 8% of cell area | 5.68% on the final database | lane-r23, top-r19 clock report |
| SLVT cells, lane | at most 28% | 0.2% on the final database | lane-r23, top-r19 clock report |
| Scan chains, lane | at most 400 flops | 24 chains of 326 or 327 flops, shifted on the routed netlist | lane-r23, `make signoff-scan-lane` |
| Flow against sign-off timing | within 2 ps | 0.1 ps at every mode and corner; 0.7 ps in the ECO's two-corner sessions | lane-r17, lane-r19, top-r12; lane-r21 |
| Top routed setup at SS | 0 ps | +2.0 ps | top-r19 sign-off |
| Top routed hold | 0 ps | +11.5 ps SS, +3.4 ps FF | top-r19 sign-off |
| Top flop spread | 30 ps share | 40.2 ps SS (missed), 28.0 ps FF | top-r19 clock report |
| Hold buffers, top | under 8% of cell area | 6.64% | top-r19 clock report |
| SLVT cells, top | at most 28% | 2.0% | top-r19 clock report |
| Flat timing, both levels | 0 ps | setup +10.4 ps SS; hold +2.3 ps SS, -0.2 ps FF (missed) | top-r19 with lane-r23 |
| Top DRC, LVS | clean | deck and LVS pass | top-r19 sign-off |
| Top clock slew at TT | at most 60 ps | 24.5 ps | top-r19 sign-off |
| Top signal slew | at most 320 ps | 280.9 ps | top-r19 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 524.5 ps at SS | top-r19 clock report |
| Clock skew, every sink | at most 100 ps | 64.7 ps at SS | top-r19 clock report |
| Lane tap spread | at most 20 ps | 5.5 ps SS, 4.8 ps FF | top-r19 clock report |
| Static IR drop, top | 2.0% share | 1.34% VDD, 1.32% VSS with the lanes' power (estimate) | top-r19 sign-off |
| Power, workload at TT | none | 590.8 mW (estimate) | top-r19 sign-off |

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

## Open

- Flat timing: release 1.1 misses hold by 0.2 ps at FF inside
  `u_lane3`, on the scan link into `u_dst_port.bound[385]_reg/SI`, which
  the lane alone meets by 0.4 ps, because its ECO kept no hold margin for
  the 0.6 to 0.7 ps by which flat timing reads a lane's inner hold worse.
  The ECO now keeps 1.0 ps. An endpoint whose SI hangs on its driver's QN
  net takes a buffer only under 1.0 ps, since the router could not route
  such buffers at four of 15 places (runs/release_1.2.rst, section 1.3).
  With the top's flops clocked 8.4 ps after the lanes' at SS, flat timing
  of the probes missed hold at SS by 0.4 ps on the input `pbus_in[104]`
  (section 2.4); the lane report and the balance of commit dc4508b took
  the top to 1.3 ps before the lanes at SS on the probe (section 2.6),
  and flat timing then met hold by +9.3 ps at SS and +0.7 ps at FF, but
  missed setup at SS by 17.8 ps on `cfg_out_ready` into
  `u_cfg_encoder.u_beat_buffer`, where the top's ECO left the top alone at
  -16.1 ps: each round's session repaired those paths to +8.2 to +8.7 ps
  and each routed round read them at -10.6 to -20.4 ps (see ECO sessions
  below). No release layout has been finished with these mends.
- Top against lanes at FF: the balance works at SS only. The top's delay
  lines and the lanes' trees scale differently between corners, and on the
  probe the top's flops sat 8.5 ps before the lanes' at FF, within the
  10 ps budget, which flat timing turns into port slack: the top's inputs
  read hold better at FF in flat timing, and its outputs worse (54.0 ps of
  output hold at FF on the probe of runs/release_1.2.rst, section 2.5).
- Release 1.2 run: `make signoff HANDOFF_LANE_RUN=lane-r24
  HANDOFF_TOP_RUN=top-r20` from an empty build folder was started at
  10:33 UTC on 2026-12-28 at commit 7b59373 and taken up again at commit
  c444365 in the top's ECO stage (runs/release_1.2.rst, section 3.4).
  Lane-r24 (lane-r23's layout with 8 ECO hold buffers) ends **SIGNOFF
  PASS** with the release bars (29 checks): setup +7.2 ps at SS, hold
  +1.3 ps at FF, scan shift passed. Top-r20 routed with no violation;
  its ECO round 1 session repaired setup to +16.8 ps at SS, and the routed
  round 1 reads -8.9 ps at SS on `cfg_out_ready` into
  `u_cfg_encoder.u_beat_buffer` and hold -6.3 ps at FF; the routed
  round 2 reads setup +9.4 ps at SS and hold -9.9 ps at FF. The ECO stage,
  the top's sign-off, the clock report, flat timing and the hand-off of
  release 1.2 had not run when this was written; a run on the same build
  folder takes the ECO stage up after its last finished step.
- Run steps: `make signoff` of commit aede4f2 was stopped after the top's
  ECO stage, whose finishing step then found no register to swap. The
  stage's tail of commit 31271d1 was run by hand on the layouts that the
  stage had written, make's stamp of the stage was written for that
  commit, and the steps after the top's layout were run by hand at commit
  bba1074 and the hand-off at commit 1c6176e. A run of the top's ECO
  stage from scratch at commit 31271d1 or later was not made
  (runs/release_1.1.rst).
- Router: ECO round 1's detailed route of top-r18 and of top-r19 wrote
  `htree_root_net` without one of its M7 runs while its own check passed.
  The ECO stage's open-net check finds it and routes the net again
  (38 min); why the router drops the segment is not known. The lane's
  ECO stage has no such check (lane-r23 needed no ECO route).
- Flop spread: in release 1.1 the lane's flops spread over 41.3 ps at SS
  and the top's over 40.2 ps, against the 30 ps share of a level (25.1 and
  28.0 ps at FF pass). Sign-off bounds only the port registers, which meet
  their skew limit. The top's 40.2 ps came from column 3 of its tree: a
  branch feeding 17 leaves over 129 um held the latest flops, and the tree
  script's late-leaf step had moved one of its leaves to the earliest
  arrival (runs/release_1.2.rst, section 2). The leaf balance that
  replaces that step gave 19.8 ps at SS on top-r19's placement, routed
  before its ECO, and 19.1 ps at SS and 19.2 ps at FF with the mends of
  commit dc4508b after its ECO (a probe); no release layout has been finished
  with it. The lane's spread is not mended.
- Port budget reference in the lane's stages: the lane's tree repair and
  global route read the SDC before the wires are estimated, so the
  register that its port budgets count from is chosen on arrivals without
  wires, as the top's stages did before commit 7263256. Lane-r23 closes
  with it, and those stages were left unchanged so that the lane's layout
  up to its ECO stays lane-r23's.
- Lane setup at its cause: the detailed route takes about 6 ps of setup
  from the ring ports' paths (lane-r23: +14.3 ps at global route, +7.9 ps
  routed).
- ECO sessions read better than their routed result: the lane's by 15 to
  20 ps in lane-r21, the top's rounds of top-r19 by 7.6 to 19.8 ps, the
  probe's rounds of runs/release_1.2.rst, section 2.6, by 19 to 29 ps on the paths from
  `cfg_out_ready`. Commit 57260af stops the top's ECO from swapping pins
  and keeps the wires of threshold swaps, but top-r20's round 1 still
  routed 25.7 ps worse than its session (+16.8 to -8.9 ps, runs/release_1.2.rst, section 3.4);
  round 1 cloned three gates on the 19-load net of those paths, and a
  session times new nets on wire load models; a session on round 1's
  routed layout without clones or buffers repaired them to +6.3 ps at SS
  by sizing (a probe, not routed; the flow is unchanged). Those paths take the input
  at 450 ps after the reference register's clock and fan out through two
  BUFx24 to the beat buffer's capture registers (31 endpoints fell short
  of the ECO's 15 ps aim on round 1's routed layout). Hold buffers added after
  routing routed clean in lane-r19 and lane-r21 but stopped on scan
  enable pins without access in lane-r18 and lane-r20.
- Lane views: each holds one late arc an edge, so at FF the lanes' early
  output paths are shorter than the views say, and the views hold no arc
  from `scan_en`. Flat timing judges both.
- Mutant survivors of the lane's release draw: 18 (a posted AP write left
  out of the order count), caught by the lane's own bench, which counts
  outside a release only; 30 (an inverted gated clock of one port class
  word), proven equivalent by `formal/pcl_class_gate_phase.sby`; 21 and
  100 (the ring buffer's head loading while empty), which change only ring
  output fields that the interface leaves free. Survivor 5 of the top's draw (an inverted gated clock of one port class word) is proven equivalent by the same proof.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout, the
OpenROAD flow's ASAP7 platform, and the sign-off command `signoff`, which is
the project's sign-off and is required. Only SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: function checks, the lane's own bench, mutants, coverage, latency and gate phase proofs, four-state check, lane flow through placement, early constraint checks, the ECO stage's resume on stub tools |
| `make lane-place`, `make lane-route` | lane synthesis to placement, and scan, clock tree, routing, fill and the post-route ECO |
| `make lane-gds`, `make lane-views` | the lane's GDS and hand-off views (LEF, Liberty at SS, TT and FF, SDC; netlist and SPEF from routing) |
| `signoff run signoff/pcl_lane.toml` | the sign-off of the lane partition |
| `make lane-timing`, `make top-timing` | each level timed as sign-off times it, one mode and corner a session |
| `python3 tests/flat/correlate.py lane LOGS REPORT` | the flow's slack against a sign-off report, within 2 ps |
| `make top-place`, `make top-route`, `make top-gds` | the same for the top |
| `make top-clock-report`, `make flat-timing` | clock measurements and flat timing |
| `bash tests/scan/run.sh lane` (or `top`) | scan shift simulation through every chain of the routed netlist, through its `scan_en` port |
| `bash tests/cases/scan/run.sh` | the scan shift simulation on the routed lane and on copies with one SE pin, one SI link or one clock gate's test enable broken |
| `bash tests/cases/open_nets/run.sh` | the top ECO stage's open-net check on the routed top and on copies with a load moved off its wire and a net unrouted (needs a routed top) |
| `bash tests/cases/eco_resume/run.sh` | the top's ECO stage on stub tools: a run stopped in a round's route takes up again at that route and ends as one run does, and a new stamp starts it afresh; also on a copy that ignores the stamp, which must fail |
| `bash tests/lane/run.sh` | the bench at the lane's own pins (write order, reset entry and exit) |
| `signoff run signoff/pcl.toml`, `make top-signoff` | the sign-off of the top level (`-D top=` names another build folder) |
| `make top-route TOP_FINAL_LANE_BUILD=...` | the top's ECO, layout and timing checks on another lane run's views than those it was placed with (the pins must agree) |
| `make handoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...` | the hand-off views and the release set in `build/release`, its MANIFEST copied to `handoff/` |
| `make signoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...` | both flows, both sign-off runs (figures recorded, then the release bars), the lane's bench, the clock report, flat timing, the scan shift simulation of both levels, the four-state check on the routed netlists and the hand-off, from a clean checkout (release 1.0: 4 h 18 min on 15 cores) |
| `bash tests/handoff/run.sh` | the hand-off checks on good and broken inputs |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the hand-off views (`doc/handoff.rst`), the
release notes (`doc/release_notes.rst`) and the design review
(`doc/design_review.rst`). The MANIFEST of release 1.1's set is in
`handoff/`; `make handoff` builds the set into `build/release` (the set of
release 1.0 is in `handoff/` at commit 27bebcf). Run records are in
`runs/`, with the table of runs in `runs/runs.rst`.
