Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case. A second reading of the plan raised six more cases (rows R1 to R6). The table keeps the case, its severity, the fix we made, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) and are described in the verification note. Where a row names a check after routing, that check is part of the first full pass and has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A miss entry lives about 62 cycles, so at one miss in 4 cycles 16 entries are not enough and the update ports stall; 8 entries carry one miss in 8 cycles, not one in 6.
     - high
     - ``MISS_DEPTH`` chosen from the workload run among 16, 24 and 32; the specification states what each size sustains.
     - ``test=workload`` figures; runs at 8, 16, 24 and 32 entries in the miss-queue sizing record
   * - 2
     - Responses left the slice in two 32-bit beats, so a second grant to one slice left 11 cycles after acceptance.
     - high
     - One 64-bit beat per response, credits first at the slice arbiter, hit responses ahead of fill responses, stage table recounted to 8.
     - ``test=workload`` (``hit_latency_max_cycles``); ``test=same_queue`` (bursts to one queue and one slice, each hit within 10 cycles)
   * - 3
     - Four grants merged into one miss entry got one response, against one response per grant.
     - high
     - A fill response carries the number of grants it answers and the final state.
     - scoreboard grant sums in every run; pipeline model (no lost response)
   * - 4
     - A writeback carried no address, and an address store at the top costs about 2,400 flops.
     - high
     - Ordered writeback-pending FIFO per slice; the top takes addresses from the slice's queue IDs.
     - record memory checks and the final record check in every run; record protocol model
   * - 5
     - A fill took the victim's queue ID from a line with no valid bit, so after BIST or power-up each first fill wrote a random state to a random queue.
     - high
     - 256 valid flops and pseudo-LRU per slice, cleared by core reset, flush end and BIST exit; invalid victims make no writeback.
     - ``test=misses`` (no write before a fifth queue comes to a set); ``test=mbist`` (traffic after BIST)
   * - 6
     - The victim joined the pending set at L, before its queue ID was known, so a miss one cycle later could refetch before the writeback.
     - medium
     - The victim joins the pending FIFO at the fill's X; a miss checks the FIFO and the fill in W.
     - slice pipeline model; ``test=misses`` (miss on the victim's queue in the following cycles)
   * - 7
     - Slice configuration copies on the core reset were wiped by a core reset alone, so refetched records decoded under zero masks.
     - high
     - Configuration on its own reset; masks written only while quiesced, else ``SLVERR``.
     - ``test=flush`` (core reset after flush, refetch); ``test=axi``
   * - 8
     - A one-bit read epoch wraps after two core resets with reads outstanding, installing one queue's record as another's.
     - high
     - The slot table survives a core reset; stale slots drop their returns; only a full reset clears it.
     - ``test=reset_core`` (two resets in quick succession, late returns)
   * - 9
     - BIST was not sequenced against traffic: returns during March, buffered writebacks, and a TAP reset leaving all-ones tags.
     - high
     - Quiesced state defined; BIST refused unless quiesced; record port quiet during BIST; every exit clears valid bits, LRU and pointers.
     - ``test=mbist``; ``test=reset_tap``
   * - 10
     - The north arm leaves about 200 um2 beside the buffers against 380 um2 for the record port logic.
     - high
     - Only the buffers and ``rm_*`` port registers in the north arm; the rest in the centre and the inner arms.
     - first top placement record; the spine overflow record (the top still overflows at global route)
   * - 11
     - TDO changes on the falling edge of ``tck``, so a 10 ns budget against the rising edge leaves no time.
     - medium
     - Budget taken against the falling edge, with the reason in the constraints.
     - TAP unit bench (TDO changes only on the falling edge); sign-off timing of ``tdo`` after routing, not yet run
   * - 12
     - 56% utilization meant 56% or 63% depending on whether macros count.
     - medium
     - Utilization is cells with taps plus macros over the partition's area, on the routed partition.
     - the floorplan check, in CI on the placed slice
   * - 13
     - Capture mode with the tester driving ``cfg_clk_en``, raised and not shown.
     - not shown
     - The capture constraints keep ``axi_clk``.
     - early sign-off of the capture constraints in CI; sign-off timing in capture mode after routing, not yet run
   * - 14
     - Port register timing of ``rm_*`` against a late top clock tree, raised and not shown.
     - not shown
     - Port registers sit at the north end of the arm; ``rm_wr_data`` comes from the buffer macro's read register.
     - sign-off port skew and slack after the top's clock tree, not yet run
   * - R1
     - A configuration reset alone wiped the codec masks under live queues, and the records packed or unpacked afterwards were wrong.
     - high
     - Masks and bases, and the slice copies, are cleared only by a full reset.
     - ``test=reset_cfg``
   * - R2
     - A hit response overtook an earlier fill response of the same queue at the output, showing an older state after a newer one.
     - high
     - A hit response absorbs a waiting fill response of its queue.
     - ``test=misses`` (a fill response held in the queue while another hit is shown); egress unit bench
   * - R3
     - A core reset marked returned or never-accepted slots stale, so they leaked and the next flush never finished.
     - high
     - Only slots whose read was accepted and has not returned become stale.
     - ``test=reset_core`` (returns held, reads not yet accepted, then a flush that must finish); record port unit bench
   * - R4
     - An asynchronous reset assertion reached synchronous-reset flops and the slot table inside their setup window.
     - medium
     - Both edges of the core and configuration resets pass a two-flop synchronizer.
     - sign-off crossings on the final netlist, not yet run; unit bench of the reset synchronizer
   * - R5
     - One ``wb_head`` per write and a 3-cycle acknowledgment loop spaced one slice's writes 3 cycles apart.
     - high
     - Each slice sends up to four queue IDs ahead into an address FIFO per slice at the top.
     - ``test=misses`` (one slice's writes on consecutive cycles); record port unit bench
   * - R6
     - A nearly full miss queue held hit credits at the arbiter for more than 10 cycles.
     - high
     - Enqueues stop 4 entries earlier than credits.
     - ``test=misses`` (hit latency with a nearly full miss queue); ``test=workload``
