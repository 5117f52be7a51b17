Top from placement to GDS, first pass
=====================================

We took the top from placement through its clock tree, global and detailed routing, fill and
the final stage to GDS, with its DEF, netlist and SPEF per corner, by the make targets
``cts-top``, ``grt-top``, ``route-top``, ``final-top`` and ``handoff-top``. The run is
``top_first_route``, on the top RTL of commit 95793ff, the views of the routed slice with its
state macros turned over (commit 362c829) and the flow of this record's commit, at 6 threads.
The narrower egress queues and update lanes had not landed, so the centre cuts still overflow,
and this pass routes with congestion allowed and 10 detailed routing iterations at most, to
reach GDS and sign-off and to count what is left.

Clock tree
----------

The tree is built as the floorplan plans it, by our hook before the tree builder
(``flow/vqc_top/clock_tree.tcl``).

- ``clk`` enters on M7 at the free track nearest the north-south arm's centre line. A trunk
  buffer halfway up the south arm and a branch buffer at the centre of the cross carry it there
  (BUFx12, double width and spacing).
- Four BUFx4 buffers beside the branch point drive the four slices' clock pins, one each, so
  the four branches have one cell and one length. Their arrival differs by 2.2 ps (slow).
- The AXI clock gate stands in the south arm, level with its registers, on a branch of its own.
- Everything else on the branch point hangs on one root buffer. The tree builder works only
  below that root, the gate's output and ``tck``, with 30 ps of skew allowed.
- The record buffers' clock pins leave the clock for the build and join the register tree after
  it, each on a BUFx12f held at the row site next to its pins.

The register root and the AXI branch are then delayed in steps of a BUFx2 each
(``flow/vqc_top/clock_balance.tcl``), until the top's registers meet the slices' registers at
the slow corner, taken as each slice pin's arrival plus the middle of its view's shortest and
longest clock tree paths, and the AXI registers meet the core registers. The first version
delayed whichever side was behind and swung 12 ps either way around the target, adding 17
stages (about 170 ps) before it stopped; steps now go one way only and stop before a step that
would leave a larger gap than it closes.

Results by stage
----------------

Setup and hold are the flow's own figures from the flow constraints: placement estimates with
ideal clocks after placement, placement estimates with the built tree after the tree, global
route estimates after global routing, and our own extraction of the routed top (kept despite its
faults) after the final stage.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS, ps
     - slow hold, ps
     - fast setup / hold, ps
     - overflow (tracks)
   * - placement (ideal clocks)
     - -103.9 / -3,407.5
     - -10.0
     -
     -
   * - clock tree
     - +23.0 / 0
     - +23.6
     - +78.3 / +7.7
     -
   * - global route
     - -472.4 / -496,400.9
     - +12.5
     - -43.5 / -21.3
     - 97,934
   * - final (extracted)
     - -199.7 / -126,330.1
     - -31.8
     - +62.3 / -19.0
     - -

The typical corner after the final stage is +10.5 ps setup and -23.0 ps hold. The tree and
global routing added 1,075 hold buffers (919 of them are in the final netlist) and repair at
global routing 2,460 buffers in 1,443 nets. The placed top has 27,449 cells on 3,890.4 um2.

Global routing reports 30% of the die over what detailed routing can fill, up to 2,049% near
(168.7, 115.1) um, the centre square. The detailed router stopped after its first pass
(DRT-9976) with 393,864 violations and 35,588 wiring faults, and left nets open.

.. code-block:: text

   router violations 393864
     Short 208721
     Lef58EolKeepOut 73218
     DeadEnd 33089
     Cut Spacing 26783
     Lef58SpacingEndOfLine 22811
     Metal Spacing 11761
     Cut Short 8602
     Corner Spacing 6346
     Open 2498
     Min Area 35
   wiring faults 35588

Clock arrival at both levels
----------------------------

``make clock-top`` (``flow/vqc_top/clock_report.tcl``) times each corner in a session of its
own and reads the slices' registers as each clock pin's arrival plus the shortest and longest
clock tree paths of that corner's view. Sign-off's own figures count the top's registers alone.

.. list-table::
   :header-rows: 1

   * - arrival, ps
     - after the tree, slow
     - after the tree, fast
     - routed, slow
     - routed, fast
   * - top registers on core_clk (min / mean / max)
     - 442.2 / 447.3 / 465.2
     - 223.9 / 230.4 / 240.0
     - 500.3 / 531.1 / 566.4
     - 247.9 / 271.9 / 290.6
   * - AXI registers (mean)
     - 447.0
     - 226.3
     - 466.9
     - 231.8
   * - record buffers' clock pins
     - 470.4 to 470.5
     - 242.3 to 242.8
     - 524.3 to 543.6
     - 266.0 to 280.1
   * - slice clock pins
     - 199.0 to 201.2
     - 99.0 to 100.2
     - 235.0 to 242.0
     - 116.3 to 121.2
   * - slice registers (view)
     - 424.4 to 479.6
     - 225.1 to 255.6
     - 456.7 to 518.3
     - 241.4 to 277.8
   * - core_clk skew over both levels
     - 55.2
     - 31.7
     - 109.7
     - 49.2
   * - top mean less the slices' middle
     - -4.6
     - -10.0
     - +41.9
     - +11.1

After the tree the top's registers sit inside the slices' own spread, and the skew over both
levels is the slice's. On the routed top, clock wires detoured through the overflowing spine,
which spread the top's registers over 66 ps and put them 42 ps after the slices at the slow
corner.

Power grid
----------

M8 and M9 carry a VDD and VSS strap pair every 25 um, out to the die's edges, the pairs centred
under the bump columns. The bumps stand at 50 um, VSS 25 um off VDD both ways: 35 VDD and 24
VSS bumps inside the die. Sign-off gets, under ``[power]``, points 2 um apart along the M9
strap of each bump's rail under its 16 um pad (315 and 216 points); ``make power-top`` writes
the same points from the routed grid and fails if the configuration differs (seen to fail with
one point moved by 0.1 um). On the routed top it found both rails in one piece and, with the
bumps as sources, a worst static drop of 20.08 mV (2.87%) on VDD and 26.72 mV (3.82%) on VSS, at
51.5 mW of vectorless power of the top's own cells and record buffers, without the slices. That
is over the top's 1.8% share already; the worst points are the record buffers and the cells
beside them.

Sign-off
--------

``signoff run signoff/vqc_top.toml --only slack,electrical`` on the routed top:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 105 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 294300, syntax error
   ERROR electrical   0 of 1 items passed, 105 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 294300, syntax error
   SIGNOFF FAIL vqc_top (not signed off): 0 passed; failed: slack, electrical

Sign-off's extraction writes nets whose wires reach none of their pins with an empty connection
list, which its timer then refuses. Here 57 nets were so written; in a trial of the same
netlist in a copy of the tree, one was a repair buffer's net in the fill queue, with six pins
and wire that touches none of them. No timing figure of sign-off's exists for this pass.

Global routing adjustments
--------------------------

The platform holds back a quarter of every layer. In the arms, M2 and M3 carry the cells' pin
access and keep that quarter. M5 and M7 carry only wires that pass through, over cells whose
pins they never reach (and M7 over the slices has no pin at all), so they keep a tenth. M4 and
M6 reach only the port pins, the record buffers' pins (M4) and the slices' pins along the
north-south arm (M6), and keep 0.15. The adjustments are set in a hook before global routing,
which the placer does not read. Measured by a global route of the same placed top:

.. list-table::
   :header-rows: 1

   * - placement
     - platform's 0.25
     - our adjustments
   * - commit 97b505a, slice 160.002 x 105.030 um
     - 113,596
     - 93,286
   * - slice 158.976 x 104.490 um, buffers on the tracks
     - 94,474
     - 76,459

The cuts of the second placement with our adjustments (``scripts/arm_cuts.py``) still carry 484
and 582 nets across the north and south ends of the centre square against 482 usable tracks,
and 532 and 507 across the west and east ends against 467. The adjustments narrow the overflow
but cannot clear it.

What failed or was not checked
------------------------------

- The narrower egress queues and update lanes had not landed, so the top was not placed again
  with them; this pass routes a layout that overflows by about 98,000 tracks.
- Detailed routing left 393,864 violations and open nets, and sign-off could not time it.
- The slice views come from the slice before its test_mode port was taken off (commit 95793ff);
  the top netlist no longer drives that pin.
- The top's scan outputs are driven by the chains' end latches with no port buffer; the slice's
  ECO (``flow/eco_repair.tcl``) was not yet run on the top.
- IR drop at the workload's power, with the slices' own power, was not run.

Second pass at RTL freeze
-------------------------

The top was built again by ``make handoff-top THREADS=6`` on the frozen RTL (95793ff) and the
routed slice's views of the same RTL, with the trunk buffers named apart from their nets and the
routed slice's GDS merged into the top's (436323f). The layout is the first pass's in kind:
global route 95,993 tracks over, and the router stopped after its first pass with 332,886
violations (173,001 shorts) and 31,786 wiring faults. The flow's own extraction gives -201.8 ps
setup and -52.6 ps hold at the slow corner, +88.3 ps and -32.5 ps at the fast one.

A whole ``signoff run signoff/vqc_top.toml --record`` then ran on it. Its function checks pass at
the top, and every check that needs the top's parasitics stops on them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 724 s
   PASS  bench        15 of 15 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1081 s
   FAIL  structure    6 of 7 items passed, 66 s
           fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": cfg_araddr[0], ...
   ERROR slack        0 of 1 items passed, 104 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 132586, syntax error
   FAIL  crossings    11 of 12 items passed, 188 s
           fail synchroniser/rst_n: cfg_rst_n to u_cfg.cbus_we_q: stage 1 of 2 (u_cfg.cbus_we_q) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  lvs          5 of 7 items passed, 1349 s
           fail shorts: 99 shorts: VDD to VSS to _0001_ to _0002_, ...
           fail opens: 2240 of 30291 nets open: ...
   FAIL  routing      3 of 50 items passed, 1641 s
           fail opens: 2552 of 30289 signal nets open: ...

- The unread inputs are the AXI byte offsets of the word registers and the update bits that the
  formats leave unused; they are now listed with those reasons and have not been run again.
- The crossing check finds the raw ``cfg_rst_n`` and ``rst_n`` at 285 and 768 flops in func and
  mbist. The reset synchronizer's test bypass was mapped to an OA222 whose third term joins the
  raw reset and the second flop (a consensus term), so with ``test_mode`` held at 0 the raw reset
  still has a timing arc to the flops. The bypass needs a structure that case analysis cuts.
- The timing, power and IR checks stop because sign-off's extraction writes nets whose wires reach
  none of their pins without a connection list, which its timer refuses. They need a top that
  routes.

The gate-level runs of ``make gate`` on the same netlists pass: 125 chains shift through the
top's ports, BIST of all 34 macros reads back every status after 2,576 cycles, a stuck cell is
reported in its macro alone, and no control output is unknown after reset. The top's netlist is
complete; its layout is not.

What failed or was not checked
------------------------------

- The top does not route, so it has no sign-off timing, power or IR figure, and flat timing across
  both levels (``make checks``) reads the top's own extraction of an open-net layout (setup
  -403.4 ps, hold -437.8 ps at the slow corner), which is not a result.
- DRC fails in the spine with spacing markers of M2 to M7 and their vias, thousands in each
  rule, from the congested route. Mutants (4,016 s), levels and goals pass.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4016 s
   PASS  levels       1 of 1 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL vqc_top (not signed off): 14 passed; failed: structure, crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
