Slice first synthesis
=====================

The slice RTL as it stood in the working tree, with ``MISS_DEPTH`` at its default, was
synthesized at the slow corner against the flow constraints (all three thresholds, registers
kept under their names). Synthesis reports the 1.0 ns clock met by its layout estimate, with
2 ps to spare.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area um2
     - flops
   * - missq
     - 13,506
     - 1,961.4
     - 3,339
   * - compress
     - 4,927
     - 651.3
     - 406
   * - slice_cfg
     - 4,241
     - 656.1
     - 1,224
   * - update
     - 3,119
     - 487.9
     - 538
   * - tag
     - 3,055
     - 427.7
     - 583
   * - decompress
     - 2,970
     - 366.8
     - 295
   * - slice_in
     - 2,122
     - 320.5
     - 696
   * - fill_buffer
     - 1,946
     - 304.8
     - 635
   * - slice total
     - 42,676
     - 7,456.6 (1,474.7 of it macros)
     - 8,631

Consequences
------------

- The outline at 56% (cells grown by the scan swap and 10% for repair and the tree, taps and
  macros) comes to 155.8 x 102.3 um, against the plan's 117 x 77 um. The top grows with it to
  321.7 x 214.6 um.
- 8,631 flops do not fit 22 chains of 350. With 25 slice chains of 345 or 346 flops and 18 top
  chains of about 345 (6,205 scan flops at the top), every chain is within 1% of the longest.
- The cell count is 1.6 times the plan's estimate but under the locked 52,000.
