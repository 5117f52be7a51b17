Top detailed route without violations
=====================================

The last detailed route of the top (BIST band record, "Record front end at the centre end")
stopped at 316 violations beside the centre and left five open scan outputs at the south edge.
We reproduced it, read the router's report and the layout, and found one cause for nearly all
of them: the top's M6 straps in the north-south arm run to within 0.1 um of the east slices'
M6 pins. With that fixed the top routes with no violation and no open net, and goes through the
final stage, extraction and hand-off. The runs are in a scratch copy at 6 threads (detailed
route at 6), on the RTL of commit 8386c3e (top netlist 9,156 cells, 1,813.0 um2 in synthesis).
The first three runs read the slice's views of that commit, the last three those of commit
9d74cf7, whose slice has its M6 supply straps at 2.7 um. The slice's signal pins and outline are
the same in both.

Cause
-----

The reproduction on unchanged scripts (``top_clean_base``) gives the same picture as the earlier
run. Global routing finishes (658 tracks over the adjusted capacity, every edge with free
tracks), and detailed routing stops after five rounds with 339 violations (2,357 after the
first pass, then 1,019, 894, 629, 473 and 248):

::

   Violations left: 112 Lef58EolKeepOut on M5, 45 Short on M6, 34 Cut Spacing on V5, 29 Short on M5,
   27 Lef58EolKeepOut on M6, 18 Cut Spacing on V4, 15 Metal Spacing on M6, 14 Lef58SpacingEndOfLine on M5.
     55 at ( 168.81 124.51 ) - ( 168.84 124.93 ): more nets than tracks
     50 at ( 168.81 97.50 ) - ( 168.84 97.93 ): more nets than tracks
     46 at ( 168.81 102.94 ) - ( 168.84 103.31 ): more nets than tracks

In the DRC report 279 of the 339 lie on one M5 track, x = 168.816 to 168.840 um, the last one
before the east slices' edge at 168.936 um. They come in clusters 5.4 um apart (y = 92.2, 97.5,
102.9, 119.1, 124.5 and 130 um beside the centre, 0.6 to 6 um and 211 to 217 um at the two
ports), which is the M6 strap pitch. The grid explains it. Each VSS M6 strap in the arm runs
from 162.240 to 168.832 um, on to the VSS M7 strap that stands over the east slices' edge
(168.700 to 169.244 um), through a via array from 168.428 um. The VDD straps end at their M5
strap (167.952 um), and on the west side every strap starts 3.3 um from the slices. The east
slices' record pins lie on every M6 track, so the five pins behind each VSS strap can leave only
by a 0.14 um stub and a via to M5 on that one track, 0.064 um apart:

::

   violation type: Cut Spacing
           srcs: net:_0645_ net:_0646_
           bbox = (168.8160, 92.1280) - (168.8400, 92.1600) on Layer V5
   violation type: Short
           srcs: net:scan_out[127] net:VSS
           bbox = (168.8050, 0.6400) - (168.8320, 0.6570) on Layer M6

The same strap at y = 0.513 um runs over ``scan_out[123]`` to ``scan_out[127]`` (x = 168.561
to 168.780 um), where the earlier run had its five open nets. Those ports lay 0.16 to 0.38 um
inside the arm, not beyond the slice's edge. This reproduction found no open net but these
shorts. The other 60 violations lay in the east-west arm at x = 172.4 to 175.2 um beside
``egress``, where the global route's worst gcells are (capacity 20 to 23, demand 24 to 27, around
the M5 strap pair at 173.1 um). They went away with the fix below and needed nothing of their own.

Fixes
-----

- Grid. While the top's grid is built, V6 is blocked for 1 um beside each slice edge that faces
  the north-south arm, and a hook after the grid takes the blockage off. Each VSS M6 strap then
  ends at its M5 strap (167.76 um), and the pins behind a strap have the 19 M5 tracks from 168.012
  to 168.876 um. The straps lose only their vias to that M7 strap, which the M8 straps still
  feed.
- Ports. The pin map took the arm from the outline's nominal 9.99 um, 0.030 to 0.054 um wider
  than the arms that the slices leave on the tracks. It now reads the slices' on-track positions
  from the procedure that places them, so north and south ports lie from 159.076 to 168.836 um
  and west and east ports from 104.744 to 114.232 um.
- Repair after placement. It ran with the router's repair against switching neighbours, which
  the global route already turns off: 496 buffers in 305 nets (316 "long wires" and 28 nets over
  the slices) where 27 slew violations needed buffers. With the same setting it adds 154 to 175.
  The north arm is then 65.3 to 65.9% placed instead of 70.3 to 70.5%, but after the global route
  stage it is as full as before (83.8 to 84.9%), since timing repair on the tree puts buffers back
  and hold repair adds 64 um2 there.
- North arm regions. With the slice's new views the global route stopped
  (``top_clean_slice2``):

  ::

     [WARNING GRT-1285] 363 nets must cross the edge of the area from (157.9, 167.0) to (169.3, 219.0) um,
     but at these settings the router counts 273 tracks across it, so the route can't finish.

  The placer had put 44 of the writeback buffer's wrapper cells above the band, away from the
  write pins that they drive. With those held below the band (``top_clean_wrapper``) 301 nets
  crossed, since the read port's 17 address and 7 tag registers had gone to the centre end and the
  slot registers (``read_q``, ``write_q``) to the port end. The floorplan now also holds the return
  buffer's wrapper and the record port's own registers (the flops that drive an ``rm_*`` output,
  directly or through one inverter, with that inverter, and the flops that capture an ``rm_*``
  input, 232 cells) in a region from the band to the north edge.

.. list-table:: Nets across y = 167 um (lower edge of the band), placed pins
   :header-rows: 1

   * - run
     - nets
     - groups that differ
   * - ``top_clean_place`` (first views)
     - 281
     -
   * - ``top_clean_slice2``
     - 364
     - 92 to and within the writeback buffer's wrapper
   * - ``top_clean_wrapper``
     - 302
     - 70 within ``u_recport``, 32 from it to repair buffers
   * - ``top_clean_route``
     - 287
     - 94 within ``u_recport``, whose slot registers (``read_q``, ``write_q``) stand at the port end

Results
-------

.. list-table:: Before and after (placement, global route stage, detailed route)
   :header-rows: 1

   * - run
     - north arm placed
     - after global route
     - over adjusted capacity
     - setup / hold at global route (ps)
     - router violations
     - open nets
   * - ``top_clean_base``
     - 70.3% (fails)
     - 85.7%
     - 658
     - +3.6 / +9.9
     - 339
     - 0
   * - ``top_clean_grid``
     - 70.5% (fails)
     - 84.2%
     - 1,081
     - -11.1 / +10.1
     - 0
     - 0
   * - ``top_clean_place``
     - 65.9%
     - 84.9%
     - 971
     - +8.1 / +9.3
     - 0
     - 0
   * - ``top_clean_slice2``
     - not counted
     -
     - stopped
     -
     -
     -
   * - ``top_clean_wrapper``
     - not counted
     -
     - stopped
     -
     -
     -
   * - ``top_clean_route``
     - 65.3%
     - 83.8%
     - 769
     - +1.1 / +10.3
     - 0
     - 0

Setup is at the slow corner and hold at the fast one. In ``top_clean_route`` detailed routing
falls from 2,397 violations after the first pass to none in 17 passes (74 s), and check_wiring
finds no fault. A second run from the floorplan on gave the same databases, bit for bit.

.. list-table:: ``top_clean_route`` after extraction (handoff-top)
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - slow
     - +10.8 / 0
     - +17.9 / 0
   * - fast
     - +107.7 / 0
     - +8.9 / 0
   * - typical
     - +95.3 / 0
     - +12.8 / 0

No slew, load or fanout limit is broken at any corner. The top has 1,641.7 um2 of cells without
taps and fill, 1,086 of them hold buffers (87.3 um2, 5.3%). In the north arm 38.0 um2 of hold
buffers stand before the return buffer's write pins, which take ``rm_rdata`` straight from the
ports against the macro's 50 ps hold time (six buffers on ``rm_rdata[5]``), 12.0 um2 before the
writeback buffer's, 8.7 um2 in ``u_record_north`` and 3.8 um2 in ``u_recport``.

The clock report after extraction puts the top's registers at 449.2 ps (441.2 to 481.4) at the
slow corner and the slices' registers' middle at 428.7 ps, 20.5 ps earlier (1.8 ps at the fast
corner), with 79.4 ps of skew over both levels at the slow corner and 32.9 ps at the fast one.
The record buffers are clocked at 488.4 ps, 39 ps after the registers' mean. ``make power-top``
finds each rail in one piece and a worst static drop of 8.66 mV (1.24%) on VDD at the writeback
buffer and 8.54 mV (1.22%) on VSS at the port room, against the top's 1.8%.

Sign-off, ``--only slack,electrical,routing`` and, separately, ``--only clocks``:

::

   OPEN  electrical   24 of 25 items passed, 122 s
           fail port_buffers: 376 ports meet logic with no buffer or pad between: cfg_araddr[10], ...
   FAIL  slack        84 of 85 items passed, 123 s
           fail pending/*: nothing fails under the pending row vqc_top:slack: remove the row
   FAIL  routing      6 of 7 items passed, 190 s
           fail pending/*: nothing fails under the pending row vqc_top:routing: remove the row
   figures: wire_length_um=1.4177e+05 period_ns=1 setup_slack_ns=0.010732 hold_slack_ns=0.010759
   FAIL  clocks       41 of 42 items passed, 243 s
           fail pending/*: nothing fails under the pending row vqc_top:clocks: remove the row

Every mode meets setup and hold at all three corners (setup +10.7 ps in func and capture at the
slow corner, hold +10.8 ps at the fast one). The routing check finds no open, short or rule
violation.

What failed or went unchecked
-----------------------------

- The ports have no buffers (``DONT_BUFFER_PORTS``), so sign-off's port buffer item fails on 376
  ports. A BUFx2 at each of the north edge's 311 ports would add about 27 um2 to the north arm,
  about 72% placed against 70%. Not tried.
- The pending rows for the top's slack, routing and clocks now fail because nothing under them
  fails, and the electrical row still gives the old reason.
- The floorplan check's test that each slice is flush with its corner fails on the on-track
  positions, as before. Its arm, pin side and chain tests pass.
- No ECO stage was built, since the router leaves nothing to clear.
- The north arm is 83.8% full after the global route stage, most of the growth hold buffers on
  the return buffer's write side. A register between ``rm_rdata`` and the return buffer would
  remove most of them, which is a change to ``recport``.
- The band's lower edge carries 287 nets against the router's 273 tracks there, and one change
  of the slice's views was enough to stop the global route before the regions above. The route
  finishes, but with little to spare.
- The whole sign-off of the top, flat timing over both levels, DRC, LVS and the antenna check
  were not run.

Runs and settings
-----------------

All runs at ``THREADS=6`` (``ROUTE_THREADS`` 6), from ``make route-top`` on, then ``final-top``,
``handoff-top``, ``report-grt-top``, ``clock-top CLOCK_STAGE=6_final`` and ``power-top``.

- ``top_clean_base``: the scripts as they were.
- ``top_clean_grid``: V6 kept free beside the slices while the grid is built, ports in the arms'
  real spans.
- ``top_clean_place``: and the repair after placement with the global routes' tool setting.
- ``top_clean_slice2``: the same on the slice's new views; global route stopped.
- ``top_clean_wrapper``: and the writeback buffer's wrapper held below the band; stopped.
- ``top_clean_route``: and the return buffer's wrapper and the record port's registers held
  above the band.
