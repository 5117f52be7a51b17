Slice second floorplan
======================

The specification's "Pins on two edges" moves the slice's ports from the east edge alone to
both inner edges, and its macros to the die's own edges. We rebuilt the slice's pin, macro and
power grid scripts for it, judged the macro arrangement at global route on the netlist of RTL
freeze (95793ff) and on the slice with the fill response store (cd0432e), and took the layout to
its hand-off views on the slice RTL of cd0432e, 7bf75e4, 5738f52 and 28dba1b. All runs used 4
threads, detailed routing and the ECO included, in a copy of the tree.

What changed
------------

- Pins. Responses, then update lanes, on M5 along the south edge from the inner corner. Clock
  and resets, the record interface, and configuration, status and BIST on M6 along the east
  edge from the corner, and the scan pairs spread over the rest of it. The floorplan note gives
  the spans and the reasons for the order.
- Core. It now stops four rows short of the south edge as well as 20 sites short of the east
  edge, so that the vertical M5 straps end before the south pins. The M6 straps keep their
  heights on the die, so one pair still lies just inside the state macros' south edge.
- Macros. The state macro pairs stay at the west end of the north edge. The tag macros leave the
  south edge for one column against the west edge below them, turned MY so that their pins face
  east, two M4 pitches apart.
- Outline. The flow derived the outline from each netlist at 56%, which for the fill store
  netlist gave 161.028 x 105.840 um. The slice is now held to 158.976 x 104.490 um, and the
  outline include notes what the netlist would give.
- Global routing keeps a twentieth of M6 instead of a tenth.

Arrangements compared
---------------------

We placed two arrangements of the macros and took both to global route on both netlists: the
tags at the north end of the west edge with the state macros east of them across a 16 um pocket
of rows ("corner"), and the state macros at the west end of the north edge with the tag column
below them ("column"). Global route figures are after timing repair, at the slow corner for
setup and the fast one for hold.

.. list-table::
   :header-rows: 1

   * - netlist, arrangement
     - placed setup (ps)
     - gcell edges over
     - setup (ps)
     - hold (ps)
     - wire (um)
   * - RTL freeze, first floorplan
     - +42.1
     - 5, then 4
     - +12.1
     - +10.4
     - 427,591
   * - RTL freeze, corner (15.6 um pocket)
     - -14.4
     - 0, then 4
     - +6.5
     - +9.7
     - 423,488
   * - RTL freeze, corner
     - +10.2
     - 7, then 5
     - +11.9
     - +10.8
     - 420,300
   * - RTL freeze, column
     - +10.6
     - 2, then 1
     - +16.1
     - +10.3
     - 425,763
   * - fill store (cd0432e), corner
     - +44.3
     - 1, then 5
     - +5.4
     - +9.4
     - 445,958
   * - fill store (cd0432e), column
     - +44.3
     - 2, then 2
     - +15.1
     - +10.3
     - 440,641

Every edge over capacity is one track over on M6 (two in one case) with free tracks under it,
where the channels' wires leave the state macros on M6. In the 15.6 um pocket the rows came out
13.96 um wide and the tap step dropped them, so the pocket held no cells; at 16.2 um it held
rows. The column gave the better setup and fewer edges over on both netlists, and it keeps the
state macros where their clock and power grid were tuned, so we kept it.

Routing the column
------------------

The first route of the column (cd0432e) left three M4 spacing faults, one at each joint of the
abutted tag macros:

::

  Violations left: 3 Metal Spacing on M4.
    1 at ( 14.60 43.87 ) - ( 14.64 43.92 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 14.60 49.87 ) - ( 14.64 49.92 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 14.60 55.87 ) - ( 14.64 55.92 ): pins or wires hemmed in by obstructions or supply wires

Each macro's lowest pin lies 0.048 um above its bottom edge, where the macro below has its
M4 obstruction. Two M4 pitches between the macros keep every origin on the pin grid, and the
route came out clean (7bf75e4). Its global route left one gcell edge two tracks over at the
state macros' east backs, and the worst routed path ended at the write data of the eastern
state pair (``u_state.u_pair1_low.u_macro/wdata_in[42]``, +12.2 ps). That run also set a region
adjustment of zero on M6 over the state macros, meant to hand back the layer's reserve there,
but the router's command only takes capacity away, so we dropped it. M6 has no cell pins in the
slice, so we held back a twentieth of it instead of a tenth: one edge one track over, and the
same macro's write data worst again at +36.4 ps. This is one run each, and the two routes
differ throughout.

Results
-------

The slice RTL changed three times more while we worked: the update lanes narrowed and gained
``upd_crd_pause`` (7bf75e4), the slice came to pull its returned records (5738f52), and the
writeback lane widened to a whole record (28dba1b). We ran the layout on each. Figures are from
the flow's own extraction after the ECO, except the sign-off row, and the first floorplan's are
those of the slice's power grid and sign-off records.

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan, RTL freeze
     - second, 7bf75e4
     - second, 5738f52
     - second, 28dba1b
   * - global route, gcell edges over (one track each)
     - 4
     - 2, then 1 after repair
     - 1, then 1
     - 1, then 2
   * - setup, slow corner
     - +18.4 ps before the ECO
     - +36.4 ps
     - +28.8 ps
     - +17.7 ps
   * - hold, fast corner
     - +8.5 ps before the ECO
     - +12.8 ps
     - +12.7 ps
     - +12.8 ps
   * - sign-off slack, all modes
     - +29.5 ps setup, +13.0 ps hold
     - +36.3 ps setup, +12.6 ps hold
     - +34.7 ps setup, +12.5 ps hold
     - +27.2 ps setup, +12.7 ps hold
   * - detailed route and ECO violations
     - 0
     - 0, 306 hold buffers
     - 0, 342 hold buffers
     - 0, 304 hold buffers
   * - cells (without fill and taps), area
     - 50,064, 7,529.0 um2
     - 50,176, 7,737.2 um2
     - 50,996, 7,758.0 um2
     - 51,254, 7,815.7 um2
   * - routed utilization
     - 54.5%
     - 55.8%
     - 55.9%
     - 56.2%

In the last run one gcell edge was over on M5 in the codec (x = 121.4 um, y = 63.8 um) and one
on M6 at the state macros' east backs. The worst routed setup paths end in the codec's output
record (``u_compress.out_record[52]``, +17.7 ps; ``out_record[20]`` at +28.8 ps in the run
before).

The routed utilization is 56.2%, over the specification's 56%, at the outline fixed at RTL
freeze. Synthesis gives 6,584.2 um2 of cells and 10,062 flops against 6,308.3 um2 and 9,698 at
RTL freeze: the fill response store, the whole-record writeback register and the record pulls
add 275.9 um2 (4.4%). At 56% the netlist would ask for 161.838 x 106.380 um. The fill response
store was expected to take the slice to about 57%; with the store and the narrowed lanes
(7bf75e4) the routed slice measured 55.8%.

The timing views were written one corner a session from the views' constraints, which have no
driving cell: clock to ``rsp_valid`` at the smallest load reads 378 ps slow, 201 ps fast and
265 ps typical (412, 212 and 285 ps on 5738f52).

On the layout of 7bf75e4, ``signoff run signoff/vqc_slice.toml --only slack,electrical,clocks``:

::

  PASS  electrical   25 of 25 items passed, 1084 s
  PASS  slack        72 of 72 items passed, 1088 s
  PASS  clocks       20 of 20 items passed, 3576 s
  figures: period_ns=1 setup_slack_ns=0.036342 hold_slack_ns=0.012569

The worst setup slack was +36.3 ps (capture, slow corner; +40.3 ps in func) and the worst hold
slack +12.6 ps (fast corner, every mode). On the layout of 5738f52, ``--only
slack,electrical,power,ir``:

::

  PASS  electrical   25 of 25 items passed, 1170 s
  PASS  slack        72 of 72 items passed, 1174 s
  ERROR power        0 of 1 items passed, 380 s
          error run: the bench does not build: %Error-PINNOTFOUND: rtl/vqc_top.sv:385:6: Pin not found: 'rret_credit'
  ERROR ir           0 of 1 items passed, 380 s
  figures: period_ns=1 setup_slack_ns=0.034736 hold_slack_ns=0.012461

Power and drop need the top's workload bench, and at 5738f52 the top still drove the
slice's return credit, which the slice no longer has. On the layout of 7bf75e4 the bench built,
but the workload failed on the final netlist with a fill response over its wait bound:

::

  ERROR power        0 of 1 items passed, 828 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
          ERROR cycle 1274: queue 1ff9f: record returned in cycle 1177, grants 1 to 2 still
          unanswered after 96 cycles

We did not trace it. The fill response rule, the slice RTL and the bench all changed after that
commit. On the layout of 28dba1b, ``--only slack,electrical,power,ir,drc,routing,lvs``:

::

  PASS  lvs          7 of 7 items passed, 217 s
  PASS  routing      5 of 5 items passed, 1582 s
  ERROR power        0 of 1 items passed, 1621 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
          ERROR cycle 4344: queue 1ff9d: record returned in cycle 4247, grants 13 to 14 still
          unanswered after 96 cycles
  ERROR ir           0 of 1 items passed, 1621 s
  PASS  electrical   25 of 25 items passed, 1995 s
  PASS  slack        72 of 72 items passed, 1999 s
  PASS  drc          3 of 3 items passed, 2243 s
  figures: wire_length_um=3.4313e+05 period_ns=1 setup_slack_ns=0.027201 hold_slack_ns=0.012654

The worst setup slack was +27.2 ps (func and capture, slow corner) and the worst hold slack
+12.7 ps (fast corner). The DRC deck ran on 36 of the die's 176 windows, as sign-off samples
them. It listed 23,787 findings there, all of classes that a stock block shows (most of them
V4.M5.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2), which is sign-off's bar for this kit.

The workload ran at 1.9912 updates a cycle with a worst hit of 8 cycles, and failed only on the
fill response wait, 101 cycles against 96, twice. We did not run the bench on that RTL, so we
cannot say whether the netlist differs from it there. The static drop of the second floorplan is
therefore not measured.

Floorplan check
---------------

The floorplan check now holds the pins to their edges and layers, the order of the groups on
each edge, the tag column (turned MY, against the west edge, on the M4 pitch, two pitches
apart) and its clearance below the state macros. Each changed rule failed on a copy of the
placed layout with one fault planted: a tag macro in R0, off the west edge, off the pitch, or
moved up against the state macros; the tags abutted as first routed; a response pin on the north
edge or on M6; a response and an update pin swapped; a configuration and a record pin swapped.

On the routed slice the check fails on chain length: the netlist of 28dba1b has 10,062 scan
flops in 28 chains, 360 in the longest (358 at 5738f52, 357 at 7bf75e4), against at most 350.
Commit 6f16746, after these runs, cut the slice into 32 chains of 314 or 315 flops; its 65 scan
pins spread over the same part of the east edge, and no layout has been run with them.

Open and unchecked
------------------

- Global routing still leaves one or two gcell edges one track over (M6 at the state macros'
  east backs, and once M5 in the codec), with free tracks under them, where the target is none.
  Detailed routing clears them in every run.
- The top has not been placed against the new pin map. Its M5 straps in the east-west arm
  and M6 straps in the north-south arm must stay off the pin spans, which lie within 8.2 um of
  the inner corner on the south edge and 15.6 um on the east edge, apart from the scan pins.
- The static drop is not measured: sign-off's power and drop checks stop where the workload
  fails (7bf75e4 and 28dba1b) or the bench does not build (5738f52). The tag macros' grid changed
  with their place, so the drop at them is unchecked.
- Not run on the second floorplan: sign-off's clocks on the last two netlists, and its grid,
  macros, antenna and placement checks.
