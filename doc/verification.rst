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

Gate-level simulations
----------------------

``make gate`` runs the simulator on the layout netlists, in four states from X and without timing, with the kit's cell models and our behavioural macro models. The netlists are written from the routed databases (``6_final``) once they exist and from the placed ones (``3_place``) until then. ``GATE_SLICE_ODB`` and ``GATE_TOP_ODB`` name other databases. The kit models only its R cells, so the L and SL cells take the same models under their own names. Flop and latch outputs get 10 ps, so that a flop behind more zero-delay clock buffers than the flop that drives it still takes the data from before the edge.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``gate-scan-slice``
     - shift (``test_mode`` and ``scan_en`` high, 100 MHz) through all 28 chains of the slice netlist
   * - ``gate-scan-top``
     - shift through the top's own chains and the four slices' chains from the top's scan ports, on the top netlist with the slice netlist in each copy
   * - ``gate-mbist-good``
     - BIST of all 34 macros started through the TAP (``tck`` 50 MHz, off the 1 GHz core clock's grid), status read back through the TAP until done, every fail bit clear, done within 20,000 core cycles, update ports closed and record port quiet while it runs
   * - ``gate-mbist-stuck``
     - the same run with one cell stuck in one macro (``GATE_STUCK_MACRO``, ``GATE_STUCK_CELL``), which must be the only macro reported failing
   * - ``gate-xcheck-rtl``, ``gate-xcheck-netlist``
     - no control output unknown in any cycle from the release of reset through 300 idle cycles, 2,000 cycles of traffic and 300 more

Chain lengths come from the netlist. ``tb/gate/scan_chains.py`` follows each ``scan_in`` port through repeaters, scan flops and lockup latches to its ``scan_out`` port, into and out of each slice copy, and counts the flops and the inversions (every SDFH flop inverts, having only QN). It fails when a chain does not end on its own port, when a scan flop is on no chain or on two, or when a chain's length, first flop or last flop differs from the layout flow's chain report. Each chain then takes a pseudo-random sequence of its own, and its output must show that sequence, inverted where the chain inverts, exactly its length in cycles later, with no X. The testbenches also stop on a netlist whose scan ports differ in number from the RTL's, which the connection itself does not check.

The stuck-cell models (``models/stuck/``) are our macro models with one read bit forced, in the instance whose path ends with ``+stuck_macro``. The testbench names each fail bit by the MBIST_STATUS table of "Interface of vqc_top", section "Test access port".

The control outputs checked are ``enq_ready``, ``crd_ready``, ``rsp_valid``, ``rm_rd_valid``, ``rm_rdata_ready``, ``rm_wr_valid``, the five AXI valid and ready outputs and ``tdo`` at the top, and each slice's credits, response flags, refetch, writeback and status valids, ``bist_done`` and ``bist_fail``. The top has no ``tdo`` enable. The traffic covers enqueues and grants to random queues with random back-pressure, record reads returned after 48 cycles, writebacks, AXI reads and writes and an IDCODE scan.

Results
^^^^^^^

We ran these on the slice placed from commit bc7c76b and on the top placed from the same commit in a separate build, since the shared top placement then predated the 28-chain slice. ``make gate`` took 30 s on 2 threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - scan, slice
     - ``SCAN PASS``
     - 28 chains of 342 to 343 flops, 9,596 flops, 407 shift cycles
   * - scan, top
     - ``SCAN PASS``
     - 122 chains of 342 to 441 flops, 42,794 flops, 123 lockup latches, 505 shift cycles
   * - BIST, good macros
     - ``MBIST PASS``
     - 34 macros pass, ports reopen 2,576 core cycles after the start's Update-DR (closed for 2,570), done on the 4th status read
   * - BIST, stuck cell
     - ``MBIST PASS``
     - ``u_slice2.u_tag.u_way1`` word 37 bit 13 stuck at 1, only that macro fails (MBIST_STATUS bit 21), same cycle counts
   * - unknowns, RTL
     - ``XCHECK PASS``
     - 2,600 cycles with 649 enqueues, 1,213 grants and responses, 1,856 record reads, 862 record writes and 4 AXI reads
   * - unknowns, netlist
     - ``XCHECK PASS``
     - the same cycles and the same counts as the RTL

A slice netlist with the clock tree of a trial run (``4_cts``) also passed the slice scan, both BIST runs and the netlist check for unknowns.

Each check was seen to fail on a bad input. A chain table with one chain a flop long, one short and one with its inversion flipped gave ``SCAN FAIL: 3 of 28 chains, 131 wrong bits``. The top placed before the slice had 28 chains left 2,736 slice flops on no chain. A stuck cell without its expected fail bit gave ``MBIST FAIL``. An AXI slave whose read valid lost its reset gave ``XCHECK FAIL: 4 cycles with an unknown control output``.

The top's 10 chains hold 441 flops each, above the 350 that the specification allows for a chain and 29% longer than the slice's, so the scan run passes on a chain plan that misses its limit. The routed netlists have not been run yet.

What is not checked yet
-----------------------

- The bench on the synthesized and routed netlists (gate-level runs).
- BIST fault detection through the ports: a faulty macro is covered only by the BIST unit bench.
- The test-mode branch of the reset synchronizer and the saturation of the status counters.
- Scan shift through the chains, which needs the stitched netlist.
