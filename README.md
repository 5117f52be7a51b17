# VOQ state cache and record codec

The block keeps the active virtual output queues of a chassis ingress traffic manager decompressed, and applies enqueue updates and credit grants to them at two updates per cycle. It serves 128K queues in four cache slices of 4 ways by 64 sets, fetches and writes back 64-bit compressed queue records over the record memory port, and packs them under eight programmable masks with parallel extract and deposit on butterfly networks. It is built in ASAP7 for 1.0 GHz at the slow corner, in two levels: `vqc_slice`, hardened and placed four times, and `vqc_top`, whose own logic and record buffers fill the spine between the slices.

![placed top](runs/vqc_top_placed.png)

## Status

**Not signed off.** The design is at its trial netlist: specification, Murphi models, RTL, testbench, constraints by mode, and the flow through placement of both levels. Clock trees, routing, GDS and sign-off of layouts have not run. RTL is not frozen.

| target | limit | measured | run, commit |
|---|---|---|---|
| updates per cycle, workload | at least 1.98 | 1.991 | sign-off bench, 39ac27d |
| misses per slice cycle, workload | at least 0.23 | 0.2485 | sign-off bench, 39ac27d |
| worst hit response, workload | at most 10 cycles | 9 | sign-off bench, 39ac27d |
| the same, seeds 2 and 3 | as above | 1.984 and 1.978; 11 and 10 cycles | runs/miss_depth_sizing.rst |
| placed setup, slice, slow corner | within 50 ps of 1.0 ns (trial netlist) | -33.4 ps | runs/slice_third_placement.rst, 32e260d |
| placed setup, top, slow corner | within 50 ps of 1.0 ns (trial netlist) | -34.4 ps | runs/top_spine_overflow.rst, a578ac6 (24 miss entries) |
| top global-route overflow | none | 34,472 (121 and 81 at the arm cuts) | runs/top_spine_overflow.rst, a578ac6 |
| slice cells | about 26,000 (estimate) | 44,652 | synthesis at 32 miss entries |
| top own cells | about 16,000 (estimate) | 16,190 | runs/synthesis_chains.rst |
| placed instances in all | about 120,000 (estimate) | about 224,000 | 4 x 50,606 slice placed at 32e260d, plus 21,356 at the top placed at a578ac6 |
| scan chains | at most 350, within 5% | 28 x 343 per slice, 10 x 338 at the top | floorplan check |
| partition utilization | 56% | 53.4% placed, outline from 56% | runs/slice_third_placement.rst |
| top channels | at most 10 um | 9.99 um | doc/floorplan.rst |

Closed: the specification and interface notes; both Murphi models (no error, no deadlock); every unit of both levels in RTL; the testbench, whose twelve runs pass; sign-off's lock, design and bench checks at both levels; sign-off's mutant check (27 of 30 in the general draw, 16 of 20 in control) and coverage (99.85% of lines, 99.03% of branches) at commit 3038789; the flow through placement of both levels with scan stitched by placement; early sign-off of both levels.

Open, with their figures in `signoff/pending`:

- The top overflows in global routing in the spine, at the arm cuts and along the east-west arm. The arms stay 10 um wide; the fix has to narrow the broadcasts or move logic.
- The workload figures meet their limits at the default seed only, with little margin.
- Both levels miss setup at placement by about 34 ps.
- The slice is 1.7 times, and the placed engine 1.8 times, the size estimates, mostly in the miss queue, the codec and the configuration copies.
- Three mutants of the general draw survive: a March engine's compare after an abort, and two that only reorder transfers of returned records, which the specification leaves free.
- Clock trees, routing, GDS, sign-off in every mode, the scan shift and BIST simulations on the routed netlist, and the hand-off views.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model in Python, and the Murphi models of the record protocol and the slice pipeline |
| `tests/` | unit benches, the reference model's tests, generated vectors (`cases/`) |
| `constraints/` | constraints of both levels by mode |
| `flow/` | floorplan, pins, macros, power grid, scan swap and stitching, placement reports |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, verification, model checking, design review |
| `runs/` | run table and records |
| `tools/` | how the team's synthesis, layout, simulation and equivalence tools are called, their versions and steps |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 with pytest, and the team's tools that `tools/README.rst` lists. The Murphi models need Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design and bench at both levels, mutants, unit benches, reference model, the slice through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan check |
| `make unit` | unit benches |
| `make bench-verilator` | the top-level bench in Verilator, one line a run |
| `make model` | the Murphi models, outside CI |
| `make synth` | synthesis of both levels |
| `make report-place-slice`, `make report-place-top` | each level through placement, with its placed timing |
| `make arm-cuts` | the top's global-route overflow at the arm cuts |
