Slice grid at the tag column
============================

The slice's second sign-off failed its static drop at the tag macros, which the second floorplan
stands in a column on the west edge: 7.82 mV (1.12%) on VDD at ``u_tag.u_way1.u_macro`` and
7.58 mV (1.08%) on VSS at ``u_tag.u_way2.u_macro``, against the slice's 0.6% share (4.2 mV). A
rerun of the check alone on the rebuilt slice of commit 8386c3e gave the same figures. In that
run the standard cells drop at most 1.8 mV, and the state macros, at 5.5 mW each, 1.8 mV. The
four tag macros draw 2.83 mW each.

Cause
-----

The analysis draws a macro's current at the middle of each M4 supply rail. A tag macro is 6 um
tall with eight VDD rails, and at the old 5.4 um M6 pitch exactly one VDD pair of M6 pins
crossed each macro, close to one of its ends (for ``u_way1``, at y = 55.28 um on a macro from
49.9 to 55.9 um). The current of the far rails climbed up to 5 um of 0.12 um M5 strap to reach
it. The M6 pins are the slice's sources, so shortening that climb is what counts.

Trials
------

The trials rebuilt only the grid on the placed slice and solved it with the tag and state
macros' sign-off power and no standard cell power (``analyze_power_grid`` with every M6 strap as
a source). The old grid gives 6.81 mV there, so the standard cells add little at the tags and
sign-off reads about 15% more than this analysis.

.. list-table:: Worst tag macro drop by grid (mV, VDD / VSS)
   :header-rows: 1

   * - M6 straps
     - tag M5 straps
     - drop
   * - 0.288 um, 5.4 um pitch (old)
     - 0.12 um, 1.6 um pitch (old)
     - 6.81 / 6.91
   * - 0.288 um, 5.4 um pitch
     - 0.216 um, 1.6 um pitch
     - 4.32 / 4.38
   * - 0.288 um, 5.4 um pitch
     - 0.408 um, 1.6 um pitch
     - 3.31 / 3.34
   * - 0.288 um, 2.7 um pitch
     - 0.12 um, 1.6 um pitch
     - 3.56 / 3.63
   * - 0.160 um, 2.7 um pitch
     - 0.12 um, 0.8 um pitch
     - 3.06 / 3.03
   * - 0.288 um, 2.7 um pitch
     - 0.12 um, 0.8 um pitch
     - 2.68 / 2.71
   * - 0.288 um, 2.7 um pitch
     - 0.216 um, 1.6 um pitch
     - 2.50 / 2.62
   * - 0.288 um, 2.7 um pitch
     - 0.216 um, 0.8 um pitch
     - 2.25 / 2.62

Two routed trials of the whole slice with the M6 pitch halved alone (0.160 um and 0.288 um
straps) both routed clean, at +14.6 ps and +19.9 ps slow-corner setup against +32.4 ps on the
old grid, by the flow's own final report.

Fix
---

The M6 pins now come at a 2.7 um pitch with the old 0.288 um width, so each tag macro has two
VDD and two VSS pairs across it, and the tags' M5 straps are 0.216 um wide. The offset keeps the
old pairs where they were and adds one between each two. The slice of commit 9d74cf7 routes
with no violation, at +27.8 ps setup and +12.6 ps hold by the flow's final report.

Sign-off
--------

The slice's whole sign-off on commit 9d74cf7 (``--record``, 8 cores, 54 minutes) passed every
check but the two pending rows for the drop and for the RTL check, which now had nothing left to
cover. The worst drop is still at the tag column, at a quarter of its share:

.. code-block:: text

   PASS  ir  drop/VDD: 0.26814 % (at most 0.6), 1.88 mV at u_tag.u_way1.u_macro (7.321, 52.896)
             drop/VSS: 0.26429 % (at most 0.6), 1.85 mV at u_tag.u_way2.u_macro (7.321, 46.416)
             static, with ideal supplies: VDD over its 76 pin shapes on M6; VSS over its 76 pin shapes on M6
   PASS  rtl registers: 10061 of 10064 registers' next states proved equal to the RTL
             macros: 732 of 732 macro inputs proved equal to the RTL

.. list-table:: Slice sign-off before and after
   :header-rows: 1

   * - figure
     - 60d1ebb
     - 9d74cf7
   * - static drop, VDD / VSS
     - 1.12% / 1.08%
     - 0.27% / 0.26%
   * - registers proved equal to the RTL
     - 9,712 of 10,061
     - 10,061 of 10,064 (3 by random runs)
   * - setup / hold slack, every mode and corner
     - +55.2 / +12.8 ps
     - +38.6 / +12.4 ps
   * - power
     - 67.9 mW
     - 67.9 mW

The three registers left to the random runs are prefix counts of the decompressor's last
block, which the proof did not decide within its budget; 64 runs of 20,000 cycles found no
difference. The packed age vector of the fill response store (commit 8386c3e) let the check pair
all of the store's registers.
