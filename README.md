# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 232,000 cells and 80 SRAM macros.

![routed lane](runs/pcl_lane_routed.png)

The routed lane of run lane-r20: the final banks at the west end, the
crossproduct tables at the east end, level 8 of both address fields back to
back on the center line and levels 6 and 7 beside the end pairs, with the
search logic in the band along the spine edge (north).

## Status

The design is not signed off. The RTL passes its testbench, coverage and
mutant checks, and the lane and the top are routed, but neither level's
`signoff run` ends SIGNOFF PASS. Every miss stands in `signoff/pending`.

The lane's best run is lane-r19 (commit 12e9278): routed and repaired
without a violation, it meets setup (+14.8 ps at SS), every clock pin
meets 60 ps of slew at TT, the macros run early at both corners and the
flops spread over 45.1 ps at SS. Its full `signoff run` passed 23 checks.
It missed hold by 0.007 ps on one scan link, 22 copied clock gates read
400 ps of slew on their scan enable pins, and the macros' own strap grid
left islands, so the grid check failed and the IR drop was not measured.
Lane-r20 (commit 5a86658) fixes the grid and the enable slew, but its hold
repair margin took the hold buffers to 9.27% of the cell area, its denser
straps cost setup, and its ECO's hold buffers did not route.
Its full `signoff run` passed 24 checks. The grid is in one piece, the IR
drop is 0.69% on VDD and 0.66% on VSS against the lane's 1% share (an
estimate), and clock slew, routing, the deck, LVS and gate-level simulation
pass. It fails slack (setup -8.6 ps at SS from `ring_out_ready`, hold
-7.2 ps at FF from `scan_in[23]`), signal slew on 2 pins (435 ps), and the
record, whose figures date from lane-r17. The flow at the head of main
goes back to lane-r19's hold margin of 4 ps at the last repair of the
global route, keeping lane-r20's other fixes, and that flow has not been
run yet.

The flow's last timing sessions now agree with sign-off to 0.1 ps at every
mode and corner on the same database, at both levels (runs/correlation.rst).

The top's clock tree was rebuilt: at global route its flops spread over
27.6 ps at SS (81.3 ps routed in top-r13), hold buffers take 5.76% of its
cell area, and the H-tree's column nets have guides on M6 and M7. Top-r14,
on the views of lane-r19, routed with its ECO without a violation and
meets setup (+18.0 ps at SS), but misses hold by up to 10.7 ps at FF on
bus inputs (`pbus_in[235]`), which its ECO's session read as met. It has
no sign-off run.
The last top sign-off is that of top-r12 (25 checks pass; `signoff/pending`
lists its misses).

**RTL freeze.** The RTL was frozen at commit dbefbd4 and changed once since,
at commit 12e9278, where each table group of the lane got its own copy of
the read index (report line: setup -8.2 ps at SS from
`ring_out_index[2]_reg` to `proto_map_word[50]_reg`, lane-r17 sign-off).
The lane outline stays at 202.176 x 112.320 um (core 197.856 x 108.000 um)
and the die at 841.32 x 284.04 um (specification, section 7.1). Later RTL
changes need a reason from a report, a review or a failing test.

The targets below are measured in the run that each row names. Lane-r19 is
the flow and RTL of commit 12e9278, lane-r20 that of commit 5a86658, and
top-r14 that of commit 5a32141 on lane-r19's views. Older rows name their
runs, which runs/runs.rst dates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` |
| Line and branch coverage, lane | 90% each | 100% and 99.4% | bench at commit 4316046 |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | bench at commit 4316046 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench at commit 4316046 |
| Lane cells | about 27,000 | 30,013 (synthesis) | lane-r19 sign-off |
| Lane utilization | 53% within one point | 53.50% | lane-r19, lane-r20 |
| Lane global route | no overflow | 0 | lane-r19, lane-r20 |
| Lane routed setup at SS | 0 ps | +14.8 ps (lane-r20: -8.6 ps) | lane-r19 sign-off |
| Lane routed hold at FF | 0 ps | -0.007 ps on one scan link (lane-r20: -7.2 ps) | lane-r19 sign-off |
| Lane DRC, LVS | clean | deck passes on 51 of 252 windows, LVS passes | lane-r19 sign-off |
| Lane port skew | at most 41.65 ps | passes | lane-r19 sign-off |
| Lane clock slew at TT | at most 60 ps | passes | lane-r19 sign-off |
| Lane signal slew | at most 320 ps | 400 ps on 22 copied clock gates' SE pins | lane-r19 sign-off |
| Lane flop clock spread | 30 ps share | 45.1 ps SS, 33.4 ps FF | lane-r19 (extracted) |
| Lane macros early | 0 to 40 ps | 28.3 ps SS, 19.0 ps FF | lane-r19 (extracted) |
| Static IR drop, lane | 1% share | 0.69% VDD, 0.66% VSS (estimate; 2.22% in lane-r17) | lane-r20 sign-off |
| Hold buffers, lane | under 8% of cell area | 5.12% (lane-r20: 9.27%) | lane-r19 |
| Scan chains, lane | at most 400 flops | 24 chains, shift simulation passes | lane-r17 |
| Flow against sign-off timing | within 2 ps | 0.1 ps at every mode and corner | lane-r17, lane-r19, top-r12 |
| Top routed setup at SS | 0 ps | +18.0 ps | top-r14, `make top-timing` |
| Top routed hold | 0 ps | -6.3 ps SS, -10.7 ps FF on bus inputs | top-r14, `make top-timing` |
| Top flop spread | 30 ps share | 27.6 ps SS, 21.4 ps FF at global route | top-r14 flow, on lane-r17's views |
| Hold buffers, top | under 8% of cell area | 5.76% at global route | top-r14 flow, on lane-r17's views |
| Flat timing, both levels | 0 ps | setup -8.2 ps and hold -14.8 ps FF, both inside a lane; the top meets both | top-r13 with lane-r17 |
| Top DRC, LVS | clean | deck passes on 493 of 2,465 windows; router and LVS clean | top-r11 sign-off |
| Top routing rules | no marker | 1 M6 spacing marker (spacing rule corrected since) | top-r12 sign-off |
| Top clock slew at TT | at most 60 ps | 72 ps on 4 of 3,538 pins (leaves split since) | top-r12 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 485.5 ps at SS | top-r13 clock report |
| Static IR drop, top | 2.0% share | 1.46% with no lane power (estimate) | top-r12 sign-off |

Every macro has a typical-only view, so the figures that pass through a
macro, and the power and IR figures, are estimates.

## Open

- Lane hold: the detailed route takes 5 to 13 ps of hold from scan links
  at FF, and hold buffers added after routing route clean only some of the
  time (lane-r19 yes, lane-r18 and lane-r20 no, on a scan enable pin
  without access).
- Lane setup with the denser straps of lane-r20 (-8.6 ps at SS), and the
  lane's flop spread (45.1 ps at SS) over its 30 ps share.
- Lane signal slew: 435 ps on two pins left by the repairs that follow the
  last design repair at global route (lane-r20).
- The top's hold on bus inputs after its ECO (-10.7 ps at FF in top-r14),
  which depends on the port budgets' reference register.
- The top on the final lane: its full sign-off with the lane's GDS, its levels check (which needs the lane's
  passing run) and flat timing across both levels. The top's IR analysis
  of top-r12 gave the lanes no power; with the lane as a hardened block,
  each lane counts with its own run's power.
- The ECO's setup figure is optimistic once it adds hold buffers, because
  a buffer that splits a net drops that net's extracted parasitics.
- Mutant survivors: 28 of the lane's draw and 5 of the top's (an inverted
  gated clock of one port class word), proven equivalent by
  `formal/pcl_class_gate_phase.sby`; 18 and 100 of the lane's draw (the
  ring buffer's head loading while empty), which change only ring output
  fields that the interface leaves free.
- The scan output budget between the lane and the top is not settled in
  the specification.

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

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run
records are in `runs/`, with the table of runs in `runs/runs.rst`.
