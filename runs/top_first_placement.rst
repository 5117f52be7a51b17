Top placement with the broken chain stitching
=============================================

The reworked top (16,140 cells, 3,437 flops) was placed for the first time with the slices at
the corners from the placed slice's abstract and views. Global and detailed placement
finished, but the scan chains came out wrong and the worst setup path read -1,460 ps.

.. code-block:: text

   scan swap: 3421 flops now scan flops
   scan stitch: 3421 flops in 114 chains
   u_recport.u_writeback.port_addr_q[0]$_DFFE_PP_/D   928.00  2388.26  -1460.26 (VIOLATED)

Diagnosis
---------

- The scan swap should leave the TAP's flops on ``tck`` out. The timer's names of those flops
  have plain brackets and the database's have escaped ones, so no name matched and 50 TAP flops
  became scan flops.
- The stitch takes as the top's own chains the scan ports whose nets reach no slice. Repair at
  the floorplan had put a buffer on every scan port, so no port net reached a slice directly,
  and all 114 port pairs, the slices' 104 among them, were stitched as top chains of 30 flops.
  The slices' scan outputs lost their drivers at the top ports.
- The chains then crossed the whole spine, and the placer pulled the cells of
  ``u_recport.u_writeback`` apart along the west and north arms. The worst path ran through
  six wires of about 21 fF each.

Fix
---

Names are compared without escapes, the port search follows repeaters in both directions to a
block, and the tie and repeaters that held an unused scan output low are removed when its end
latch goes in.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - scan flops at the top
     - 3,421
     - 3,371
   * - top chains
     - 114 of 30 or 31
     - 10 of 337 or 338
   * - worst setup, func, slow, placed
     - -1,460.3 ps
     - -62.4 ps

The fixed run stitched the AXI flops of the south arm into chain 0 between core flops, with 26
lockup latches in that chain. Each chain now keeps the flops of one clock branch together in
placement order, and the next run had two latches in chain 0, one between the branches and one
at its end. That run was on the committed slice (see the top's spine record).
