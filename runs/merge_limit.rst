Merge limits
============

Merge counts are 8 bits. A miss entry, a fill response store entry and a take-over of the top's
fill register used to hold their count at 255 while the credit sum, byte sum and last pointer went
on. A fill can wait without bound after its record has returned, for a store place while
``rsp_ready`` is low or for writeback room while ``rm_wr_ready`` is low, and the update ports
stayed open meanwhile. Grants were then never answered and enqueues were lost from ``pkt_count``.

We replaced the clamps by two counts a slice (grants not yet answered beyond the slice, enqueues
not yet applied to a line) and a registered hold of credit and enqueue issue at 253, as the
specification's Miss queue section derives. The clamps became assertions and the saturation
status was removed.

Runs
----

The merge limit phase of the top bench (``+test=merge_limit``, also the first phase of
``test=backpressure``), with the record memory answering 48 cycles after accepting a read.

On the RTL before the change (Verilator; the simulator printed the same lines):

.. code-block:: text

   ERROR cycle 1619: response for queue 12070 (grants 255 fill 1): credit 000211, expected 0000ff
   bench: merge limit, response port held: 529 grants of queue 12070 accepted, 255 answered by 1 responses
   ERROR cycle 34687: record write of queue 13596: 1820000000e107fa is no state the queue passed through (latest packs to 1820000000e10e12)
   bench: merge limit, write channel held: 450 enqueues of queue 13596 accepted, record pkt_count 255 depth 450
   BENCH FAIL

After it:

.. code-block:: text

   bench: merge limit, response port held: 252 grants of queue 12070 accepted, 252 answered by 3 responses
   bench: merge limit, write channel held: 450 enqueues of queue 13596 accepted, record pkt_count 450 depth 450
   BENCH PASS

Figures
-------

Workload runs of the figure build (store probe) in Verilator, before and after. Every FIGURE line
of these ten runs is the same before and after, so the limits never acted in them.

.. list-table::
   :header-rows: 1

   * - Run
     - Updates a cycle
     - Misses a slice cycle
     - Worst hit, cycles
   * - ``+seed=1`` to ``8``
     - 1.9897 to 1.9935
     - 0.2484 to 0.2500
     - 8
   * - ``+grant_cold=250``
     - 1.6925
     - 0.2436
     - 8
   * - ``+grant_cold=500``
     - 1.3185
     - 0.2131
     - 10

The design's own workload run gives 1.9915, 0.2500 and 8 in Verilator and 1.9912, 0.2464 and 8 in
the simulator, before and after.

Slice synthesis at the slow corner, before any repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area, um2
   * - before
     - 46,247
     - 10,062
     - 7,978.4
   * - after
     - 46,231
     - 10,094
     - 7,993.6

Not run
-------

Sign-off's bench, coverage and mutant checks, the gate-level runs, the top's synthesis and any
layout were not run on this change. The slice's scan chains are sized for 10,062 flops and now
have 32 more.
