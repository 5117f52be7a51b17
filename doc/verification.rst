Verification
============

The top-level testbench (``tb/``) drives ``vqc_top`` only through its ports and checks it against the rules of the interface note. It was written from the specification, apart from the RTL. A scoreboard keeps every queue's expected state and checks each response: the credit exactly, in credit-stream order; the grant counts, which must add up to the grants sent; per-queue order; and a ``pkt_count`` that never falls and never exceeds the enqueues accepted so far. A record memory model returns reads after a set or random delay, in or out of order, takes read data at acceptance, and checks the tags, one read per queue at a time, and no read of a queue whose write waits. Every run ends with a flush, after which each record in the memory must equal the bench's own packing of its queue's state.

Bench runs
----------

Each run is one entry of the bench's plusargs and passes on its last line, ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the sustained miss-heavy load; prints ``FIGURE updates_per_cycle``, ``FIGURE misses_per_slice_cycle`` and ``FIGURE hit_latency_max_cycles`` over a 4,000-cycle window after 2,000 cycles of warm-up
   * - ``test=same_queue``
     - back-to-back updates to one queue; bursts to one queue, one slice and one set, each hit answered within 10 cycles
   * - ``test=misses``
     - an empty way filled before any eviction; merges; fills whose victim has updates in flight, with misses on the victim's queue in the following cycles while the write channel is held; a hit taking over a waiting fill response; one slice's writes on consecutive cycles; hit latency with a nearly full miss queue
   * - ``test=backpressure``
     - random readiness on every port, late and out-of-order returns, AXI response back-pressure
   * - ``test=reset_core``
     - core reset in mid-traffic with an access in the first cycle after it; two resets in quick succession with reads outstanding; a reset with returns held and reads not yet accepted, then a flush that must finish
   * - ``test=reset_cfg``
     - configuration reset alone in mid-traffic: a write abandoned, masks kept, an access right after; then a full reset clears masks and bases
   * - ``test=reset_tap``
     - instruction capture, IDCODE, BYPASS and unused codes; ``trst_n`` in mid-traffic with ``tck`` stopped, then IDCODE on the first scan after
   * - ``test=flush``
     - no update accepted while a flush runs, ``FLUSH_BUSY`` shown, then a core reset and every queue fetched again under the kept masks
   * - ``test=mbist``
     - BIST refused in mid-traffic; a full run after a flush with all 34 fail bits read back clear and the record port quiet; aborts by ``trst_n`` and by the abort bit; traffic checked after each
   * - ``test=axi``
     - ID, reset values, write strobes, ``DECERR``, read-only writes, address and data apart, ``SLVERR`` under traffic, counters, sticky bits set and cleared, configuration kept over a core reset
   * - ``test=codec``
     - 128 vectors under four mask sets from the reference model: formats, negative deltas, overflow and ``OVERFLOW_COUNT``
   * - ``test=mixed +seed=7``
     - random phases of load, back-pressure and memory timing, with flushes and core resets in between

The workload
------------

Both streams are always valid and ``rsp_ready`` is high, with a 48-cycle record memory. Each stream visits the slices in turn. Enqueues go to idle queues, which miss, in 95% of cases, and grants go to queues that stay cached, as the fabric scheduler grants queues that it knows to be backlogged. Each slice then misses about once in four cycles, which fills the record read port.

Every grant needs a response of its own, and the response port carries one a cycle, so at one grant a cycle the port has no spare cycle. Grants that miss are answered later by fill responses, which can only use the cycles that missing grants leave free. With half the grants missing (``+grant_cold=500``) the engine is held by the response port and sustains about 1.4 updates a cycle (see the sizing record in runs/). We report that figure beside the workload's and do not count it as the workload.

Other checks
------------

- Unit benches (``make unit``) for the codec, the slice pipeline and miss queue, the top's units, and the TAP and BIST, each ending in ``N passed, N failed``. Each was seen to fail on a mutated copy of its RTL.
- The reference model's tests (``make model-test``), including a check that the committed vectors equal what the model generates.
- The Murphi models of the record protocol and of the slice pipeline (``make model``), described in the model-checking note.
- Sign-off's bench, coverage and mutant checks, which run the bench above.

What is not checked yet
-----------------------

- The bench on the synthesized and routed netlists (gate-level runs).
- BIST fault detection through the ports: a faulty macro is covered only by the BIST unit bench.
- The test-mode branch of the reset synchronizer and the saturation of the status counters.
- Scan shift through the chains, which needs the stitched netlist.
