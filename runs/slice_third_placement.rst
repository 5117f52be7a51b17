Slice placement at 32 miss entries
==================================

The slice was synthesized and placed again after ``MISS_DEPTH`` went from 24 to 32 and the slice got 28 scan chains (commit a2812d1, with the pin spreading fix of commit 32e260d). The first floorplan stopped in the pin script: the spread groups were sized without the 8 tracks left free at the centre end, so 28 chains needed 1646 M6 tracks of the 1640 on the edge. The fix counts those tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - 24 entries (slice second placement)
     - 32 entries
   * - cells after synthesis
     - 40,279
     - 44,652
   * - flops
     - 8,515
     - 9,596
   * - outline, um
     - 153.144 x 100.440
     - 160.002 x 105.030
   * - placed cells, utilization
     - 49,028, 53.5%
     - 50,606, 53.4%
   * - setup, worst and total, slow corner
     - +32.4 ps, 0
     - -33.4 ps, -124.7 ps
   * - hold, worst, fast corner, before the tree
     - +5.6 ps
     - -0.5 ps
   * - chains
     - 26 of 327 or 328
     - 28 of 342 or 343

Setup is within the 50 ps that the trial netlist allows, but no longer met. The seven failing ends are all prefix-count registers of the decompressor's decoder, from a configuration byte of the slice's copy (``u_slice_cfg.bytes[897]`` to ``u_decompress.u_decode.g_block[12].prefix_q[3]``, 979.4 ps against 946.0). The masks change only while the engine is quiesced, but no exception is taken for that: the fix is to register the selected mask ahead of the prefix counts, which adds a cycle to a miss's life, and is left for the next RTL change. No clock tree, routing or hold repair has run.
