# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of run lane-r16: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

## Status

The design is not signed off. The RTL passes its testbench, coverage and
mutant checks. The lane is routed to GDS with its hand-off views and has run
the full `signoff run` (SIGNOFF OPEN: every miss stands in `signoff/pending`). The
top has been routed on earlier lane views (top-r7 and top-r8). Its first run
on the routed lane's views (top-r10) stopped at global route, where the
repair ends in an error of the incremental router (GRT-0228), so the top's
sign-off on the final lane has not run. Flat timing has run only on top-r8's
layout with the routed lane's netlist and SPEF (signoff/pending).

**RTL freeze.** The RTL is frozen at commit dbefbd4. The lane outline is
202.176 x 112.320 um (core 197.856 x 108.000 um) and the die is 841.32 x
284.04 um, derived from the measured areas at 53% lane utilization in the
specification, section 7.1 (runs lane-r16 and top-r9). Later RTL changes need
a reason from a report, a review or a failing test.

The targets below are measured on the RTL of commit dbefbd4, in the run that
each row names. The lane's figures come from the flow of commit 5cb4cf5, and
the top's from the runs that runs/top_back_end.rst describes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` |
| Line and branch coverage | 90% each | 100% and 98.5% | `signoff --only coverage` |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | lane-r16 sign-off |
| Lane cells | about 27,000 | 28,052 (synthesis) | lane-r16 |
| Lane utilization | 53% within one point | 52.85% | lane-r16 |
| Lane global route | no overflow | 0 (was 96 in lane-r10) | lane-r16 |
| Lane routed setup at SS | 0 ps | -39.2 ps (protocol map read) | lane-r16 sign-off |
| Lane routed hold at FF | 0 ps | -11.1 ps (scan links) | lane-r16 sign-off |
| Lane DRC, LVS | clean | deck passes on 51 of 252 windows; 1 short (VDD to one net) | lane-r16 sign-off |
| Lane port skew | at most 41.65 ps | 52.7 ps at SS | lane-r16 sign-off |
| Lane flop clock spread | 30 ps share | 81.0 ps SS, 62.3 ps FF | lane-r16 (extracted) |
| Hold buffers, lane | under 8% of cell area | 6.58% | lane-r16 |
| SLVT share, lane | at most 28% | 1.0% | lane-r16 |
| Scan chains, lane | at most 400 flops | 24 chains of 322 to 323, shift simulation passes | lane-r16 |
| Top routed setup at SS | 0 ps | -16.4 ps (7 lane scan outputs) | top-r8, `make top-timing` |
| Top routed hold, SS and FF | 0 ps | -26.0 ps and -23.5 ps before its hold ECO | top-r8, `make top-timing` |
| Top DRC | no marker | deck: 4 markers of one rule; router: 31 markers, all at the upper lanes' spine edge | top-r8 |
| Clock insertion, pin to any sink | at most 595 ps | 530.2 ps at SS | top-r8 clock report |
| Lane tap arrivals | within 20 ps | 11.0 ps SS, 8.9 ps FF | top-r8 clock report |
| Skew, all sinks | at most 100 ps | 81.5 ps SS, 49.8 ps FF | top-r8 clock report |
| Skew, top flops | 30 ps share | 31.7 ps SS, 23.8 ps FF | top-r8 clock report |
| Hold buffers, top | under 8% of cell area | 3.9% before its ECO, 6.5% with the ECO's patch | top-r8 |
| Static IR drop, top | 2.0% share | 1.02% (estimate: lanes without their own power) | top-r7 sign-off |

The top's figures rest on lane views written before the lane was routed
(top-r8 used the placement and tree of run lane-r14), and every macro
has a typical-only view, so they are estimates. The top's last full sign-off
run was made on top-r7 (runs/top_back_end.rst).

## Open

- The top on the routed lane's views (top-r10): the GRT-0228 error of the
  repair at global route, -81.1 ps of setup on the reset into `u_lane3`
  after the tree, then routing, its hold ECO, the full sign-off run and the
  flat timing across both levels.
- The lane's sign-off misses (signoff/pending, runs/lane_route.rst): bus
  ports split by synthesis (gate-level bench, power and IR cannot run), one
  short at a register file's pin, setup on the protocol map's read, hold on
  scan links after routing, slew on long nets after routing, and the late
  clock of the end-pair channels (port skew, flop spread).
- The skew share within each level, and the macros' early clock at FF.
- Mutant 26 of the lane (an inverted gated clock of one port class word)
  survives, because no bench run times a flop-table write to the cycle.
- The `record` row of the top, which waits for the top's final layout.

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
| `signoff run signoff/pcl.toml` | the sign-off of the top level |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run
records are in `runs/`, with the table of runs in `runs/runs.rst`.
