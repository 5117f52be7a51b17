Top placement against the spine
===============================

The first top placement stopped in global placement. The top netlist was synthesized from the
top RTL as it stood in the working tree (26,273 cells, 6,221 flops, 4,260.8 um2 with the two
record buffers), and the slices were placed from a provisional 117.7 x 77.0 um view, so only
the top's own area was under test.

.. code-block:: text

   [ERROR GPL-0301] Utilization 142.183 % exceeds 100% in region top-level.

Diagnosis
---------

With slices at the four corners and 9.99 um arms, the spine has about 3,400 um2 of rows
(245.3 x 9.99 for the east-west arm, twice 77.0 x 9.99 for the north-south arm, less the two
record buffers of 281 um2 each). The top's standard cells alone need about 3,700 um2 before
scan, against the plan's 13,000 cells. The response queues (four copies of 818 flops), the slot
table (1,164 flops) and the writeback path (812 flops) are 85% of the top's flops.

Fix
---

Not for the layout: the arms stay at 10 um. The top logic has to shrink to roughly half, which
the shared response queues now being written aim at, or move into the slices. The run will be
repeated on the next committed top RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - top cells
     - about 13,000
     - 26,273
   * - top flops
     - about 3,000
     - 6,221
   * - spine row area used
     - under 70%
     - 142%
