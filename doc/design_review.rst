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
     - 256 valid flops and LRU order per slice, cleared by core reset, flush end and BIST exit; invalid victims make no writeback.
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
   * - U1
     - Capture mode with the tester driving ``cfg_clk_en``, raised and not shown.
     - not shown
     - The capture constraints keep ``axi_clk``.
     - early sign-off of the capture constraints in CI; sign-off timing in capture mode after routing, not yet run
   * - U2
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

Second round: the floorplan after the first top route
-----------------------------------------------------

The first top route failed at the centre cuts and in the crowded spine, so the floorplan was changed (the specification's Floorplan section, "Pins on two edges", and its Fill responses section). The change was read for faults from the requirements and the plan alone before we built it. Rows 13 to 18 are those cases. Each was shown on the plan, not on the design, and we added the test, model interleaving or count that would show it and ran it on the design.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The north-south arms hold about 1,430 um2 of rows beside the buffers against about 1,350 um2 of ``recport``, ``cfg``, ``tap``, ``mbist_ctrl``, synchronizers and clock gate, 88% of the rows.
     - high
     - The record port was slimmed and then split into a front end per slice pair and a core beside the buffers, the slot table gave way to a count of outstanding reads, and the fill response queue left the spine for the slices. The buffers' BIST engine stands beside them, rows fill the 1.2 um gaps beside the buffers, and the north arm is counted from the synthesized top before any layout run.
     - arm budget and placed density (the top arm budget, north arm route and BIST band records): north arm 70.0% placed with the slices flush and 70.4% on tracks against 70%, spine 36.6%; on the release's layout, with every port buffered and one tie cell for eight of the record buffers' mask pins, 69.9% and 36.9% (the first release run record)
   * - 14
     - The top buffers' BIST engine in the south arm drives about 80 nets to the buffers in the north arm and reads 128 back across both cuts, and north-edge ports over a partition detour through the east-west arm.
     - high
     - The buffers' BIST engine is its own instance (``u_buffer_bist``) beside the buffers in the north arm, so only start, abort, done and two fail bits cross to ``mbist_ctrl``. North and south ports lie within the north-south arm's span, and the cut count takes every net class.
     - the floorplan check (north and south ports within the arm's span; it fails on the old pin map with 412 ports over the slices); the arm budget count by net class in the top arm budget record
   * - 15
     - At two updates a cycle the port sends one response a cycle, so fill responses get only the cycles that hits leave free and their backlog has no downward drift; a waiting fill response that held its miss entry would stall the update ports.
     - high
     - Fill responses wait in a store of four entries in each slice; the fill frees its miss entry at X as before. A response that has waited 48 cycles asks for an empty credit cycle. The specification states that the sustained figure uses the whole port and derives the wait after the fill's X (at most 258 cycles, 234 while no credit waits at L, against 128 stated before from measurement). The wait after the record's return has no bound without a limit on a slice's backlog of fills and ``rm_wr_ready`` high, so its 320 cycles stay a bench limit set over measurement.
     - ``make bench-figures``: 40 seeds give 1.9823 to 1.9952 updates a cycle, worst hit 8, worst fill wait 98 to 231 cycles, store high-water 4; a quarter of grants missing 1.6925 (wait 236), half 1.3185 (wait 181, worst hit 10); fill's X to port 75 to 118 cycles at 40 seeds, 82 and 45 with grants missing, 224 in ``make bench-fill-bound``; the fill store sizing record
   * - 16
     - (A) The fill of Q installs its line at L in cycle 100, a grant of Q hits in cycle 101, and its hit response leaves ahead of the fill's. (B) A hit absorbs a waiting fill response in the cycle in which the top takes it, and both leave, answering three grants as five.
     - high
     - Take-over is decided at X in the slice against the store, and at the top against the slice's fill register on arrival, and a response is never taken over and sent in one cycle. Both interleavings were put into the fill response model before the RTL changed.
     - fill response model (``make model``; its counterexamples for the missing take-over and for a take-over and send of one response are kept as directed scenarios); slice unit bench (a hit one to four cycles after its fill, the take-over in the sending cycle); ``test=misses`` and ``test=fill_timing`` sweeps around the return and the port's release
   * - 17
     - A configuration reset alone in mid-traffic clears the masks, bases, slice copies and slot table, so live records no longer decode.
     - high
     - Already handled: the masks, bases and slice copies clear only on a full reset.
     - ``test=reset_cfg``: a configuration reset alone in mid-traffic, every queue fetched again afterwards and checked against the model, and a second configuration reset with stale returns due; passes
   * - 18
     - The fill response store adds about 375 um2 to each slice, from 54.5% to about 57% at the frozen outline.
     - medium
     - The outline stays as frozen; the store is four entries, sized from the runs (the fill store sizing record).
     - the floorplan check on the routed slice: 56.1% at the frozen outline (55.1% placed), from 276 um2 of cells added after RTL freeze by the fill response store, the pulls and the whole-record writeback lane

The amended specification, with every architecture change made since the plan (the shared hit response queue and its room, the credit port opening only with hit room, the return slot fixed as {slice, entry}, the per-slice writeback regions, ``MISS_DEPTH`` 32, the fill responses held in the slices and the two-edge floorplan), was then reviewed by a reviewer who had no part in it and was given only the requirements and the specification. Rows 19 to 30 are the findings. Cases that the reviewer worked through without a fault included the outline and IR arithmetic, the miss entry lifetime, slot and region sizes, the five-bank hit ring, the take-over example of the Fill responses section, the deadlock loops of credits, stores, miss entries and writeback room, flush and BIST entry with fill responses waiting, and the AXI clock's edges.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Three cold queues of three slices each get a grant that misses, their fill responses reach the top's fill registers, and a grant of each queue follows. Each later hit was flagged and sent its slice's fill response first, in port cycles that the hit room did not count, so hot grants behind them left 11 cycles after acceptance (12 with four slices).
     - high
     - A hit that arrives while its slice's fill register holds a response of its queue takes it over on arrival (grants added, its own newer state) and the register is emptied. A fill response never uses a port cycle while a hit waits.
     - egress unit bench (take-over on arrival, none on the edge the register leaves, a sum of 255); fill response model (take-over at the top missing or made before the edge: both fail); worst hit 8 at every one of 40 seeds and with a quarter of grants missing
   * - 20
     - All grants go to one slice and hit, one a cycle, and that slice's enqueue ages every 9 cycles. Each aged enqueue took a credit's slot and shifted every later credit by a cycle until the stream had a gap, so hits settled near 11.3 cycles.
     - medium
     - Credits always go first. An aged op raises the slice's pause request and the top leaves a credit cycle empty for it.
     - slice unit benches (a credit every cycle while an enqueue ages: every credit issues one cycle after its lane cycle and the aged enqueue takes the empty cycle); worst hit 8 at every seed
   * - 21
     - Twenty grants to cold queues, five a slice, miss, and from then on every grant hits. One hole in 8 cycles frees one port cycle, so the eighth fill response left 69 cycles after its X and the twentieth 153, over the 64-cycle bound.
     - medium
     - The top closes the credit port in every cycle in which more late fill responses and aged ops are raised than empty credit cycles were left in the last 8 cycles. With it a fill response leaves at most 234 cycles after its X, 258 if credits wait at L, as the specification's Fill responses section derives; the 64 and the later 128 cycles had not been derived and are withdrawn.
     - ingress unit bench (the empty cycles against a reference); ``make bench-fill-bound``, five fill responses of one slice behind a grant a cycle that hits there, with the other slices' registers kept full ahead of it (224 cycles, and a failure when run with a limit of 223); the figure runs time every fill from X against 258 (75 to 118 cycles at 40 seeds); the return to port in every bench run against the bench's 320
   * - 22
     - A hit was flagged against a fill response that left its register on the same edge, and the flagged head then waited on an empty register, which could deadlock the response port.
     - medium
     - No flags (row 19).
     - egress unit bench; fill response model
   * - 23
     - Every slot of a slice holds a read at a core reset and the record memory answers in 200 cycles. A grant to a cold queue accepted just after the reset allocates a miss entry whose slot is stale, its request waits about 200 cycles, about 400 grants of its queue merge, and the 8-bit count holds at 255, so about 150 grants are never answered.
     - medium
     - The update ports stay closed after a core reset until no slot is stale.
     - every bench run checks that the update ports stay closed after a core reset while reads from before it are out; record port unit bench (drain after back-to-back core resets, a read in the port register at the reset); ``test=reset_core``
   * - 24
     - After a core reset, a queue whose stale read is still outstanding can be read again by a new miss entry, so two reads of one queue are outstanding.
     - low
     - Row 23.
     - as row 23
   * - 25
     - From the port widths, neither edge for the configuration group keeps every centre cut within 290 nets: the east-west cuts carry 272 nets of lanes and responses, 333 with a pair's configuration group; the north-south cuts 323 with the north pair's scan ports routed south.
     - medium
     - Configuration, status and BIST pins on the north-south edges with ``cfg`` in the south arm, the north pair's scan ports on the north die edge, and the update lanes narrowed to the 54 and 37 bits that the slices use, 37 nets fewer across the east-west cuts.
     - cut counts before placement 271 north, 275 south, 243 west, 251 east; after the top's global route 290, 300, 284 and 272 against 481 and 462 usable tracks, with no overflow at the cuts (top BIST band record)
   * - 26
     - The routed slice at 54.5% plus about 375 um2 of fill response store comes to 56.8% at the frozen outline, above 56%.
     - low
     - The outline stays frozen and the utilization is reported as measured, with its reason.
     - as row 18
   * - 27
     - The interface said a hit response always carries one grant, while a hit that takes over a fill response carries more.
     - low
     - The interface now says a hit carries one grant or more when it took over a fill response.
     - the bench's scoreboard checks grant sums per queue, not a fixed count
   * - 28
     - The reason given for sending ``wb_head`` ahead was that 3-cycle spacing is half the rate the workload needs, but one write in three cycles is more than the workload's one in four.
     - low
     - The reason is a flush's evictions, one a cycle, and bursts of victims, which 3-cycle spacing would hold to a third of the write channel's rate.
     - ``test=flush`` and ``test=misses`` (one slice's writes on consecutive cycles)
   * - 29
     - ``MISS_DEPTH`` 32 gives 1.975 to 1.996 updates a cycle in the four-state simulator, and the specification did not say how 1.98 is accepted.
     - low
     - The specification states the acceptance figures (1.98 updates a cycle, 0.23 misses a slice cycle, worst hit 10, at each of 40 seeds in Verilator) and where lost cycles come from.
     - ``make bench-figures`` at 40 seeds (row 15)
   * - 30
     - The top was read as keeping a copy of the masks and bases that nothing reads (1,216 flops).
     - low
     - Not a fault of the design: ``cfg`` keeps no copy, it forwards each write to the four slices and reads slice 0's. The specification now says so.
     - AXI mask and base writes and reads in ``test=axi`` and ``test=codec``

The record port split that the cut counts then called for (the Record memory protocol section) was reviewed again in the same way. Rows 31 to 39 are its findings. Among the cases worked through without a fault were a read in the port registers at a core reset, core, configuration, full and repeated resets during the drain, slot reuse, every pull answered once, the deadlock loops of the miss queue, fill buffer, writeback room and fill response store, and a write followed by a read of one queue through a front end.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The south pair's merged record traffic counts 199 nets from the port widths, and with the north slices' scan sent south and the north pair's configuration, status and BIST the north-south cut comes to 376 nets against about 290.
     - high
     - The north slices' scan ports are on the north die edge, as the top's port table has them; the specification now says so.
     - the arm budget count with the north slices' scan ports on the north edge and the top's own six chains walked arm by arm (the top chain plan record)
   * - 32
     - The north arm holds at least 512 flops of port registers, count, regions, the north front end and the buffers' BIST engine, 107% of its row allowance with logic.
     - medium
     - The return data and write data take no port registers, pass-through signals are wired at the top, the buffers' BIST engine has one comparator and stands in a band between the buffers, and rows fill the gaps beside the buffers.
     - placed density 70.0 to 70.4% (top BIST band record); 69.9% on the release's layout (the first release run record)
   * - 33
     - The sizing section still describes the return path of the credits, and the fill buffer's depth was not stated.
     - medium
     - The fill buffer's four places and the pull rule are stated in the interface, and the workload was run again at 40 seeds. The miss entry lifetime in the sizing section was not recounted for the pull path.
     - ``make bench-figures`` (row 15)
   * - 34
     - Read literally, the pull rule did not count the pull being offered, so a third pull could be accepted with a two-place fill buffer and its record find no place.
     - medium
     - The interface counts records held, accepted pulls not yet arrived and the pull offered against the fill buffer's four places.
     - slice unit bench (a full fill buffer holding two pulls; the place count asserted never above 4)
   * - 35
     - The interface defined quiesced by busy slots, the specification by outstanding reads; during the drain a BIST start or flush could be accepted while an old read is out.
     - medium
     - Both now say that no record read is outstanding.
     - ``test=mbist`` (a start refused in mid-traffic); ``test=reset_core`` with a BIST start during the drain is not run
   * - 36
     - A read that waits 45 cycles for acceptance and then 200 for its return lets 261 grants merge, so six are never answered.
     - low
     - The 200 cycles are counted from the read's request while returns are accepted.
     - the interface's record memory contract; the bench's record memory returns within it
   * - 37
     - A core reset longer than 200 cycles made the record memory's 200-cycle return impossible, since ``rm_rdata_ready`` is low throughout.
     - low
     - The bound is counted only while ``rm_rdata_ready`` is high.
     - the interface's record memory contract
   * - 38
     - After power-up or scan, a core reset alone leaves the count of outstanding reads unknown, and the update ports can stay closed.
     - low
     - A full reset is required after power-up or a scan test, which clears the count.
     - the four-state run after a full reset (``make gate``, unknown-output run)
   * - 39
     - The unit list and the reset text still named the slot table.
     - low
     - Rewritten.
     - this note

Third round: merge limits, replacement and the kept configuration write
-----------------------------------------------------------------------

Three changes were then read for faults by a reviewer who had no part in them, from the requirements, the specification and the RTL: the per-slice merge limits that hold credits and enqueues at L (the Miss queue section), least recently used replacement by a 6-bit age matrix a set, and a mask or base write carried whole across a configuration reset (the Resets section). Rows 40 to 43 are the findings. Cases worked through without a fault included the flag's lag against the counts' peak of 255, every merge and take-over summing only counted grants, the counts at a core reset, a BIST start and a flush, the deadlock loops of held credits against fills, stores and writeback room, the victim with an invalid way, two fills in one set on consecutive cycles, a configuration reset cutting a read at eight offsets, and one-cycle full resets during a mask write.

.. list-table::
   :header-rows: 1

   * - #
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - 40
     - A mask write kept across a configuration reset, followed 1 or 3 cycles later by a core reset, started while the quiesced flag still held its reset value, took the refusal path and was dropped without a response.
     - medium
     - The engine starts an access only once the quiesced flag has been formed again, 3 core cycles after a core reset.
     - ``test=reset_cfg`` (gaps of 1 and 3 cycles, and a mask write in the first cycle after a core reset); configuration unit bench
   * - 41
     - A hit issued one cycle before a fill in the same set was recorded as used after that fill, so a later fill evicted the fill's way instead of the hit's.
     - medium
     - When a fill at T and a hit at D meet in one set, the hit's touch is applied first.
     - ``test=replacement`` (order ABCD(CE)BDF); slice unit benches with uses kept in issue order
   * - 42
     - The Fill responses section still said that a take-over at the top holds its grants at 255.
     - low
     - Rewritten: the slice's grant count bounds the sum.
     - this note
   * - 43
     - The fill response wait bound named only missing miss entries as a reason for a credit to wait at L.
     - low
     - The grant limit is named too; the bound's counting does not depend on the reason.
     - this note

Fourth round: the packet count limit and the stated throughput limits
----------------------------------------------------------------------

Two changes were read for faults by a reviewer who had no part in them, from the requirements, the documents and the RTL: ``pkt_count`` held at its largest value instead of wrapping, so that enqueues merged into a miss entry give the head and count of the same enqueues applied one at a time, and the throughput and hit latency limits that the interface note states for any traffic. Rows 44 to 46 are the findings. Cases worked through without a fault included every state field on the merged and cached paths (class, count, depth, credit, head and tail, with merge counts up to 255), the response's count held at 16,383, an enqueue and a grant on one edge, a queue evicted and refetched between enqueues, and, for the limits, the credit reserve against enqueue misses, the credit loop of the lane (four credits, back four cycles after the send), the hit room at one grant a cycle, and the empty credit cycles while only pause requests ask.

.. list-table::
   :header-rows: 1

   * - #
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - 44
     - The README's sign-off figures came from the RTL before the count limit, which adds a saturating sum on the same-queue loop at X, and no run covered the new RTL.
     - medium
     - ``make signoff`` again on a fresh clone of the new RTL, its figures in the README.
     - the sign-off run record in runs/
   * - 45
     - A queue at ``pkt_count`` 128 evicted under a mask that keeps 7 bits of it is refetched at 0, and its next enqueue sets the head, against the note's "0 only before a queue's first enqueue" and "never falls".
     - low
     - Both statements name the record packed without a covering mask. The merged and cached paths still agree, since both start from the same fetched record.
     - this note; the reference model's merge test
   * - 46
     - With the misses in turn, traffic whose hits all go to one slice still gets up to 1 + m/2 updates a cycle, so "every update to one slice" did not fit those loads.
     - low
     - The limit is stated as 1 + m/2 with the misses in turn and 1 - m where they may all land on one slice; m can be near 0, so no load has a floor above one.
     - this note
