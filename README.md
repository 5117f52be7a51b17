# VOQ state cache and record codec

The block keeps the active virtual output queues of a chassis ingress traffic manager decompressed, and applies enqueue updates and credit grants to them at two updates per cycle. It serves 128K queues in four cache slices of 4 ways by 64 sets, fetches and writes back 64-bit compressed queue records over the record memory port, and packs them under eight programmable masks with parallel extract and deposit on butterfly networks. It is built in ASAP7 for 1.0 GHz at the slow corner, in two levels: `vqc_slice`, hardened and placed four times at the corners, and `vqc_top`, whose own logic and record buffers fill the cross-shaped spine between the slices.

![routed top: the four slices at the corners in green, the spine's cells in blue, the two record buffers in orange in the north arm](runs/vqc_top_routed.png)

## Status

**Figures of commits 4a98e94 and d754fcf.** `make signoff` ran as one command on a fresh clone of 4a98e94 with an empty build folder and 6 threads, with the locked limits compared, and finished with no failed step in 83 minutes: SIGNOFF PASS on `vqc_slice` and on `vqc_top`, every own check, the gate-level simulations and the test hand-off (runs/count_limit_layout.rst). Commit d754fcf then changed the testbench only, with directed replacement orders in every set, and sign-off's bench, coverage and mutant checks ran again on a fresh clone of it at both levels (`signoff run --only bench,coverage,mutants`), all passing; the mutant and coverage rows come from that run. Later commits change documents only. Release 1.0 (commit befdb6a) is the previous signed-off release. Since then the miss queue, the fill response store and the egress hold updates at a merge limit instead of clamping counts at 255, replacement is least recently used, a mask or base write survives a configuration reset whole, the bumps form one 50 um array, `pkt_count` holds at its largest value so that merged enqueues give the same head as enqueues applied one at a time, both record buffers take their clock two tree levels above the leaves, and the layout pads the update ports' hold for flat timing. The throughput and hit latency miss 1.98 updates a cycle at every load and the 10-cycle hit bound wherever grants miss; the limits that hold for any traffic are derived in the interface note, with the lowest figures measured for each load beside them (below). Every figure comes from those runs unless its row names another.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `vqc_slice`, every mode at the slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; setup +28.8 ps, hold +12.4 ps; 68.25 mW | 4a98e94 |
| sign-off, `vqc_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable; setup +19.3 ps, hold +13.9 ps; 294.6 mW with the four slices | 4a98e94 |
| flat timing over both levels, every mode, slow and fast | no negative slack | every mode passes at both corners: worst setup +22.3 ps and hold +13.3 ps at the slow corner, hold +12.8 ps at the fast one | 4a98e94 (`make checks`) |
| updates per cycle, the workload (every miss from an enqueue, misses in turn) | at least 1.98 | 1.9932 (sign-off bench); 1.9795 to 1.9940 over 40 seeds, **below 1.98 at seed 4** | sign-off run; `make bench-figures` at 500a7e2, the same figures again on the RTL of f90ef58 |
| updates per cycle under the rest of the requirement's condition | at least 1.98 | **missed**: for any traffic, at least 0.5 with no grant misses, and no floor derived with grant misses; no load has a floor above 1.0, since its hits may all go to one slice (at most 1 + m/2 with m misses a cycle in turn) (interface note, "Throughput and hit latency"). Lowest measured over 600 runs of each load: 1.976 and 1.938 with no grant misses (misses in turn and at random slices), 1.890 and 1.803 with a quarter of the misses from grants, 1.030 and 1.130 with half, 1.000 and 1.020 with three quarters, 0.995 and 0.924 with all | derived; `make bench-conditions` at 500a7e2 |
| misses per slice cycle, workload | at least 0.23 | 0.2498; 0.2467 to 0.2500 over 40 seeds | as the workload |
| worst hit response | at most 10 cycles | 8 for any traffic with no grant misses (derived), and 8 in the workload at every seed; **missed with grant misses**: no ceiling derived, and measured up to 13 and 17 with a quarter of the misses from grants (in turn and at random slices), 22 and 32 with half, 21 and 31 with three quarters, 19 and 33 with all | derived; `make bench-figures`, `make bench-conditions` at 500a7e2 |
| fill response wait | at most 258 cycles from the fill's X (derived in the specification); no bound from the record's return, 320 cycles as the bench's limit | 113 from the return in the sign-off bench; from the return 97 to 231 over 40 seeds; under the loads of `make bench-conditions` at most 131 from X and **369 from the return, over 320 in 11 of 6,000 runs** | as the workload; `make bench-conditions` at 500a7e2 |
| static IR drop, slice | 0.6% share of 3% | 0.414% VDD, 0.414% VSS (2.9 mV at the tag macros) | 4a98e94 |
| static IR drop, top, with the slices' power, one 50 um bump array for both rails | 1.8% share of 3% | 1.318% VDD, 1.383% VSS (9.22 and 9.68 mV at the record buffers), with each slice drawing its own run's 68.25 mW | 4a98e94 |
| static IR drop, both levels at 1.25 times the workload's power | at most 3% per rail | 2.16% VDD, 2.25% VSS | 4a98e94 (`make checks`) |
| partition utilization | 56%, outline fixed at RTL freeze | 55.7% placed and 56.9% routed at the frozen outline (cells, taps and macros over 16,611 um2) | 4a98e94 (`make checks`; placed: CI floorplan check at d754fcf) |
| top channels | at most 10 um | 9.960 um north-south, 9.888 um east-west | 4a98e94 (`make checks`) |
| SLVT share | at most 32% of cells | slice 3.8%, top 10.3%, engine 4.1% of 217,699 cells | 4a98e94 (`make checks`) |
| hold buffers | under 10% of cell area in every mode | slice 1.05%, top 2.78% of cell area (all hold buffers; each mode counts fewer) | 4a98e94 (`make checks`) |
| scan chains | at most 350 flops, within 5% of the longest | 32 chains a slice and 6 of the top's own, 312 to 322 flops, 3.1% apart; 39 lockup latches at every chain end and clock branch change | 4a98e94 (`make checks`, `make handoff`) |
| scan shift, routed netlists | every chain | 32 slice chains of 321 to 322 flops, and all 134 chains at the top's ports, each shifting its pattern | 4a98e94 (`make gate`) |
| BIST through the TAP, routed netlists | 34 macros within 20,000 cycles, each status read back | 34 macros tested, ports reopened 5,138 cycles after the start, 34 statuses read back; with a stuck cell in `u_slice2.u_tag.u_way1` that macro alone fails | 4a98e94 (`make gate`) |
| unknown control outputs after reset, routed netlist | none | every control output known in 2,600 cycles after reset, idle and under traffic | 4a98e94 (`make gate`) |
| port budgets, uncertainty, derates, driver and load | as the specification states | sign-off's sdc check passes at both levels (38 items each) | 4a98e94 |
| top arms placed | at most 70% of an arm's rows, 60% of the spine | north arm 68.6%, spine 36.7% (budget before placement) | `make arm-budget` at b38dfa1 |
| top centre cuts before placement | at most 60% of usable tracks (288 north-south, 277 east-west) | north 269, south 274, west 247, east 252 | `make arm-budget` at b38dfa1 |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 100% and 90%; top 93.3% and 85% | d754fcf |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.7% | d754fcf |
| placed instances | about 120,000 (estimate) | 226,553 with taps, macros apart; 34 macros | 4a98e94 (`make checks`) |
| cells of the slice and of the top | about 26,000 and 16,000 (estimates) | 46,050 and 9,158 synthesized | 4a98e94 |

Closed: the amended specification and its reviews (doc/design_review.rst, rows 1 to 46); the RTL of both levels with its unit benches, the reference model and the three Murphi models; the self-checking testbench with its 40-seed workload and its workload conditions; both layouts, routed clean at the frozen outline; sign-off of both levels in every mode at both corners; the own checks; scan shift, BIST through the TAP and the unknown-output run on the routed netlists; the hand-off views and the test hand-off files.

Open, or weak, with its figure (the first two and the fill wait from the return stand in signoff/pending):

- Throughput under the requirement's whole condition: 1.98 updates a cycle is missed. For any traffic we can state only at least 0.5 updates a cycle with no grant misses, and no floor with grant misses; no load has a floor above 1.0, since its hits may all go to one slice. Measured, 1.98 is missed at every load at some seed, and even the workload gives 1.9795 at seed 4 of 40; with half or more of the misses from grants the engine falls to about one update a cycle. Grant misses fill the slices' four-entry fill response stores, whose waiting fills hold returned records and miss entries, and misses at random slices use up one slice's entries and writeback room (runs/workload_conditions.rst, runs/workload_floors.rst). Trials with 8 store entries and 16 enqueue entries a slice reached 1.98 at more seeds but not under every load, and would take the slice past its frozen outline.
- Hit latency with grant misses: no ceiling is derived, and the runs measured up to 13 to 33 cycles by load, since credits of a slice whose miss entries are all held by waiting fills wait at L. With no grant misses every hit takes 8 cycles, for any traffic.
- The design is larger than the requirements' estimates: 46,050 cells a slice and 226,553 placed instances against about 26,000 and 120,000. The miss queue at `MISS_DEPTH` 32, the codec and the configuration copies dominate. The estimates are no bars, and no function was cut.
- The kit's SRAM macros have a typical view only and no layout, so every figure of a path through a macro, and every power and IR figure, is an estimate (doc/integration.rst, section "Estimates").
- Sign-off's DRC runs on a sample of windows, 36 of the slice's 176 and 146 of the top's 726; the other windows are unchecked.
- The wait of a fill response after its record's return has no derived bound; 320 cycles is the bench's limit, which the sign-off bench's runs meet and 11 of the 6,000 runs of `make bench-conditions` break (369 cycles at most).
- Mutants that survive: slice 95 and 103, and top 1, 11, 91, 96 and 106, each argued in runs/signoff_function.rst. The top's mutant 9, in the age matrix of one set of one slice, survived the full run at 4a98e94 and is caught at d754fcf by the directed replacement orders in every set, which `scripts/lru_steps.py` checks against every wrong comparator of a touch on a model of the matrix.
- The sign-off bench plants a stuck cell in every tag macro model for one BIST run; the state and record buffer macros' faults are covered by the BIST unit bench and, for one cell of one tag macro, by `make gate`.
- Flat timing takes the port budgets from the mean clock arrival of every register, the slices' included, which at the slow corner sits below the top's own registers; the update ports' hold is padded in the layout for it, and flat hold is +13.3 ps at the slow corner and +12.8 ps at the fast one (runs/count_limit_layout.rst). Flat timing runs in OpenSTA, not in the layout tool, whose timer read one slice path 67 ps slower than sign-off's (tools/README.rst).
- Both record buffers are clocked two register tree levels early so that the north arm's port room routes: about 273 nets cross its lower edge on 273 vertical tracks, and global routing passes with free tracks on every edge (runs/count_limit_layout.rst). The margin there is small and moves with the netlist.

## Hand-off

| view | file | make target |
|---|---|---|
| slice GDS, DEF, netlist | `build/flow/vqc_slice/results/asap7/vqc_slice/eco/6_final.gds`, `build/flow/vqc_slice/final/vqc_slice.def`, `vqc_slice.v` | `make handoff-slice` |
| slice LEF and Liberty (slow, typical, fast) | `build/flow/vqc_slice/views/vqc_slice.lef`, `vqc_slice_{slow,typical,fast}.lib` | `make views-slice` |
| slice SPEF per corner | `build/flow/vqc_slice/final/vqc_slice_{slow,typical,fast}.spef` | `make handoff-slice` |
| top GDS (slices merged), DEF, netlist | `build/flow/vqc_top/results/asap7/vqc_top/base/6_final.gds`, `build/flow/vqc_top/final/vqc_top.def`, `vqc_top.v` | `make handoff-top` |
| top LEF and Liberty (slow, typical, fast) | `build/flow/vqc_top/views/vqc_top.lef`, `vqc_top_{slow,typical,fast}.lib` | `make views-top` |
| top SPEF per corner | `build/flow/vqc_top/final/vqc_top_{slow,typical,fast}.spef` | `make handoff-top` |
| SDC of every mode, both levels | `build/handoff/sdc/vqc_{slice,top}_{func,shift,capture,mbist}.sdc` | `make handoff-sdc` |
| chain report, chain order, TAP description (BSDL-style and table) | `build/handoff/chain_report.txt`, `vqc_top_scan_chains.txt`, `vqc_top.bsdl`, `vqc_top_tap.txt` | `make handoff` |

The chip-level view of the block is in doc/integration.rst and the test team's in doc/test_handoff.rst. The committed chain report (runs/chain_report.txt) is written by `make handoff-record`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and the gate-level benches |
| `model/` | the reference model in Python, and the Murphi models of the record protocol, the slice pipeline and the fill responses |
| `tests/` | unit benches, the reference model's tests, the checks' bad inputs (`cases/`) |
| `constraints/` | constraints of both levels by mode |
| `flow/` | floorplan, pins, macros, power grid, scan swap and stitching, clock tree, repair and ECO hooks of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks and hand-off generators |
| `doc/` | specification, interface, floorplan, verification, model checking, design review, integration, test hand-off |
| `runs/` | run table, sign-off figures and run records |
| `tools/` | how the team's synthesis, layout, simulation and equivalence tools are called, their versions and steps |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, KLayout's Python module, Python 3 with pytest, and the team's tools that `tools/README.rst` lists. The Murphi models need Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design and bench at both levels, mutants, coverage, unit benches, reference model, the slice through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan check |
| `make signoff` | both levels from RTL to GDS and their hand-off views, sign-off of the slice and then the top, the own checks, the gate-level simulations and the test hand-off |
| `make unit` | unit benches |
| `make bench-verilator` | the top-level bench in Verilator, one line a run |
| `make bench-figures` | the workload at 40 seeds and with a quarter and half of the grants missing, one row a run |
| `make bench-conditions` | both miss workloads at every share of misses from grants, misses in turn and at random, three miss rates and 100 seeds, with the lowest figures by load |
| `make model` | the Murphi models, outside CI |
| `make synth` | synthesis of both levels |
| `make arm-budget`, `make arm-density` | the top's centre cut counts by net class before placement, and its arms' placed density |
| `make clock-top CLOCK_STAGE=6_final` | clock arrival over both levels at both corners |
| `make power-top` | the top's bump points against its grid |
| `make checks` | the own checks on the routed levels: chains, utilization, channels, SLVT share, hold buffers, instances, flat timing, IR drop shares |
| `make gate` | scan shift, BIST through the TAP and unknown outputs on the routed netlists |
| `make pictures` | the routed slice and top as pictures in runs/ |
