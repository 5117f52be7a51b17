Codec mask stage at slice placement
===================================

The slice placement at 32 miss entries missed setup by 33.4 ps, and every failing end was a prefix-count register of the decompressor's decoder. The worst path starts at a configuration byte of the slice's copy, which drives the format multiplexer over a long wire (156.7 ps clock to output at a 197 ps slew), and then runs through the whole population count tree in the same cycle:

::

  u_slice_cfg.bytes[897]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)    156.7   156.7
  u_decompress._3136_/Y (OR2x2_ASAP7_75t_SL)                       31.9   330.9   format multiplexer
  u_decompress.u_decode._3385_/Y (XOR2x1_ASAP7_75t_R)              38.9   979.3   prefix counts
  u_decompress.u_decode.g_block[12].prefix_q[3]/D                          979.4   required 946.0

The same tree limited the compressor, whose extract cycle (registered mask, prefix counts, switch settings and the inverse butterfly) ended at +18.7 ps on ``u_compress.out_record[29]``. Of the 80 worst ends, 62 were codec registers under +40 ps.

Fix
---

Both decoders now register the selected mask together with the population counts of its blocks, so the cycle after the register starts two or three adder levels up the tree.

- ``decompress`` counts 4-bit blocks and keeps its prefix register, so it takes 3 cycles. Its first stage takes over the slice's return register, and a returned record still reaches the fill buffer 3 cycles after it enters the slice. The return credits, the miss entry's life and the workload are unchanged.
- ``compress`` counts 8-bit blocks in the cycle that picks the format, which had 150 ps to spare, and keeps 3 cycles.
- ``decompress`` selects the mask a second time from the carried format to clear the positions outside it, instead of carrying 111 mask bits, since masks change only while the engine is quiesced. Mask bits above the queue ID's position are left out in both directions.

A first attempt registered the mask alone and gave ``decompress`` a fourth cycle after the return register. It met timing at +20.9 ps, but the workload bench fell from 1.9860 to 1.9365 updates a cycle. Trials with only ``decompress`` one cycle longer (1.9403) and only ``compress`` one cycle longer (1.9852) showed that the longer fill path was the cause. It also added 514 flops, which would have pushed the 28 chains past 350 flops.

Results
-------

Both runs use the same floorplan scripts (commit f5c5155, whose macro origin change alone moved the slice from -33.4 ps to +16.2 ps); this run is commit 1912d68. Timing is the func constraints at the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - before (f5c5155)
     - after (1912d68)
   * - cells after synthesis
     - 44,652
     - 43,699
   * - flops
     - 9,596
     - 9,698
   * - outline, um
     - 160.002 x 105.030
     - 159.138 x 104.490
   * - placed cells, cell area, utilization
     - 50,574, 7,510.8 um2, 53.5%
     - 48,966, 7,381.9 um2, 53.3%
   * - setup, worst and total, slow corner
     - +16.2 ps, 0
     - +50.6 ps, 0
   * - worst codec end
     - +24.7 ps (``u_compress.out_record[47]``)
     - +50.6 ps (``u_compress.out_record[48]``)
   * - codec ends under +40 ps among the 80 worst
     - 49
     - 0
   * - hold, worst, fast corner, before the tree
     - -0.1 ps
     - -2.5 ps
   * - chains
     - 28 of 342 or 343
     - 28 of 346 or 347

After the change the codec stages end at +50.6 ps (compress extract), +64.6 ps (decompress block counts, from the ``rret_data`` inputs), +68.8 ps (decompress deposit and credit) and +77.2 ps (decompress prefix counts). The worst configuration byte path has +72.4 ps. The tag-to-state read enable, which was the worst path before (+16.2 ps), now has +137.3 ps; that path is untouched, so the gain there comes from the placement alone.

The codec bench, the slice benches and the top bench (all 12 runs in Verilator) pass. The workload run gives 1.9860 updates a cycle, 0.2489 misses a slice cycle and a worst hit of 10 cycles, as before.

Not checked
-----------

- No clock tree, routing or hold repair has run; the hold figures are before the tree.
- The slice's views and the top were not rebuilt, the placed-design checks were not run, and the equivalence proof was not run on this netlist.
- The workload run in the simulator gives 1.9765 updates a cycle at the default seed, before and after the change alike; only the Verilator run meets 1.98.
