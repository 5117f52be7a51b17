Top power grid
==============

The first pass's routed top showed 2.87% (VDD) and 3.82% (VSS) of static drop from the top's own
cells and buffers alone, against the top's 1.8% share, and the slices were not loaded at all. We
found where the drop builds with the flow's own analysis and rebuilt the straps above M6. The
run is ``top_power_grid``: the routed database of the second pass at RTL freeze, with its grid
taken off and built again by ``flow/vqc_top/pdn.tcl`` for each trial, the bumps' feed points
taken from the new M9 straps as ``flow/vqc_top/bumps.tcl`` takes them, vectorless power of the
top's cells (48.9 mW) and each slice drawing 67.1 mW, its sign-off power, through its M6 pins.

Where the drop builds
---------------------

With the slices loaded, the routed grid dropped 24.1 mV (3.44%) on VDD and 35.7 mV (5.10%) on
VSS (38.4 mV once the same grid is built again by our script), and the slices' own pins already
saw 20.6 and 29.4 mV. To rank the layers we set one layer's
resistance to a thousandth at a time and solved again (worst and mean drop over every cell and
slice pin, mV):

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - VDD worst
     - VDD mean
     - VSS worst
     - VSS mean
   * - none
     - 24.10
     - 14.70
     - 35.72
     - 24.19
   * - M1 or M2 rails
     - 23.17
     - 14.0
     - 35.75
     - 23.7
   * - any via level V1 to V8
     - 23.5 to 24.1
     - 14.2 to 14.7
     - 35.0 to 35.7
     - 23.7 to 24.2
   * - M5
     - 21.11
     - 12.90
     - 33.92
     - 23.26
   * - M6
     - 20.50
     - 10.66
     - 30.01
     - 20.31
   * - M7
     - 19.37
     - 10.59
     - 26.32
     - 14.76
   * - M8
     - 19.22
     - 7.84
     - 20.35
     - 13.33
   * - M9
     - 19.56
     - 11.24
     - 26.64
     - 16.95

No via stack and no rail is the cause. The drop is spread over the mesh above M6: M8 and M9
pairs every 25 um of 1.6 um straps (0.22 ohm for each um of strap) carry about 450 mA from 59 bumps,
and each slice's current reaches its M6 pins through M7 pairs every 10.8 um that run up to
12.5 um from an M8 crossing. VSS is worse because its bumps stand 25 um further in from the west
and south edges (24 bumps to VDD's 35).

Two local faults showed once the mesh was stronger:

- The first row above the writeback buffer had its VDD rail fed from one end only. The buffers'
  grid halo (0.3 um) stopped the arm's M5 straps exactly at that rail, so 9.3 um of rail hung from
  the strap beside the slice (19.1 mV).
- At the west end of the east-west arm the port buffers and a clock buffer sit 40 um from the
  nearest VSS bump column.

Fix
---

- M8 and M9: 2.0 um straps (M8's widest) with 1.0 um spacing, a VDD and VSS pair every 6.25 um.
  Both layers carry power only. Each 16 um bump lands on two or three straps of its rail, so
  sign-off's feed points are now 945 and 648 (from 315 and 216), written into
  ``signoff/vqc_top.toml`` from the new grid.
- M7: pairs every 5.4 um, offset so that the north-south arm holds one whole pair and the edges
  of two more, about 8 of its 156 M7 tracks more than before.
- The buffers' grid halo is 0.2 um, so that the arm's straps reach the first rail beyond each
  buffer.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV)
     - VSS worst (mV)
     - slice pins VDD / VSS (mV)
   * - first pass, top alone
     - 20.06 (2.87%)
     - 26.62 (3.80%)
     -
   * - first pass, built again, slices loaded
     - 24.10 (3.44%)
     - 38.37 (5.48%)
     - 20.55 / 29.38
   * - M8 and M9 pairs every 6.25 um (1.6 um)
     - 19.13
     - 14.77
     - 9.35 / 7.60
   * - and the buffer halo at 0.2 um
     - 12.83
     - 14.77
     - 9.35 / 7.60
   * - and 2.0 um straps
     - 12.75
     - 13.76
     - 9.31 / 7.01
   * - and M7 every 5.4 um (this commit)
     - 10.49 (1.50%)
     - 12.37 (1.77%)
     - 7.70 / 6.06
   * - this commit, top alone
     - 10.17 (1.45%)
     - 10.41 (1.49%)
     -

The worst VSS point left is the west end of the east-west arm (12.4 mV over 13 cells); the means
are 4.8 mV (VDD) and 4.5 mV (VSS). ``make power-top`` now loads each slice with the power of the
slice's sign-off run (``runs/signoff.csv``) and fails without it, and reports the worst drop in
each arm, at the centre and at the slice pins.

What was not checked
--------------------

- The figures are on the first pass's placement and vectorless power; the new top places
  differently, and sign-off takes the workload's power and the kit's M8 and M9 resistance. The
  worst VSS point is within 0.2 mV of the 1.8% share, so the margin is thin.
- The new grid was built in the floorplan of a scratch copy and is in one piece there; it has
  not been routed, so M8's two-cut rule for 2 um straps and the M7 spacing to signal wires are
  not checked by DRC yet.
