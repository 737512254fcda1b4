# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of run lane-r17: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

## Status

The design is not signed off. The RTL passes its testbench, coverage and
mutant checks. The lane (run lane-r17) is routed to GDS with its hand-off
views, and its full `signoff run` ends SIGNOFF OPEN with three checks open:
setup -8.2 ps at SS, hold -14.8 ps at FF, clock slew on gated branches, and
an IR drop of 2.2% against 1%. Every miss stands in `signoff/pending`.

The top is routed to GDS on the routed lane's views. Top-r11, on the views
of lane-r16, ran the full `signoff run`, which passed 25 checks and missed
slack only (setup -22.5 ps on two lane scan inputs, hold -25.8 ps on bus
inputs). Routing and the deck failed there only on pending rows of top-r8
that no longer failed. Top-r12, on the views of lane-r17, ran it too, with `--record`, and
ended SIGNOFF OPEN: 25 checks pass, the deck among them, and slack,
routing and clocks are open as `signoff/pending` lists them. It
meets setup and misses hold by up to 23.3 ps on the lanes' result outputs,
because those views had lost the lane's output arcs while top-r12 was
placed and routed. Top-r13 repeats the flow on the corrected views and
meets setup and hold at every corner in `make top-timing` (+10.7 ps setup
at SS, +2.4 ps hold at FF), with 8.41% of its cell area in hold buffers;
its sign-off run has not been made. Flat timing across both levels on
top-r13 with lane-r17's netlist and SPEF leaves only the lane's own misses
(setup -8.2 ps at SS, hold -14.8 ps at FF).

**RTL freeze.** The RTL is frozen at commit dbefbd4. The lane outline is
202.176 x 112.320 um (core 197.856 x 108.000 um) and the die is 841.32 x
284.04 um, derived from the measured areas at 53% lane utilization in the
specification, section 7.1 (runs lane-r16 and top-r9). Later RTL changes need
a reason from a report, a review or a failing test.

The targets below are measured on the RTL of commit dbefbd4, in the run that
each row names. The lane's figures come from the flow of commit 2a51394
(lane-r17), and the top's from the runs that runs/top_back_end.rst
describes (top-r11 and top-r12 from the flow of commit 8676795, top-r13
and the lane views that top-r12 was timed on from commit 013d3e0).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` |
| Line and branch coverage, lane | 90% each | 100% and 98.0% | lane-r17 sign-off |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | lane-r17 sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | top-r11 sign-off |
| Lane cells | about 27,000 | 28,052 (synthesis) | lane-r17 |
| Lane utilization | 53% within one point | 52.85% | lane-r16, lane-r17 |
| Lane global route | no overflow | 0 (was 96 in lane-r10) | lane-r17 |
| Lane routed setup at SS | 0 ps | -8.2 ps (protocol map read) | lane-r17 sign-off |
| Lane routed hold at FF | 0 ps | -14.8 ps (a final bank's address) | lane-r17 sign-off |
| Lane DRC, LVS | clean | deck passes on 51 of 252 windows, no short | lane-r17 sign-off |
| Lane port skew | at most 41.65 ps | passes | lane-r17 sign-off |
| Lane clock slew at TT | at most 60 ps | 169.3 ps on gated branches | lane-r17 sign-off |
| Lane flop clock spread | 30 ps share | 71.2 ps SS, 62.5 ps FF | lane-r17 (extracted) |
| Static IR drop, lane | 1% share | 2.10% VDD, 2.22% VSS (estimate) | lane-r17 sign-off |
| Hold buffers, lane | under 8% of cell area | 6.44% | lane-r17 |
| SLVT share, lane | at most 28% | 1.0% | lane-r17 |
| Scan chains, lane | at most 400 flops | 24 chains of 322 to 323, shift simulation passes | lane-r17 |
| Top routed setup at SS | 0 ps | +10.7 ps (+11.6 ps in top-r12) | top-r13, `make top-timing` |
| Top routed hold | 0 ps | +7.2 ps SS, +2.4 ps FF (-23.3 ps FF in top-r12) | top-r13, `make top-timing` |
| Flat timing, both levels | 0 ps | setup -8.2 ps and hold -14.8 ps FF, both inside a lane; the top meets both | top-r13 with lane-r17, `make flat-timing` |
| Top DRC, LVS | clean | deck passes on 493 of 2,465 windows; router and LVS clean | top-r11 sign-off |
| Top routing rules | no marker | 1 M6 spacing marker between two clock nets | top-r12 sign-off |
| Top clock slew at TT | at most 60 ps | 72 ps on 4 of 3,538 pins | top-r12 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 485.5 ps at SS | top-r13 clock report |
| Lane tap arrivals | within 20 ps | 5.2 ps SS, 4.6 ps FF | top-r13 clock report |
| Skew, all sinks | at most 100 ps | 82.4 ps SS, 65.0 ps FF | top-r13 clock report |
| Skew, top flops | 30 ps share | 81.3 ps SS, 53.6 ps FF | top-r13 clock report |
| Hold buffers, top | under 8% of cell area | 8.41% (5.59% in top-r12) | top-r13 |
| Static IR drop, top | 2.0% share | 1.21% (estimate) | top-r11 sign-off |

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

## Open

- The full sign-off run on top-r13, which meets the top's timing in the
  project's own scripts, and its hold buffer share of 8.41% against 8%.
  Top-r12's hold misses on the lanes' result outputs come from views that
  lacked those arcs during its flow.
- The top's ECO repairs hold against the port budgets' reference register
  as it sees it. A different choice after routing cost bus inputs of
  top-r11 about 36 ps of reconvergence credit.
- The lane's sign-off misses (signoff/pending, runs/lane_route.rst): setup
  on the protocol map's read, hold at FF after the final route, clock slew
  on gated branches whose wires the router takes round a macro, and IR
  drop at the level-6 register file near the south edge.
- The skew share within each level (lane flops 71.2 ps, top flops 81.3 ps
  at SS), and the macros' early clock at FF.
- Mutant survivors: 26 of the lane's draw and 5 of the top's (an inverted
  gated clock of one port class word), and 26 of the top's (a ring state
  decode), which no bench run tells apart.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout, the
OpenROAD flow's ASAP7 platform, and the sign-off command `signoff`, which is
the project's sign-off and is required. Only SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: function checks, mutants, coverage, latency proof, four-state check, lane flow through placement, early constraint checks |
| `make lane-place`, `make lane-route` | lane synthesis to placement, and scan, clock tree, routing, fill and the post-route ECO |
| `make lane-gds`, `make lane-views` | the lane's GDS and hand-off views (LEF, Liberty at SS, TT and FF, SDC; netlist and SPEF from routing) |
| `signoff run signoff/pcl_lane.toml` | the sign-off of the lane partition |
| `make top-place`, `make top-route`, `make top-gds` | the same for the top |
| `make top-clock-report`, `make flat-timing` | clock measurements and flat timing |
| `bash tests/scan/run.sh lane` (or `top`) | scan shift simulation through every chain |
| `signoff run signoff/pcl.toml`, `make top-signoff` | the sign-off of the top level (`-D top=` names another build folder) |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run
records are in `runs/`, with the table of runs in `runs/runs.rst`.
