# VOQ state cache and record codec

The block keeps the active virtual output queues of a chassis ingress traffic manager decompressed, and applies enqueue updates and credit grants to them at two updates per cycle. It serves 128K queues in four cache slices of 4 ways by 64 sets, fetches and writes back 64-bit compressed queue records over the record memory port, and packs them under eight programmable masks with parallel extract and deposit on butterfly networks. It is built in ASAP7 for 1.0 GHz at the slow corner, in two levels: `vqc_slice`, hardened and placed four times, and `vqc_top`, whose own logic and record buffers fill the spine between the slices.

![routed top](runs/vqc_top_routed.png)

## Status

**Not signed off.** The slice passes sign-off; the top does not route. RTL is frozen at 95793ff, and the outlines that 56% gives at that netlist are in `doc/spec.rst` (slice 158.976 x 104.490 um, top 327.942 x 218.970 um). Both levels have been taken to GDS and through a whole sign-off run at the frozen RTL: `vqc_slice` gives SIGNOFF PASS, and `vqc_top` routes only with congestion allowed, so its layout has open nets and its timing checks cannot run.

| target | limit | measured | run, commit |
|---|---|---|---|
| updates per cycle, workload | at least 1.98 | 1.9863 (sign-off bench); 1.968 to 2.000 over 40 seeds | runs/slice_signoff.rst, runs/workload_margin.rst |
| misses per slice cycle, workload | at least 0.23 | 0.2461 | runs/slice_signoff.rst |
| worst hit response, workload | at most 10 cycles | 8, at every one of 40 seeds | runs/workload_margin.rst, bd8511c |
| slice sign-off, every mode, slow and fast | SIGNOFF PASS | SIGNOFF PASS: setup +29.5 ps, hold +13.0 ps | runs/slice_signoff.rst, 6496cb8 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: function checks pass; no timing, since its layout has open nets | runs/top_first_route.rst, 436323f |
| top global-route overflow | none | 95,993; 332,886 router violations, 2,552 nets open | runs/top_first_route.rst (second pass), 436323f |
| static IR drop, slice | at most 0.6% (its share of 3%) | 0.45% on both rails | runs/slice_power_grid.rst |
| static IR drop, top | at most 1.8% (its share) | not measured by sign-off; 2.87% VDD, 3.82% VSS from the top's own cells by the flow's analysis | runs/top_first_route.rst |
| partition utilization | 56% | 54.5% routed (our count), 54.8% (sign-off's) | runs/slice_power_grid.rst |
| top channels | at most 10 um | 9.99 um, all four | `make checks`, 436323f |
| SLVT share | at most 32% | slice 3.4%, top 26.7%, engine 6.4% | `make checks`, 436323f |
| hold buffers | under 10% of cell area in every mode | slice 1.00%, top 1.13% (every mode at most these) | `make checks`, 436323f |
| scan chains | at most 350, within 5% | 28 x 346 to 347 per slice, 13 x 346 to 347 at the top, 0.3% apart | `make checks` (chain report), 436323f |
| scan shift, routed netlists | every chain | 28 chains of the slice, 125 through the top's ports | `make gate`, 436323f |
| BIST through the TAP, routed netlists | 34 macros within 20,000 cycles | 34 read back, ports reopened after 2,576 cycles; a stuck cell reported in its macro | `make gate`, 436323f |
| control outputs known after reset | none unknown | none in 2,600 cycles, RTL and top netlist | `make gate`, 436323f |
| coverage | 90% of lines and branches | 99.71% of lines, 99.30% of branches | runs/slice_signoff.rst |
| mutants | 85% general, 70% control | 28 of 30, 18 of 20 (slice draw) | runs/signoff_function.rst |
| slice cells | about 26,000 (estimate) | 43,548 synthesized, 48,625 placed | runs/slice_signoff.rst |
| placed instances in all | about 120,000 (estimate) | 231,870 (4 x 50,401 + 30,266 with taps) | `make checks`, 436323f |

Closed: the specification and interface notes; both Murphi models; the RTL of both levels, frozen at 95793ff; the testbench, whose twelve runs pass on RTL and on the slice's synthesized and routed netlists from random and all-ones starts; the slice from RTL to GDS, its ECO and hand-off views (LEF, Liberty per corner, netlist, SPEF per corner), signed off; the scan shift, BIST and unknown-output simulations on the routed netlists of both levels; the project's own checks of chains, utilization, channels, SLVT share, hold buffers and instances.

Open, with their figures in `signoff/pending`:

- The top does not route. The four slices' update, response and record pins sit beside the centre square, so 484 and 582 nets must cross its two ends against 482 tracks, and the top's own logic fills 80% of the spine. The first pass routed with congestion allowed, and its layout has open nets, so sign-off cannot read its parasitics and none of the top's timing checks runs. The fix changes the architecture (the slices' update and response pins on their edges facing the east-west arm, or the response queues split by slice pair) and needs a review first.
- The top's crossing check: each reset synchronizer's test bypass was built with a term that keeps the raw reset's timing arc when test mode is held low.
- The top's static drop from its own cells is over its share before the slices are counted.
- One workload seed of 40 gives 1.968 updates a cycle.
- Flat timing across both levels waits for a routed top.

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
| `bash .ci/run` | the landing checks: lock, design and bench at both levels, mutants, coverage, unit benches, reference model, the slice through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan check |
| `make signoff` | both levels from RTL to GDS and hand-off files, sign-off of the slice and then the top, the own checks and the gate-level simulations |
| `make unit` | unit benches |
| `make bench-verilator` | the top-level bench in Verilator, one line a run |
| `make model` | the Murphi models, outside CI |
| `make synth` | synthesis of both levels |
| `make views-slice` | the slice from synthesis through its tree, routing, ECO and final stage to its DEF, netlist, SPEF, LEF and Liberty per corner |
| `make handoff-top` | the top from synthesis to GDS, DEF, netlist and SPEF per corner, on the slice's views |
| `make report-place-slice`, `make report-place-top` | each level through placement, with its placed timing |
| `make arm-cuts` | the top's global-route overflow at the arm cuts |
| `make clock-top`, `make power-top` | clock arrival over both levels, and the top's bump points against its grid |
| `make checks`, 436323f | the own checks on the routed levels: chains, utilization, channels, SLVT share, hold buffers, instances, flat timing, IR drop shares |
| `make gate`, 436323f | scan shift, BIST through the TAP and unknown outputs on the routed netlists |
| `make pictures` | the routed slice and top as pictures in runs/ |
