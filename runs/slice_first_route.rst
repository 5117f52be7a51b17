Slice from placement to GDS
===========================

We took the slice from its placed database through the clock tree, global and detailed routing,
fill and the final stage, then an ECO on the routed database, and wrote its hand-off views from
the result. Every stage is a make target (``cts-slice``, ``grt-slice``, ``route-slice``,
``final-slice``, ``eco-slice``, ``handoff-slice``, ``views-slice``) at 6 threads. The figures
below are from the slice RTL of commit a65beea with the flow of commit 362c829. The whole
chain from synthesis to views takes about 9 minutes, and runs from the same inputs gave the same
figures at every stage (three times on commit 5a37d43, twice on 362c829, one of them in a copy of
the tree).

Faults met on the way
---------------------

The first runs used the RTL before the codec mask stage, in a copy of the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - what was seen
     - cause
     - fix
   * - global route
     - ``DRT-0073``, 761 pins of the state macros without an access point
     - the state macros' origin, flush with the north edge at 71.430 um, put their M4 pins off
       the M4 tracks
     - origin rounded down to a whole number of M4 pitches (71.424 um)
   * - detailed route
     - 819 violations left, 455 of them M4 spacing and end-of-line at x = 31 um and 261 at
       x = 14 um
     - on two of the four state macros an M5 track crossed the pin column, so the router
       dropped vias onto the pins, and their M4 enclosure hit the macros' own supply rails
     - each row of facing macros moves east and its channels widen, by under 0.05 um, until
       every pin column keeps 0.02 um from the M5 tracks (0 violations after 5 rounds)
   * - global route
     - 159 gcell edges one track over the adjusted capacity, all on M6 over the eastern state
       macro pair, each with free tracks under it
     - nets to the western pair cross the eastern pair on M6, the only horizontal layer above
       the macros' obstructions, which the platform derates by a quarter
     - M6 keeps a tenth in reserve (0.15 still left ten edges over); overflow 0
   * - clock tree
     - state macro clock pins 400 ps late, a leaf at 129 fF and a 139 ps slew
     - a macro clock pin is 25 fF, and four of them hung on one leaf net
     - each macro gets its own copy of the nearest leaf buffer, on that leaf's input net
   * - sign-off clocks (our own reading)
     - clock slew 88 to 129 ps at typical at the state macros' clock pins, against the 60 ps
       limit; those macros clocked 47 to 63 ps after the registers' mean arrival
     - the clock pins lie 2 um from one end of the macro, which was the closed north end of
       each channel, so each clock wire ran 33 um up from the rows
     - state macros upside down (R180 and MX), origin half an M4 pitch off the grid; 47 ps of
       slew, about 30 ps after the mean, and 953 hold buffers in place of 1,644
   * - sign-off electrical
     - ``port_buffers``: 28 ports meet logic with no buffer (``scan_out[0]`` to
       ``scan_out[27]``)
     - the chains' end latches replace the tie and its port buffer after placement
     - ECO: a buffer at each such output port, 28 cells
   * - sign-off slack
     - hold +1.0 ps in every mode at the fast corner, ``scan_in[5]`` to
       ``u_missq.entry_credit[28][0]/SI``
     - the flow's hold repair ran on global routes; on extracted wires this end lost 11 ps
     - ECO: hold repair on extracted wires to the flow's 10 ps margin, 248 hold buffers; the
       touched 378 nets routed anew with 0 violations

Stages
------

Timing is the flow constraints (scan enable and test mode free) with the tree propagated,
slow corner for setup and fast for hold. Placement and the tree use placement estimates (clock
wires at M5's resistance), global route its own estimates, the final rows our own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold worst
     - what else
   * - placement (ideal clock)
     - +27.4 ps
     - -0.4 ps
     - 48,785 cells, 7,362.8 um2, 53.2%
   * - clock tree and repair
     - +13.9 ps
     - +10.0 ps
     - 399 tree buffers and 8 macro buffers, latency 275 to 278 ps and 3.1 ps of skew by the
       builder, 48.1 ps apart by the timer with derates; 400 hold buffers
   * - global route and repair
     - +14.1 ps
     - +10.5 ps
     - 314 more hold buffers; overflow 3 gcell edges after the first route and 1 after the
       repairs, each one track over the derated M6 with free tracks under it
   * - detailed route
     -
     -
     - 5,021 violations in the first round, 0 after 10
   * - final, extracted, before the ECO
     - +25.3 ps
     - +9.3 ps
     -
   * - after the ECO
     - +25.3 ps
     - +12.5 ps
     - typical +171.3 ps and +20.4 ps; 50,169 cells, 7,541.9 um2, 54.3%; hold buffers 953
       cells, 70.2 um2 (0.9%)

TNS is 0 at every stage. The scan enable has a buffer tree of 513 cells, 10 deep, fanout 47 at
most, to all 9,698 scan flops. The hold report of the tree stage shows scan shift ends
(``.../SI``) among the worst, so the flow constraints do leave shift paths to hold repair.

At the slow corner on extracted wires, the tag macros are clocked about 10 ps and the state
macros about 31 ps after the registers' mean arrival (253 ps), with 24 and 47 ps of slew at
typical. The worst register clock pin has 27 ps.

Sign-off
--------

``signoff run signoff/vqc_slice.toml --only slack,electrical`` on the DEF of the ECO:

::

  PASS  electrical   25 of 25 items passed, 584 s
  PASS  slack        72 of 72 items passed, 588 s
  figures: period_ns=1 setup_slack_ns=0.03602 hold_slack_ns=0.01253
  SIGNOFF PARTIAL vqc_slice (not signed off): 2 passed

Setup is +36.0 ps and hold +12.5 ps over every mode and corner. Before the macros were turned
over (commit 5a37d43), the same checks passed at +29.2 ps and +12.5 ps. With the port buffers alone
(commit ff0a46d), that layout gave ``PASS slack 72 of 72`` with setup +29.2 ps and hold
+1.0 ps. The first routed layout, on the RTL before the codec mask stage and without an ECO,
gave ``PASS slack 72 of 72`` (setup +32.7 ps, hold +7.8 ps) and ``FAIL electrical 24 of 25``
with ``fail port_buffers: 28 ports meet logic with no buffer or pad between``.

Open and unchecked
------------------

- The views were written from the ECO database in one session a corner (clock to output of
  ``rsp_valid`` about 396, 207 and 275 ps at the slow, fast and typical corners on an earlier
  run); the top has not been timed against them yet.
- Not run: sign-off's clocks, routing, antenna, DRC, LVS, power and IR checks, and flat timing
  with the top. Paths into the macros rest on their typical-only views and are estimates.
- Global routing does not end at zero overflow on this layout: one gcell edge at the north-east
  corner of the state macros (45.0 to 45.6 um, 103.7 to 104.5 um) is one M6 track over the
  derated capacity, with free tracks under it. Detailed routing closed with 0 violations. The
  layout before the macros were turned over ended at 0, and the intermediate RTL (commit
  1912d68) at 4 edges.
- Thirty-six M5 straps of the power grid reach up to 23 nm past the die's north or south edge;
  only DRC would judge them.
- Hold repair in the ECO added 239 buffers for 3 ends under the 10 ps margin, since it also
  pads ends near it.
