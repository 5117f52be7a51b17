Slice from placement to GDS
===========================

We took the slice from its placed database through the clock tree, global and detailed routing,
fill and the final stage, then an ECO on the routed database, and wrote its hand-off views from
the result. Every stage is a make target (``cts-slice``, ``grt-slice``, ``route-slice``,
``final-slice``, ``eco-slice``, ``handoff-slice``, ``views-slice``) at 6 threads. The figures
below are from the slice RTL of commit a65beea with the flow of commit 5a37d43. The whole
chain from synthesis to views takes about 9 minutes, and two runs from the same inputs gave the
same figures at every stage.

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
     - +10.1 ps
     - +3.4 ps
     - 48,678 cells, 7,349.3 um2, 53.1%
   * - clock tree and repair
     - +1.1 ps
     - +9.6 ps
     - 399 tree buffers and 8 macro buffers, latency 274 to 278 ps and 3.5 ps of skew by the
       builder, 48.6 ps apart by the timer with derates; 1,061 hold buffers
   * - global route and repair
     - +10.6 ps
     - +10.2 ps
     - overflow 0; 377 more hold buffers
   * - detailed route
     -
     -
     - 4,768 violations in the first round, 0 after 9
   * - final, extracted, before the ECO
     - +22.3 ps
     - -1.1 ps
     - typical +173.4 ps and +1.8 ps
   * - after the ECO
     - +22.3 ps
     - +12.6 ps
     - 50,833 cells, 7,586.2 um2, 54.5%; hold buffers 1,644 cells, 126.2 um2 (1.7%)

TNS is 0 at every stage. The scan enable has a buffer tree of 499 cells, 11 deep, fanout 48 at
most, to all 9,698 scan flops. The hold report of the tree stage shows scan shift ends
(``.../SI``) among the worst, so the flow constraints do leave shift paths to hold repair.

The tag macros are clocked about 10 ps after the registers' mean arrival (slow corner, extracted).
The state macros come 47 to 63 ps after it, since their clock pins sit at the top of 6 um
channels without rows and each wire runs 33 um up from the buffer below the macro. Timing closes
with it, but the read paths of the state macros carry that lateness.

Sign-off
--------

``signoff run signoff/vqc_slice.toml --only slack,electrical`` on the DEF of the ECO:

::

  PASS  electrical   25 of 25 items passed, 402 s
  PASS  slack        72 of 72 items passed, 406 s
  figures: period_ns=1 setup_slack_ns=0.029142 hold_slack_ns=0.012461
  SIGNOFF PARTIAL vqc_slice (not signed off): 2 passed

Setup is +29.2 ps and hold +12.5 ps over every mode and corner. With the port buffers alone
(commit ff0a46d), the same layout gave ``PASS slack 72 of 72`` with setup +29.2 ps and hold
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
- The global route of the intermediate RTL (commit 1912d68) ended with 4 gcell edges one track
  over on M6 after the repair's incremental routes, with free tracks under each; detailed
  routing still closed with 0 violations. The RTL of this run gave 0.
- Fifteen M5 straps of the power grid reach 23 nm below the die; only DRC would judge them.
- Hold repair in the ECO added 248 buffers for 2 ends under the 10 ps margin, since it also
  pads ends near it.
