# canorous-pcl

canorous-pcl is the 5-tuple range classifier of a 6.4 Tb/s firewall, built on
ASAP7 at 1.2 GHz. Eight hardened lane partitions (`pcl_lane`) each classify one
IPv4 5-tuple and 8-bit tag per cycle into a 12-bit rule and a 4-bit action, in
exactly 19 cycles for every lookup. The top level (`pcl`) retimes headers and
results, carries the packet buffer's 576-bit bus across the die in three
stages, and decodes in-band configuration packets into commands that ripple
through the lanes. The block holds about 224,000 cells and 80 SRAM macros.

![placed lane](runs/pcl_lane_placed.png)

The placed lane of run lane-r3: final banks at the west end, crossproduct
tables at the east end, the address fields' register files in the center and
the search logic along the spine edge (north).

## Status

The design is not signed off. It is at the trial netlist: the full RTL passes
its testbench, and both levels are placed at 833 ps. Clock trees, routing, GDS
and the full `signoff run` are not built yet.

The targets below are measured on the commit named in each row.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup rate, slowest lane | at least 1190 Mlps | 1191 Mlps | bench `test=workload` | bbb03fd |
| Lookup latency | fixed, at most 26 cycles | 19 to 19 cycles | bench `test=workload` | bbb03fd |
| Bus latency | exactly 3 cycles | 3 cycles | bench `test=workload` | bbb03fd |
| Lane cells | about 27,000 | 27,050 (synthesis) | lane-sizing | 968fbe7 |
| Top cells, own logic | 16,000 planned | 8,672 with 8 lane boxes (synthesis) | top-r1 | 9552463 |
| Lane placed WNS at SS, ideal clocks | no worse than -42 ps | +10.9 ps | lane-r3 | 9552463 |
| Lane utilization | 53% within one point | 52.93% | lane-r3 | 9552463 |
| Clock insertion | at most 595 ps | not built | | |
| Skew | at most 100 ps | not built | | |
| Static IR drop | 3% per rail | not run | | |

## Open

Every miss stands in `signoff/pending` with its figure. The items not yet run
are the clock trees with the H-tree, scan stitching, routing, GDS, the
hand-off views and the full sign-off run at both levels.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout, the
OpenROAD flow's ASAP7 platform, and the sign-off command `signoff`, which is
the project's sign-off and is required.

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: function checks, lane flow through placement, early constraint checks |
| `make lane-place` | lane synthesis, floorplan, power grid, scan flop swap and placement |
| `make top-place` | top synthesis, floorplan, pins, power grid and placement |
| `signoff run signoff/pcl.toml` | the sign-off of the top level |

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interfaces (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`.
