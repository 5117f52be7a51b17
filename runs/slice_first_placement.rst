Slice first placement
=====================

The first synthesized slice (see the slice's first synthesis) went through floorplan, scan
swap, global placement, chain stitching, repair and detailed placement. Timing is the func
constraints at the slow corner with placement parasitics and ideal clocks, with 5% derates,
10% on the macros and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 155.8 x 102.3 um
   * - placed cells
     - 49,028 (7,089.8 um2), macros 1,474.7 um2
   * - utilization, placed
     - 53.5%
   * - setup, worst
     - +10.5 ps (func, slow)
   * - setup, total negative
     - 0
   * - hold, worst
     - -3.0 ps (fast, before the clock tree)
   * - scan flops
     - 8,631 in 22 chains of 392 or 393

The worst path runs from a configuration byte through the decompressor's prefix counts to
``u_decompress.u_decode.g_block[6].prefix_q[3]``, a chain of full adders after 176 ps of
clock to output.

The first report read -223.5 ps. All of its ten worst ends were ``scan_out``: each chain ends
in a lockup latch that opens on the falling edge, so the chain end reaches the port after half
a period whatever the layout. The scan outputs carry data only in shift, so the func, capture
and mbist constraints now exclude them with a written reason.

What failed or was not checked
------------------------------

- The floorplan check fails on chain length: 393 flops against 350. The slice needs 25
  chains (345 or 346 flops each).
- The RTL was the working tree's, not yet committed, and the clock tree, routing and hold
  repair are still to come.
