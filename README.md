# VOQ state cache and record codec

The block keeps the active virtual output queues of a chassis ingress traffic manager decompressed, and applies enqueue updates and credit grants to them at two updates per cycle. It serves 128K queues in four cache slices of 4 ways by 64 sets, fetches and writes back 64-bit compressed queue records over the record memory port, and packs them under eight programmable masks with parallel extract and deposit on butterfly networks. It is built in ASAP7 for 1.0 GHz at the slow corner, in two levels: `vqc_slice`, hardened and placed four times at the corners, and `vqc_top`, whose own logic and record buffers fill the cross-shaped spine between the slices.

![routed top: the four slices at the corners in green, the spine's cells in blue, the two record buffers in orange in the north arm](runs/vqc_top_routed.png)

## Status

**Release 1.0 is commit befdb6a.** `make signoff` on a fresh clone of it, with an empty build folder and 8 threads, gave SIGNOFF PASS on `vqc_slice` and on `vqc_top`, and the own checks, the gate-level simulations and the test hand-off passed (runs/release_signoff.rst). Every figure below comes from that run unless its row names another. The commits after it add this README, the release record and the run table's rows, and change no RTL, constraint or flow file.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `vqc_slice`, every mode at the slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable; setup +39.2 ps, hold +12.4 ps | release run, befdb6a |
| sign-off, `vqc_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable; setup +8.3 ps, hold +5.9 ps; 293.9 mW with the four slices | release run, befdb6a |
| flat timing over both levels, every mode, slow and fast | no negative slack | every mode passes at both corners: worst setup +25.7 ps and hold +2.5 ps at the slow corner, hold +10.5 ps at the fast one | release run (`make checks`), befdb6a |
| updates per cycle, workload | at least 1.98 | 1.9912 (sign-off bench); 1.9823 to 1.9952 over 40 seeds | release run; `make bench-figures` at befdb6a |
| misses per slice cycle, workload | at least 0.23 | 0.2488; 0.2472 to 0.2500 over 40 seeds | as above |
| worst hit response | at most 10 cycles | 8 (sign-off bench); 8 at every one of 40 seeds; 8 and 10 with a quarter and half of the grants missing | as above |
| fill response wait | at most 258 cycles from the fill's X (derived in the specification); no bound from the record's return, 320 cycles as the bench's limit | 101 from the return in the sign-off bench; from the fill's X 75 to 118 over 40 seeds (224 in `make bench-fill-bound`); from the return 98 to 231 | as above; runs/fill_store_sizing.rst |
| static IR drop, slice | 0.6% share of 3% | 0.414% VDD, 0.414% VSS (2.9 mV at the tag macros) | release run, befdb6a |
| static IR drop, top, with the slices' power | 1.8% share of 3% | 1.002% VDD, 1.335% VSS (7.0 and 9.3 mV at the return buffer), with each slice drawing its own run's 68.07 mW | release run, befdb6a |
| static IR drop, both levels at 1.25 times the workload's power | at most 3% per rail | 1.77% VDD, 2.19% VSS | release run (`make checks`) |
| partition utilization | 56%, outline fixed at RTL freeze | 56.4% routed at the frozen outline (cells, taps and macros over 16,611 um2); the fill response store, the pulls and the writeback lane added cells after RTL freeze | release run (`make checks`) |
| top channels | at most 10 um | 9.960 um north-south, 9.888 um east-west | release run (`make checks`) |
| SLVT share | at most 32% of cells | slice 6.5%, top 10.2%, engine 6.7% of 219,536 cells | release run (`make checks`) |
| hold buffers | under 10% of cell area in every mode | slice 1.05%, top 5.26% of cell area (all hold buffers; each mode counts fewer) | release run (`make checks`) |
| scan chains | at most 350 flops, within 5% of the longest | 32 chains a slice and 6 of the top's own, 312 to 315 flops, 1.0% apart; 39 lockup latches at every chain end and clock branch change | release run (`make checks`, `make handoff`) |
| scan shift, routed netlists | every chain | 32 slice chains of 314 to 315 flops, and all 134 chains at the top's ports, each shifting its pattern | release run (`make gate`) |
| BIST through the TAP, routed netlists | 34 macros within 20,000 cycles, each status read back | 34 macros tested, ports reopened 5,138 cycles after the start, 34 statuses read back; with a stuck cell in `u_slice2.u_tag.u_way1` that macro alone fails | release run (`make gate`) |
| unknown control outputs after reset, routed netlist | none | every control output known in 2,600 cycles after reset, idle and under traffic | release run (`make gate`) |
| port budgets, uncertainty, derates, driver and load | as the specification states | sign-off's sdc check passes at both levels (38 items each) | release run |
| clock skew over both levels | reported | 71.1 ps slow, 41.5 ps fast; slice clock pins within 0.3 ps of each other | `make clock-top CLOCK_STAGE=6_final` on the release's layout |
| top arms placed | at most 70% of an arm's rows, 60% of the spine | north arm 69.9%, spine 36.9% | `make arm-density` on the release's layout |
| top centre cuts before placement | at most 60% of usable tracks (289 north-south, 280 east-west) | north 271, south 275, west 243, east 251 | runs/top_north_arm_route.rst |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 96.7% and 90%; top 93.3% and 85% | release run, befdb6a |
| coverage | 90% of lines and branches | passes at both levels | release run |
| placed instances | about 120,000 (estimate) | 228,390 with taps (4 x 53,464 + 14,534), macros apart; 34 macros | release run (`make checks`) |
| cells of the slice and of the top | about 26,000 and 16,000 (estimates) | 46,239 and 9,150 synthesized | release run |

Closed: the amended specification and its reviews (doc/design_review.rst, rows 1 to 39); the RTL of both levels with its unit benches, the reference model and the three Murphi models; the self-checking testbench with its 40-seed workload; both layouts, routed clean at the frozen outline; sign-off of both levels in every mode at both corners; the own checks; scan shift, BIST through the TAP and the unknown-output run on the routed netlists; the hand-off views and the test hand-off files.

Open, or weak, with its figure:

- The design is larger than the requirements' estimates: 46,239 cells a slice and 228,390 placed instances against about 26,000 and 120,000. The miss queue at `MISS_DEPTH` 32, the codec and the configuration copies dominate. The estimates are no bars, and no function was cut.
- The kit's SRAM macros have a typical view only and no layout, so every figure of a path through a macro, and every power and IR figure, is an estimate (doc/integration.rst, section "Estimates").
- Sign-off's DRC runs on a sample of windows, 36 of the slice's 176 and 146 of the top's 726. The top's sample found a via fault in the slice's grid that the slice's own sample had missed (runs/release_trial.rst); the other windows are unchecked.
- The RTL check proves 31,114 of the slice's 31,117 compare points; 3 prefix counts of the decompressor rest on 20,000 random cycles.
- The wait of a fill response after its record's return has no derived bound; 320 cycles is the bench's limit.
- Mutants that survive: slice 29, 95 and 103, each shown invisible at the slice's ports (runs/signoff_function.rst); top 1, 10, 91, 97 and 106, each argued unreachable from reset or a freedom of the interface without a test that shows it (runs/signoff_function.rst).
- The sign-off bench plants a stuck cell in every tag macro model for one BIST run; the state and record buffer macros' faults are covered by the BIST unit bench and, for one cell of one tag macro, by `make gate`.
- Hold margins are thin at the record port: +5.9 ps at the fast corner from `rm_rdata_tag` to the return buffer's write address, and +2.5 ps in flat timing at the slow corner.
- Flat timing runs in OpenSTA, not in the layout tool, whose timer read one slice path 67 ps slower than sign-off's (tools/README.rst).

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
| `make model` | the Murphi models, outside CI |
| `make synth` | synthesis of both levels |
| `make arm-budget`, `make arm-density` | the top's centre cut counts by net class before placement, and its arms' placed density |
| `make clock-top CLOCK_STAGE=6_final` | clock arrival over both levels at both corners |
| `make power-top` | the top's bump points against its grid |
| `make checks` | the own checks on the routed levels: chains, utilization, channels, SLVT share, hold buffers, instances, flat timing, IR drop shares |
| `make gate` | scan shift, BIST through the TAP and unknown outputs on the routed netlists |
| `make pictures` | the routed slice and top as pictures in runs/ |
