Slice placement on the committed RTL
====================================

The committed slice (40,279 cells, 8,515 flops) went through floorplan, scan swap, global
placement, stitching by placement with lockup latches, repair and detailed placement, with its
record pins packed next to the centre end of the port edge. Timing is
the func constraints at the slow corner with placement parasitics and ideal clocks, 5%
derates, 10% on the macros and 30 ps of setup uncertainty; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - outline
     - 155.8 x 102.3 um
     - 153.144 x 100.440 um
   * - placed cells
     - 49,028 (7,089.8 um2)
     - 45,517 (6,752.2 um2)
   * - utilization, placed
     - 53.5%
     - 53.5%
   * - setup, worst
     - +10.5 ps
     - +32.4 ps
   * - setup, total negative
     - 0
     - 0
   * - hold, worst, before the tree
     - -3.0 ps
     - +5.6 ps
   * - chains
     - 22 of 392 or 393
     - 26 of 327 or 328, each ending in a lockup latch

The worst setup path runs from ``u_compress.mask_q[32]`` through the inverse butterfly's
control to ``u_compress.out_record[36]`` (905.8 ps against 938.2). The closest hold end is the
record return input ``rret_data[3]`` into ``u_missq.u_fill_buffer.decode_record[3]``. On the
previous slice netlist (40,856 cells) the same flow gave +8.2 ps of setup and -2.5 ps of hold,
so the goal of coming within 50 ps of 1.0 ns at the slow corner is met on both.

The floorplan check passes every item, among them utilization (53.5% in the range 50 to 56),
keep-outs, facing pairs, macro edges, pin side and order, and the chains (8,515 flops in 26
chains, 327 to 328, every end latched). The placed check with the flow constraints finds no
empty query, no unconstrained endpoint, eight fixed macros inside the core and no floating
supply pin.

What failed or was not checked
-------------------------------

- The placed check reads the flow constraints only. With a mode's constraints it counts the
  pins held constant by case analysis (scan enables, tied macro bits behind the BIST muxes) as
  unconstrained, so the modes are left to the early sign-off, which passes them.
- No clock tree, routing or hold repair yet.

.. image:: vqc_slice_placed.png
