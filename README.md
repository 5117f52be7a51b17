# VOQ state cache and record codec

The block keeps the active virtual output queues of a chassis ingress traffic manager decompressed, and applies enqueue updates and credit grants to them at two updates per cycle. It serves 128K queues in four cache slices of 4 ways by 64 sets, fetches and writes back 64-bit compressed queue records over the record memory port, and packs them under eight programmable masks with parallel extract and deposit on butterfly networks. It is built in ASAP7 for 1.0 GHz at the slow corner, in two levels: `vqc_slice`, hardened and placed four times, and `vqc_top`, whose own logic and record buffers fill the spine between the slices.

![top after detailed routing, with 316 router violations left](runs/vqc_top_routed.png)

## Status

**Not signed off.** Neither level passes sign-off at the RTL of this pass. The figures below come from commit 60d1ebb for the slice and from the top's scratch runs named in each row; the last commit of the pass adds documents, the pending list and a layout tool setting, and CI passed on a fresh clone of 6414dda.

This pass changed the architecture so that the top can route, after two outside reviews of the change (doc/design_review.rst, rows 13 to 39). Fill responses wait in the slice that made them and are taken over there or at the top's fill registers; the record port is split into a front end per slice pair and a core beside the buffers, and slices pull their returned records; each slice's ports stand on its two inner edges; the top's chains are walked arm by arm; the outline stays as frozen at RTL freeze (95793ff). The top's four centre cuts now carry 271 to 300 nets with no overflow, its global route finishes, and detailed routing stops at 316 violations where the slices' record pins meet the arms, with five scan outputs left unconnected.

| target | limit | measured | run, commit |
|---|---|---|---|
| updates per cycle, workload | at least 1.98 at every seed | 1.9912 (sign-off bench); 1.9823 to 1.9952 over 40 seeds | slice sign-off run, 60d1ebb; `make bench-figures` at e898578 (doc/verification.rst) |
| misses per slice cycle, workload | at least 0.23 | 0.2488; 0.2472 to 0.2500 over 40 seeds | as above |
| worst hit response | at most 10 cycles | 8 at every seed; 8 and 10 with a quarter and half of the grants missing | as above |
| fill response wait | at most 258 cycles from the fill's X (derived in the specification's Fill responses section); from the record's return no bound, 320 cycles as the bench's limit | from X: 75 to 118 over 40 seeds, 224 in the directed case; from the return: 101 (sign-off bench), 98 to 231 over 40 seeds, 236 with a quarter of grants missing | `make bench-figures`, `make bench-fill-bound`; runs/fill_store_sizing.rst |
| slice sign-off, every mode, slow and fast | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, ir and rtl fail; setup +55.2 ps, hold +12.8 ps over every mode and corner; 67.9 mW | runs/slice_second_signoff.rst, 60d1ebb |
| top sign-off | SIGNOFF PASS | not run at this RTL: no clean routed top | signoff/pending |
| top centre cuts, before placement | at most 60% of usable tracks (289 N-S, 280 E-W) | north 271, south 275, west 243, east 251 | runs/top_north_arm_route.rst |
| top arm rows, placed | at most 70% of an arm, 60% of the spine | north arm 69.9%, spine 36.6% | runs/top_bist_band_route.rst (run `top_bist_band_front`) |
| top global route | no overflow | finishes; none at the centre cuts; 1,079 tracks over the adjusted capacity after repair, none short of a real track | runs/top_bist_band_route.rst, e4897d4 |
| top detailed route | no violation, no open net | 316 violations, 5 scan outputs unconnected | runs/top_bist_band_route.rst, e4897d4 |
| static IR drop, slice | at most 0.6% (its share of 3%) | 1.12% VDD, 1.08% VSS, at the tag macros on the west edge | slice sign-off run, 60d1ebb |
| static IR drop, top | at most 1.8% (its share) | 1.50% VDD, 1.77% VSS by the flow's own analysis of the rebuilt grid on the first pass's placement with the slices' power loaded; not by sign-off | runs/top_power_grid.rst |
| partition utilization | 56%, outline fixed at RTL freeze | 56.1% routed at the frozen outline (55.1% placed); the fill response store, the pulls and the whole-record writeback lane added 276 um2 of cells after RTL freeze | scripts/check_floorplan.py, 60d1ebb |
| top channels | at most 10 um | 9.99 um planned; 9.96 and 9.89 um with the slices moved onto the top's tracks | runs/top_bist_band_route.rst |
| scan chains | at most 350, within 5% | slice 32 x 314 to 315, top 6 x 312 to 313 | `make gate-scan-slice`, 60d1ebb; runs/top_chain_plan.rst |
| scan shift, routed slice | every chain | 32 chains shift their pattern | `make gate-scan-slice`, 60d1ebb |
| BIST through the TAP | 34 macros within 20,000 cycles | about 5,130 cycles in the RTL bench; not rerun on routed netlists at this RTL | `test=mbist` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels (slice sign-off run; CI at 6414dda) | as named |
| slice cells | about 26,000 (estimate) | 46,247 synthesized, 10,062 flops | synthesis at 6d4126e |

Closed in this pass: the amended specification and its two reviews, with every finding answered in the review table; the fill response and record port RTL of both levels with their unit benches; three Murphi models (record protocol, slice pipeline, fill responses); the testbench's new cases (take-over sweeps, fill timing, configuration reset in mid-traffic, the drain after a core reset) and the 40-seed workload; the slice's two-edge floorplan routed with setup and hold met in every mode; the top's cut and density budgets; the test hand-off generators (chain report, chain order, TAP description) and the integration note.

Open, with their figures in `signoff/pending`:

- The top does not route clean: 316 violations remain where the slices' record pins meet the arms, and the north arm's rows fill to 85% once the flow's hold buffers are in. None of the top's sign-off checks can run until it routes.
- The slice's static drop is 1.1% against its 0.6% share at the tag macros, which the second floorplan moved to the west edge, away from the grid's feeds.
- Sign-off's RTL check of the slice pairs the fill response store's age matrix wrongly: the RTL declares it as an unpacked square array and the netlist names its bits in another order, so 349 registers downstream are reported as different. CI's equivalence proof of the placed slice against the RTL passes, and the gate-level runs pass. Declaring the matrix as a packed array, or one flop a pair, is the fix.
- The wait of a fill response after its record's return has no derived bound; it needs a limit on a slice's backlog of returned records, which the interface does not state.
- The top's reset bypass fix (a kit AND-OR cell in a wrapper) and its 41 unread inputs have not been through sign-off on a final netlist.
- Flat timing across both levels and the sum of the IR shares wait for a routed top.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model in Python, and the Murphi models of the record protocol, the slice pipeline and the fill responses |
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
| `make arm-cuts` | the top's nets and overflow at the centre cuts after global route |
| `make clock-top`, `make power-top` | clock arrival over both levels, and the top's bump points against its grid |
| `make checks` | the own checks on the routed levels: chains, utilization, channels, SLVT share, hold buffers, instances, flat timing, IR drop shares |
| `make gate` | scan shift, BIST through the TAP and unknown outputs on the routed netlists |
| `make handoff` | chain report, chain order files and the TAP description for the test team, from the routed netlists |
| `make bench-figures` | the workload at 40 seeds and with a quarter and half of the grants missing, one row a run |
| `make arm-budget`, `make arm-density` | the top's centre cut counts by net class before placement, and its arms' placed density |
| `make pictures` | the routed slice and top as pictures in runs/ |
