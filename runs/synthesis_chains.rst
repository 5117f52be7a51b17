Synthesis of both levels and the chain counts
=============================================

Both levels were synthesized from the committed slice RTL and the reworked top at the slow
corner against the flow constraints, with ``MISS_DEPTH`` at its default of 24 and registers
kept under their names. The slice changed twice during this work (40,856 cells and 8,583 flops
at first); the figures are from the netlist that the placed runs used. The top is synthesized against the slice as a black box, so that a
clean build and one with old slice views give the same netlist.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area um2
     - synthesis estimate
   * - slice
     - 40,279
     - 8,515
     - 7,187.2 (1,474.7 of it macros)
     - met with 1 ps to spare
   * - top, own logic
     - 16,190
     - 3,437
     - 2,877.5 (562.3 of it record buffers)
     - missed by 138 ps, ``cfg_wvalid`` to ``u_cfg.u_axi_slave.w_data_q``

The largest units, as synthesis reports them (cells, flops):

.. list-table::
   :header-rows: 1

   * - slice unit
     - cells
     - flops
     - top unit
     - cells
     - flops
   * - ``missq``
     - 12,395
     - 3,315
     - ``egress_fill_queue``
     - 3,569
     - 894
   * - ``compress``
     - 4,992
     - 406
     - ``egress_hit_queue``
     - 2,729
     - 642
   * - ``slice_cfg``
     - 4,277
     - 1,224
     - ``writeback_path``
     - 2,143
     - 607
   * - ``tag``
     - 3,475
     - 583
     - ``egress``
     - 1,695
     - 79
   * - ``decompress``
     - 2,997
     - 295
     - ``slot_table``
     - 1,615
     - 288
   * - ``fill_buffer``
     - 1,389
     - 615
     - ``recport``
     - 1,173
     - 324
   * - ``slice_in``
     - 1,907
     - 624
     - ``cfg``
     - 519
     - 74
   * - ``update``
     - 1,824
     - 538
     - ``axi_slave``
     - 313
     - 105

Chains
------

Of the top's 3,437 flops, the 62 on ``tck`` and the four reset synchronizer flops stay out of
scan, which leaves 3,371. The slice's 26 chains hold 327 or 328 flops. Ten top chains hold 337
or 338, so every chain of both levels is within 3.3% of the longest; eleven would give 306 or
307, 6.7% below the slice's 328, and nine give 375, over 350. ``TOP_CHAINS`` is now 10.

At 32 miss entries the slice gains about 900 flops; 26 chains would then hold about 362, and
28 would be needed (about 336 each, within 0.6% of the top's 338).

What failed or was not checked
------------------------------

- The top's estimate misses 1.0 ns on the AXI write channel's input path, from a 1.0 ns input
  budget against ``axi_clk``. The placed top meets it (see the top's spine record).
- The earlier top synthesis read the slice's old timing view, which no longer matched the
  slice's ports (``rsp_no_hit``, ``rsp_no_fill``, the scan width), and stopped. The black box
  avoids that dependence.
