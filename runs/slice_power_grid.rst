Slice power grid
================

The first whole sign-off of the routed slice failed its static drop check on both rails, at
the tag macros along the south edge:

::

  fail drop/VDD: 1.2976 % (at most 0.6), 9.08 mV at u_tag.u_way1.u_macro (105.448, 3.12)
  fail drop/VSS: 0.89071 % (at most 0.6), 6.24 mV at u_tag.u_way3.u_macro (137.751, 2.736)
  note: static, with ideal supplies: VDD over its 40 pin shapes on M6; VSS over its 40 pin shapes on M6

Cause
-----

Sign-off feeds each rail at the slice's M6 pins, which are the whole M6 straps, so the drop
lies in the vias and the metal below M6. The macros draw 47 of the slice's 67 mW (Liberty at
the workload plus the figures of the limits), 3.8 mW for each tag macro and 8.0 mW for each
state macro. Sign-off's current and voltage files showed three faults.

- The tag macros are 6 um tall, and only the M6 pair at 0.4 to 1.0 um crossed them. Every M4
  rail was fed up 0.12 um M5 straps of up to 5 um, and the analysis draws a macro's current at
  the middle of its rails, 1.1 um along the 0.096 um rail from the nearest strap (0.72 mA in
  that leg alone).
- The lowest rails of the state macros had no VSS strap inside their outline (the one at
  70.57 um lies just below their edge at 70.87 um), so they drew from 76.1 um up (3.08 mV).
- The rows just south of the state macros, where the macros' clock buffers and many hold
  buffers sit, dropped 3.4 mV on VDD. A rail reaches M5 through a stack of single vias, and the
  M5 straps were 5.4 um apart.

Fix
---

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - M5 straps over the rows
     - 0.12 um pairs every 5.4 um
     - 0.12 um pairs every 2.7 um
   * - M6 straps (the block pins)
     - 0.288 um pairs every 5.4 um from 0.513 um
     - the same every 5.4 um from 0.9 um, so that one pair lies just inside the state macros'
       south edge, and one more pair at 4.1 um across the tag macros
   * - M5 straps over the tag macros
     - 0.12 um pairs every 2.7 um from 0.6 um
     - 0.12 um pairs every 1.6 um, one pair straddling the macro's centre line
   * - M5 straps over the state macros
     - as over the tag macros
     - 0.12 um pairs every 1.8 um, one pair straddling the centre line

The supply pins stay on M6, so the top's M7 straps land on them as before, at new heights and
on one more pair. No vias above M6 are made in the slice, so none needs a cut pitch of its own.

We ranked the candidates on the routed database of the run before, with analyze_power_grid
fed at the M6 pins and each instance's power taken from sign-off's power report. That estimate
read 13.4 and 7.6 mV where sign-off read 9.1 and 6.2, so it served only to compare grids.

.. list-table::
   :header-rows: 1

   * - candidate (estimate, mV)
     - tag macros
     - state macros
     - worst cell
   * - grid before
     - 9.7 to 13.4
     - 3.2 and 7.6
     - 2.9
   * - centred macro straps and the tag pair
     - 1.3 to 2.4
     - 1.7 and 4.2
     - 2.9
   * - M6 pairs moved to the state macros' edge
     - 1.4 to 2.3
     - 1.7
     - 2.9
   * - M5 over the rows every 3.6 um
     - 1.4
     - 1.7
     - 2.6
   * - M5 over the rows every 2.7 um
     - 1.4
     - 1.7
     - 1.7
   * - state macro straps every 2.7 um instead of 1.8
     - 1.4
     - 2.8
     - 1.7

Results
-------

We ran the slice from the floorplan to its hand-off files (``make handoff-slice`` at 6 threads)
in a copy of the tree with the new grid and otherwise the same scripts and netlist, then
``signoff run signoff/vqc_slice.toml --only grid,macros,power,ir,slack``:

::

  PASS  grid         7 of 7 items passed, 62 s
  PASS  macros       11 of 11 items passed, 478 s
  PASS  slack        72 of 72 items passed, 746 s
  PASS  power        3 of 3 items passed, 1190 s
  PASS  ir           2 of 2 items passed, 1329 s
        note: static, with ideal supplies: VDD over its 42 pin shapes on M6; VSS over its 42 pin shapes on M6
  figures: power_mw=67.101 period_ns=1 setup_slack_ns=0.025741 hold_slack_ns=0.012699

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop VDD, worst (sign-off)
     - 9.08 mV, 1.30%, tag macro
     - 3.15 mV, 0.45%, tag macros
   * - drop VSS, worst (sign-off)
     - 6.24 mV, 0.89%, tag macro
     - 3.15 mV, 0.45%, tag macros
   * - state macros, VDD and VSS
     - 2.72 and 3.08 mV
     - 1.80 and 1.79 mV
   * - M5 tracks after the router's derating
     - 405,109
     - 361,408 (10.8% fewer), usage 23.7% to 24.3%
   * - M6 tracks
     - 332,677
     - 329,353 (1.0% fewer), usage 30.8% to 31.0%
   * - M3 and M4 tracks (the rail via stacks)
     - 524,367 and 392,313
     - 503,894 and 375,356 (3.9% and 4.3% fewer)
   * - global route overflow
     - 3 gcell edges, one track each on M6
     - 4 gcell edges, one track each on M6
   * - detailed route
     - 0 violations
     - 0 violations, and 0 after the ECO
   * - setup and hold, flow extraction before the ECO
     - +25.3 and +9.3 ps
     - +18.4 and +8.5 ps
   * - setup and hold, sign-off after the ECO
     - +29.1 and +12.5 ps
     - +25.7 and +12.7 ps
   * - cells and area
     - 50,169 cells, 7,541.9 um2
     - 50,064 cells, 7,529.0 um2

The flow figures before are those of the previous commit in the shared build, and the sign-off
figures before are those of the whole run that failed. The worst setup path is in the codec
before and after (``u_compress.u_decode`` to ``u_compress.out_record``), 3.4 ps worse at
sign-off and 7 ps worse at the flow's extraction. The grid moves cells and wires throughout, and
we did not trace the difference further. The ECO added 259 hold buffers, against 239.

Open and unchecked
------------------

- The tag macros now carry the worst drop at 0.45%, above the 0.4% that we aim for. Sign-off's
  currents show the 2-cut vias between each M4 rail and the 0.12 um M5 strap at its middle as
  the main term (about 0.4 mA each). Wider and denser M5 straps over the tag macros are the next
  step, since no signal route uses M5 over them.
- Not run on this layout: sign-off's routing, antenna, DRC and LVS checks. The M5 straps that
  reach 23 nm past the die's north and south edges are now 71, from 36; only DRC would judge
  them.
- The top's drop is not rerun: its M7 straps now land on slice pins at different heights and on
  one more pair, with no change to the top's scripts.
- Macro power rests on Liberty and the limits' figures, so the drops are estimates.
