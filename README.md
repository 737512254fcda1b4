# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 225,000 cells and 80 SRAM macros.

![routed top](runs/pcl_routed.png)

The routed top of run top-r7: eight lanes (as abstracts) in two rows around
the spine, which holds the top's registers, the bus stages and the H-tree.

## Status

The design is not signed off. The RTL passes its testbench, coverage and
mutant checks, and both levels are placed at 833 ps. The top is routed and has
run the full `signoff run` (SIGNOFF FAIL, every miss in `signoff/pending`).
The lane does not route yet: its east-west wiring exceeds M2 and M4 across its
center, so it has no GDS, no routed views and no sign-off run, and flat timing
across both levels has not run.

The targets below are measured on the sources of commit 41a7049, in the run
that each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` |
| Line and branch coverage | 90% each | 99.5% and 98.0% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants` |
| Lane cells | about 27,000 | 27,050 (synthesis) | lane-sizing |
| Top cells, own logic | 16,000 planned, corrected to 9,000 | 8,666 (synthesis) | top-r5 |
| Lane placed WNS at SS, ideal clocks | no worse than -42 ps | +11.3 ps | lane-r8 |
| Lane utilization | 53% within one point | 53.00% | lane-r8 |
| Top placed WNS at SS, ideal clocks | no worse than -42 ps | +40.9 ps | top-r7 |
| Lane routing | no overflow | overflow 96, 97 router violations | lane-r10 |
| Lane setup at SS, global-route estimate | 0 ps | -687.7 ps | lane-r10 |
| Top routed setup at SS | 0 ps | -5.1 ps (one scan output) | top-r7 sign-off |
| Top routed hold, SS and FF | 0 ps | -29.7 ps and -35.0 ps (header inputs) | top-r7 sign-off |
| Top DRC | no marker | 4 rules, 1,886 markers | top-r7 sign-off |
| Clock insertion, pin to any sink | at most 595 ps | 556.4 ps at SS | top-r7 clock report |
| Lane tap arrivals | within 20 ps | 10.3 ps SS, 8.8 ps FF | top-r7 clock report |
| Skew, all sinks | at most 100 ps | 80.2 ps SS, 56.5 ps FF | top-r7 clock report |
| Skew, flops within a level | 30 ps share | top 55.7 ps, lane 62.7 ps | top-r7, lane-r9 |
| Hold buffers | under 8% of cell area | top 3.95%, lane 4.47% | top-r7, lane-r9 |
| SLVT share | at most 28% | top 0.3%, lane 0.2% | top-r7, lane-r9 |
| Static IR drop, top | 2.0% share | 1.02% (estimate: lanes without their own power) | top-r7 sign-off |
| Scan chains | at most 400 flops, none across a lane | 204 chains of 294 to 302, shift simulation passes | scan-sim |

The top's sign-off figures rest on timing views of the lane written after its
clock tree but before routing, and the macros have a typical-only view, so
they are estimates until the routed lane exists.

## Open

- The lane's routing, and with it the lane's GDS, hand-off views, full
  sign-off run and the flat timing across both levels (runs/lane_back_end.rst).
- The top's DRC (H-tree rule on M4 and M5, supply via stacks between M5 and
  M8), its hold on the header inputs after routing, and the scan output
  budget shared between the levels (runs/top_back_end.rst).
- The skew share within each level, and the macros' early clock at FF.
- The `record` row of the sign-off, which waits for a final layout.
- RTL freeze has not been declared.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout, the
OpenROAD flow's ASAP7 platform, and the sign-off command `signoff`, which is
the project's sign-off and is required. Only SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: function checks, mutants, coverage, latency proof, four-state check, lane flow through placement, early constraint checks |
| `make lane-place`, `make lane-route` | lane synthesis to placement, and scan, clock tree and routing |
| `make top-place`, `make top-route`, `make top-gds` | the same for the top |
| `make top-clock-report`, `make flat-timing` | clock measurements and flat timing |
| `bash tests/scan/run.sh lane` (or `top`) | scan shift simulation through every chain |
| `signoff run signoff/pcl.toml` | the sign-off of the top level |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run
records are in `runs/`, with the table of runs in `runs/runs.rst`.
