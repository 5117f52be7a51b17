VOQ state cache and record codec
================================

The engine holds the active virtual output queues of 128K queues (``qid[16:0]``) decompressed, and applies enqueue updates from the packet writer and credit grants from the fabric scheduler to them. Compressed 64-bit records of all queues live in the chip's record memory, outside the block. Eight engines serve the chip's one million queues. The ports, formats and registers are given in the interface note; this note is the plan of the design.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core clock
     - 1.000 ns at SS, 0.63 V, 100 C
   * - throughput
     - 2 updates per cycle, with each slice missing up to once in 4 cycles
   * - record memory
     - one 64-bit read and one 64-bit write per cycle, 48-cycle round trip at the port
   * - hit latency
     - 8 cycles from acceptance to ``rsp_valid`` unloaded; under load, the interface note's throughput table
   * - same queue
     - an update sees the previous update's result, in the engine's order, on the next cycle
   * - levels
     - ``vqc_slice`` hardened and placed four times, ``vqc_top`` with its own logic in the spine
   * - macros
     - 34: per slice four ``fakeram7_64x28`` and four ``fakeregfile_128x64``, two ``fakeregfile_128x64`` at the top
   * - miss entries
     - 32 per slice (``MISS_DEPTH``), chosen in the sizing section

Data flow
---------

A steering stage at the top hashes each queue ID to one of four slices and a set inside it (``h = qid[7:0] ^ qid[15:8] ^ qid[16]``, slice ``h[1:0]``, set ``h[7:2]``). Each slice caches 256 queues (4 ways by 64 sets, 128-bit state). A hit is updated in place and a grant answered at once. A miss never stalls the stream: it waits in the slice's miss queue, where later updates to the same queue merge as pending deltas, while its record is read from the record memory. On return the record is decompressed, merged and installed by a fill, and the victim line is compressed and written back.

Units
-----

Slice (``vqc_slice``, instances ``u_slice0`` to ``u_slice3``):

- ``slice_in``: enqueue and credit input queues, and the arbiter that issues one update, fill or flush eviction per cycle.
- ``tag``: four tag macros, 4-way compare, 256 valid flops and the LRU order of each set in flops.
- ``state``: four state macros; a pair holds two ways, each 128-bit line split over a low and a high macro.
- ``update``: line bypass, update ALU, response formation, and the fill response store, where a fill's response waits until the top can take it or a later hit of its queue takes it over.
- ``missq``: miss entries with pending deltas, refetch requests, the fill buffer and the writeback-pending FIFO.
- ``compress``, ``decompress``, ``bfly_decode``: the codec.
- ``slice_cfg``: the slice's copy of the codec configuration.
- ``slice_mbist``: BIST engine for the slice's eight macros.

Top (``vqc_top``):

- ``ingress``: port registers with skid buffers, queue hash, credit counters for the slices' input queues, update lanes.
- ``egress``: a hit response queue shared by the slices, one fill response register per slice, and the output register. Hits go first.
- ``recport``: the record port core (read port, count of outstanding reads, return buffer, notifications and pulled transfers, writeback buffer in four regions, write channel) and a record front end per pair of slices (request and pull merge, writeback address FIFOs, writeback record merge).
- ``cfg``: AXI4-Lite slave on ``axi_clk``, registers on ``core_clk``, configuration bus, flush control, status counters.
- ``tap``: IEEE 1149.1 TAP and its data registers on ``tck``.
- ``mbist_ctrl``: BIST start and result collection for all 34 macros, and the BIST engine for the two top macros.
- Wrappers: macros (with their BIST input muxes), the AXI clock gate, reset synchronizers and two-flop synchronizers.

The hit response queue is a ring of two rows of five banks. The arrivals of one cycle take consecutive positions, so each bank takes at most one of them through a rotation of the four slices' responses, and every entry is written from its bank's single input. Five banks rather than four keep the ring at the 10 entries of the hit room, because four consecutive positions fall into distinct banks also across the wrap.

Pipeline
--------

Cycle 0 is the cycle in which a port accepts the update. Each row is the cycle in which that stage's register holds it, for a hit.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
     - work
   * - 1
     - P
     - top
     - port register; hash; input queue credit; lanes driven
   * - 2
     - L
     - slice
     - input queue head; arbiter; tag address (or the fill's tag write)
   * - 3
     - T
     - slice
     - tag read, 4-way compare with the valid flops, state read address
   * - 4
     - D
     - slice
     - state read, 128 bits from the pair that holds the way
   * - 5
     - X
     - slice
     - line bypass and update ALU; miss merge or allocation; victim to ``compress``
   * - 6
     - W
     - slice
     - state write; response register
   * - 7
     - M
     - top
     - hit response queue
   * - 8
     - O
     - top
     - output register, ``rsp_valid``

Two cycles of the 10 are in reserve.

Rules between the stages:

- The state read of an op sees every write that landed on an earlier edge. A result in W and the two results written on the edge of the op's own read or just after are bypassed into X by line (set and way), youngest first. The X-to-X path forwards the previous result in one cycle.
- Credits go first at the arbiter, always. Fills, then enqueues, take every slot that no credit needs. When the waiting enqueue or fill has been passed over in 8 cycles in which it could have issued, the slice raises its pause request (``upd_crd_pause``), and the top leaves a cycle of the credit stream empty, whose slot the aged op takes. An aged op that took a credit's slot would delay every credit behind it by a cycle until the stream had a gap, and with all grants going to one slice the hit latency would settle near 11 cycles.
- A credit issues only while the miss queue has a free entry for it and for every update in flight from T to X. An enqueue issues only while, beyond that, 4 more entries are free (the credit reserve), so a burst of enqueue misses never blocks hit credits.
- The slice never waits for hit response space. The top reserves an entry of its hit response queue (10 entries) when it sends a credit to a slice. The credit port opens only while hit room is left for the grant it would accept, so an accepted grant never waits for room, and the 10 entries bound a hit's time from acceptance to the port. The entry is released when its response is taken at the port, or when the slice reports at W that the credit op missed (``rsp_no_hit``). The queue is shared because any one slice may take all of the traffic.
- A fill takes one slot. At L it picks the victim way (an invalid way first, else the least recently used), writes the new tag, sets the valid bit and updates LRU. Each line keeps its own queue ID, so the victim needs no tag read. At X the victim's state (with bypass) goes to ``compress``, and the decompressed record plus the entry's merged deltas becomes the new line. An invalid victim makes no writeback. The fill's response, for the grants merged into the entry, leaves from W.
- A fill issues only when its decompressed record is in the fill buffer, the fill response store has a free entry for it and for every fill in flight from T to X, the writeback path has room for a record, and the writeback-pending FIFO has room for its own victim and for the victims of fills still in T, D and X, which have not joined it yet.
- A valid victim joins the writeback-pending FIFO at the fill's X. A held miss entry re-checks in every cycle whether its queue is in that FIFO or is the victim of a fill in X or W, and asks for its record only when it is in neither. A release on the acknowledgment alone can deadlock: if the victim's write was acknowledged before the miss was held, no later acknowledgment comes.
- An update that read the tags before a fill's tag write and misses merges into that fill's entry, because the fill reads the entry's deltas at its own X, after every older update has merged.
- Valid bits and LRU are flops, cleared in one cycle by core reset, at a flush's last line and at every BIST exit. Tag macro contents mean nothing while a way is invalid, so no tag clear is needed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - kit macro
     - use
     - slice
     - top
   * - tags, 64 sets x 28 bits, one macro per way
     - ``fakeram7_64x28`` (1RW, 14.63 x 6.0 um)
     - read every slot, write on fill; bits 16:0 hold the queue ID, the rest are written 0
     - 4
     -
   * - state, 128 words x 64 bits, a pair holds ways 2p and 2p+1 at address ``{way[0], set}``
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - read at T's edge, write at W's edge
     - 4
     -
   * - return buffer, slot-addressed
     - ``fakeregfile_128x64``
     - write on return, read toward the slices
     -
     - 1
   * - writeback buffer, FIFO
     - ``fakeregfile_128x64``
     - write from the slices, read toward the write channel
     -
     - 1

The kit ships no model for ``fakeram7_64x28`` and one with other ports for ``fakeregfile_128x64``, so we keep our own behavioural models of both. A read of an address that is written on the same edge returns the old word. Their Liberty is typical only (0.7 V, 25 C, 218 ps clock to output): timing derates them by 10%, and every figure that rests on it is an estimate. All macro pins are on the left edge on M4.

Miss queue
----------

Each of the ``MISS_DEPTH`` entries holds the queue ID and set, and the pending deltas: number of enqueues and their bytes, the first and last pointer, the last class, the credit sum and the number of grants. An update that misses at X merges into the entry of its queue if there is one, otherwise allocates a free entry. An entry asks for its record (``rreq``) as soon as no writeback of its queue is pending, oldest first. A returned record goes through ``decompress`` into the fill buffer, and the fill applies the deltas in the order of the interface note: ``pkt_count`` plus the count, held at 262,143, ``depth`` plus the bytes, ``tail`` the last pointer, ``head`` the first pointer if the fetched ``pkt_count`` was 0, ``class`` the last class, ``credit`` plus the sum. The fill frees the entry at its X. The result equals the enqueues applied one at a time because, within one entry's merged enqueues, ``pkt_count`` cannot return to 0 after the first.

Merge counts are 8 bits. A fill can wait without bound after its record has returned, for a fill response store place, which only ``rsp_ready`` frees, or for writeback room, which only ``rm_wr_ready`` frees, while the update ports stay open. So ``slice_in`` keeps two counts of updates that can still merge:

- grants: plus one a credit issued; minus a hit response's ``grants`` as it leaves W; minus a fill response's ``grants`` when the top returns the fill credit of its register. The slice keeps the ``grants`` of the one fill response that it has sent.
- enqueues: plus one an enqueue issued; minus one an enqueue hit at X; minus the entry's enqueue count at its fill's X.

Every merge sums a part of its slice's count, since a counted grant sits in the pipeline, a miss entry, the fill response store, the response register or the top's fill response register of its slice, and a counted enqueue in the pipeline or a miss entry. This covers a miss entry's counts, a fill added to a waiting response, a hit taking over a store entry, and a hit taking over the top's register. A credit or an enqueue issues only while a registered flag shows its count below 253. The count takes the registered issue pulse, so it shows an issue from the second edge after it, and the flag lags the count by one edge, so three issues can follow a count of 252 and the count peaks at 255. The enqueue count also takes its decrement a cycle late, which only holds it higher. The L stage sees only the two flags, so its timing is unchanged, and the miss queue needs no search at L. Fills are never held by the counts, so the merged updates always drain and the held stream reopens.

Slice details
-------------

- The miss search runs at D by queue ID, for misses and fills alike, together with the search of the writeback-pending FIFO. Back-to-back misses to one queue are carried along as a chain, so the second merges into the entry that the first allocates. The search of a fill in W covers the victim that has not yet joined the FIFO.
- A held entry keeps the FIFO position of its victim's write and re-checks in every cycle whether that position is still in the FIFO.
- Refetch requests leave in the order entries become ready; a released held entry goes ahead of a new one in the same cycle.
- The LRU order of a set is an age matrix of 6 bits, one for each pair of ways, so the oldest way is decoded from the flops with no arithmetic. A hit touches it at D. A fill writes its valid bit and LRU at T, with a forward to a fill right behind it in the same set, and when a fill at T and a hit at D touch one set the hit's touch is applied first, because the hit issued first. A hit issued in either of the two cycles before a fill is still in T or D at the fill's L, so it does not count for that fill's victim. Taking it from T would put the tag compare on the victim path.
- A fill or flush eviction issues only with a free place in the 4-record writeback FIFO and in the 16-entry pending FIFO; places are reserved at L only for valid victims.
- The enqueue byte sum of an entry is 22 bits, exact up to 255 enqueues. A fill with no merged enqueues keeps class, head and tail as fetched.
- The age bound counts the cycles in which the head of that queue could have issued and another op took the slot (an enqueue with the credit reserve free, a fill with its record and writeback room). Cycles spent waiting for miss entries or writeback room do not count, because an op that has just become ready would otherwise take a credit's slot at once, and each such slot delays a hit response on a port that has no spare cycle. An aged op keeps the pause request raised until it issues.
- Flush walk: after ``ctl_flush`` the slice waits until its input queues, pipeline and miss queue are empty, then visits each set and evicts its lowest valid way, at most one a cycle. The valid bit is cleared at the eviction's L, and valid bits and LRU are cleared together at the last set. ``sts_idle`` falls in the cycle after ``ctl_flush``, and no lane update arrives after it.
- Valid bits, LRU and buffer pointers are held clear while ``bist_sel`` is high, which gives the cleared state at every BIST exit.

Fill responses
--------------

A fill whose miss entry merged grants answers them with one fill response. The response waits in the slice that made it, in a fill response store of ``FILL_RSP_DEPTH`` entries (4), not in the miss entry, which the fill frees at its X as before. The store holds at most one response a queue: a fill whose queue already has a waiting response adds its grants to that entry and replaces its state, which is the older one. If that entry leaves the store on the edge that ends the fill's X, the fill writes an entry of its own, for which its reservation keeps a place; adding to the leaving entry would lose the fill's grants.

The slice decides everything at X, from registers:

- A fill at X that answers grants writes its response into the store on the edge that ends X.
- A credit op that hits at X takes over the waiting response of its queue, if the store holds one. Its hit response carries the grants of both and its own state, which is the newer, and the store entry is freed on the same edge. The sum stays within 255 by the merge counts of the Miss queue section.
- The response register (W) is loaded from X with the hit response when the op at X is a credit hit. Otherwise it takes the oldest waiting fill response, if the slice holds its fill credit, and that entry leaves the store on the same edge. A hit response and a fill response are never sent in one cycle, so a waiting response is either taken over or sent, never both.
- A response written into the store at the end of X can be sent one cycle later at the earliest. A hit at X one cycle after its queue's fill finds the response in the store. For example, the fill of queue Q is at L in cycle 100 and at X in 103, and a grant of Q that reaches L in 101 hits at X in 104 and takes the response over.

The top's ``egress`` has one fill response register a slice, and the slice holds one fill credit, given back by ``rsp_fill_credit`` when that register is emptied. Hits and fill responses of one slice share its response lane, so they reach the top in the order in which the slice sent them, never two in one cycle.

- A hit that arrives from a slice while that slice's fill register holds a response of the same queue, and the register is not moving to the output register on that edge, takes it over on arrival. The hit enters the hit queue with the grants of both, at most 255 under the slice's grant limit, and its own state, which is the newer one, since the fill response left the slice before the hit was formed. The register is emptied and the credit given back on the same edge.
- The output register takes the head of the hit queue. With no hit waiting, the fill registers leave in turn.
- A hit that arrived before the fill response is the older one and leaves first, since hits go first.

A fill response therefore never takes a port cycle while a hit waits, and the 10 entries of hit room keep bounding the hit latency.

So per queue no response shows an older state after a newer one, and every grant is answered exactly once: a grant is counted in a fill response while it waits in the store, in the hit that takes it over, or in the fill register, and each move frees the place that it leaves on the same edge.

At two updates a cycle the credit stream brings one grant a cycle and the port sends one response a cycle, so the sustained figure uses the whole response port. A grant that misses leaves a free cycle at the port, but about 60 cycles before its fill response exists, so with hits first a fill response could wait without bound. A slice raises its pause request also when its oldest waiting fill response has waited ``FILL_LATE`` cycles (48), and the top treats a fill register that has held its response 48 cycles alike. In every cycle in which more pause requests and late registers are raised than the top has left empty credit cycles in the last 8 cycles, it closes the credit port for one more cycle. An empty credit cycle decided in cycle d keeps the credit port closed in d+1 and the lane empty in d+2. Every slice's L then has a slot with no new credit in d+3, which an aged op takes, and its X holds no credit hit in d+6, so a slice that holds its fill credit sends its oldest waiting response, which reaches its fill register at the top in d+8. In d+8 the hit queue is empty, the output register takes a fill register, and that response is on the port in d+9. Closing the credit port costs updates only while fill responses or aged ops wait, which the sustained workload, whose grants go to cached queues, seldom causes.

We sized the threshold and the store from the workload (the fill store sizing record in runs/). Each late response costs an empty credit cycle, and at 12 cycles they came often enough to hold the workload at 1.958 to 1.968 updates a cycle. At 48 cycles the 40 seeds give 1.982 to 1.993 with a worst hit of 8 cycles, and 8 store entries instead of 4 change little. The threshold makes a fill response wait longer than its 48 cycles, and the next section bounds by how much.

Fill response wait
~~~~~~~~~~~~~~~~~~

We bound the time from a fill's X to the cycle in which its response, or the hit that took it over, is on the port, with ``rsp_ready`` high and no reset, flush or BIST in between. Let the fill be at X in cycle x in slice s. The bound rests on these steps:

- At most four responses of slice s are ahead of it. The store has four entries and sends the oldest first, and a merge keeps an entry's age, so at most three older ones wait there. The slice holds one fill credit, so at most one more is in its response register or its fill register at the top.
- The entry raises ``late`` once it has waited 48 cycles, so the slice's pause request is up from x+49 at the latest and stays up until the response leaves the store. A fill register that received its response in cycle r asks from r+47.
- While a request is up, the top makes at least one empty credit cycle in every 8, since it closes the credit port in any cycle in which the requests outnumber the empty cycles it made in the last 8.
- The empty cycle decided in d frees the port in d+8 and refills every waiting slice's register in time for it, as above. More generally, a port cycle f is free of hits only if no slice had a credit hit at X in f-2, so a slice whose register was emptied in f-4 or earlier, and whose store holds a response, has refilled it by f. A register emptied in p gets its credit back in p+2, so it misses at most the free port cycles p+1 to p+3.
- The round robin among the fill registers serves every other slice at most once between two services of slice s while s's register is full, so each departure from s's register takes at most 4 free port cycles.

The worst case has a response in s's register and three in its store, all late by x+49, and the other three slices' registers full and ahead of s at every turn. Requests raised earlier, by older responses or by other slices, only add empty cycles.

- Both requests are up until the register's response leaves. The empty cycles decided in x+49, x+50, x+57 and x+58 free the port in x+57, x+58, x+65 and x+66, and the fourth takes it.
- One request is up from then on, so one empty cycle comes in 8. Each older store entry is sent two cycles before the first free port cycle after the credit comes back, and leaves at the fourth free port cycle after the one before it, in x+90, x+122 and x+154.
- The response is sent in x+160 and reaches its register in x+162, where the free port cycle goes to the next slice. Its store no longer asks, and nothing else is sure to ask until its register does, in x+209.
- The empty cycles decided in x+209, x+217 and x+225 serve the two remaining slices and then it, in x+233, so it is on the port in x+234.

The threshold enters twice, once in the store and once in the register, so this worst case comes to 2 x ``FILL_LATE`` + 138 cycles. With s's register empty at x the same count gives x+225.

A credit that waits at L, which happens only while every free miss entry of its slice is claimed by updates in flight or while the slice's grant count is at its limit, reaches the hit queue late, and hits arriving together can take a port cycle that an empty credit cycle had freed. At most 10 credits hold hit room at any time, and while no credit waits at L at most 7 of them are on their way to the hit queue, so in any stretch of port cycles the hits take at most 3 more than the credits sent 7 cycles earlier. At most 3 empty cycles are lost this way, 24 cycles at one in 8. A fill response therefore leaves the port at most 258 cycles after its fill's X, and at most 234 cycles while no credit waits at L. This is well above the 128 cycles that we stated before from measurement.

The figure runs of the bench time every fill from its X to the port and fail over 258 cycles. The directed case ``test=fill_bound`` drives toward the worst case above. Slice 0 makes five fill responses while every grant hits there, one to its register and four to its store, and the other three slices' registers are kept full of young responses that take their turns ahead of slice 0 without asking for empty cycles. Each of their records is held at the record memory until that slice's register empties, and a register whose response, or the next one in its store, has waited 30 cycles is emptied by a grant of its queue, whose hit takes the response over without a port cycle.

.. list-table::
   :header-rows: 1

   * - run (``make bench-figures``, ``make bench-fill-bound``)
     - fill's X to port, worst
     - record's return to port, worst
   * - workload, ``+seed=1`` to ``40``
     - 75 to 118
     - 98 to 231
   * - workload, ``+grant_cold=250``
     - 82
     - 236
   * - workload, ``+grant_cold=500``
     - 45
     - 181
   * - ``test=fill_bound``
     - 224
     - 236

The directed case comes within 10 cycles of the 234 derived for it. Slice 0's records reached X 2 cycles apart, also when they were all due at the record memory at once, and the fifth fill waited for a store place, so the five fills spanned 11 cycles and the requests started 39 cycles after the timed fill's X rather than 49. Waits with a credit held at L were not driven.

The time from a record's return to the port has no bound that follows from the RTL alone. After its return the record waits for a pull while its slice's fill buffer is full, then its fill waits for writeback room, which only the write channel frees, for a store place, which only the port frees as the slice's earlier responses leave, and for a slot at L, which at one grant a cycle it gets only through its own pause request. The slice's other returned records stand ahead of it at every step, and up to 31 other miss entries of the slice can hold returned records at once. Each response ahead costs up to 4 free port cycles, 32 cycles while only slice s asks, so the wait grows with the backlog that the workload builds. A bound needs ``rm_wr_ready`` high and a limit on the fill responses of one slice that are between their return and the port at once. Neither the interface nor the workload states such a limit, so 320 cycles is kept only as the bench's limit for this time, set over the 236 measured, and is not a bound. Most of it passes before X, since at the miss-heavy point the write channel runs near one write a cycle and fills wait for writeback room.

Record memory protocol
----------------------

Each miss entry owns one return-buffer slot, ``{slice, entry}``, so the 128 slots cover four slices of up to 32 entries and the top stores no slice or entry per slot. A return is written into the buffer at its slot, and the top tells the slice which entry has returned (``rret_notify``). The slice keeps a returned flag in each miss entry and pulls its returned records (``rret_pull``), oldest entry first, while its fill buffer has room for every pull it has made. The top serves one pull a cycle, reads the buffer at the slot and sends the record to the slice. The top keeps no state per slot.

The record port is split so that the north-south arm carries only one pair's merged traffic. A record front end for each pair of slices (``u_record_north`` for slices 0 and 1, ``u_record_south`` for slices 2 and 3) stands in the arm that the pair's record pins face. It merges its two slices' refetch requests and pulls, keeps their writeback address FIFOs, and merges their whole writeback records, one a beat from each slice, into one stream to the core, which takes the pair's records in alternate cycles. The north slices' scan ports are on the north die edge and the south slices' on the south edge, so no slice chain crosses the centre. Before a layout run, the north arm's cells are counted from the synthesized top against its rows beside the buffers. The record port core stands in the north arm beside the two buffers and the ``rm_*`` pins: the read port with its choice between the two front ends, the return path and notifications, the transfer of pulled records, the writeback buffer's four regions and the write channel, which takes the regions in turn.

The core counts the reads that the record memory has accepted and not yet returned. A core reset does not clear the count, and after power-up or a scan test the engine needs a full reset, which does. While it is not zero after a core reset, the engine drains: every return is accepted and dropped, and the update ports stay closed (at most the record memory's 200 cycles). A request still in the port registers at the reset is cleared with them and never counted. Only a full reset clears the count, so the record memory must hold no read when a full reset is applied (as at power-up, or with the memory reset too). With the ports closed no miss can be made while old reads are out, so a new read never meets an old return of its slot. A miss entry that had to wait for an old read would otherwise wait up to 200 cycles while grants of its queue merge one a cycle, and the merge limit would hold the credit stream.

Each slice keeps a writeback-pending FIFO of victim queue IDs (16 entries). It sends the IDs in order, up to 2 ahead of their acknowledgments, over ``wb_head`` into a 2-entry address FIFO per slice at the top. The writeback buffer is split into four regions of 32 records, one per slice, so a record needs no slice number and a record that waits for its address holds back only its own slice. The write channel takes the regions in turn, the address of each write comes from the head of that slice's address FIFO, and the slice is acknowledged when the record memory accepts the write. Writes of one slice keep their order; writes of different slices interleave. The acknowledgment removes the oldest pending entry. A single ``wb_head`` per write, with a 3-cycle loop through the acknowledgment, would space one slice's writes 3 cycles apart. The workload's average of one write in four cycles would fit, but a flush, whose evictions come one a cycle, and the bursts of victims behind a run of returns would be held to a third of the write channel's rate.

The engine is quiesced when the ingress stage, input queues, pipelines, miss queues, fill buffers, fill response stores, fill response registers and the hit response queue are empty, all response room is released, no read is outstanding, and the writeback buffer and pending FIFOs are empty. Cached lines may stay valid. A BIST start closes the update ports for 4 cycles before it checks, so that the check cannot race an update.

Codec
-----

The codec packs a state under one of eight programmable masks into ``{format, payload[60:0]}`` and back, as the interface note defines. Parallel extract runs on a 128-bit inverse butterfly and parallel deposit on a 128-bit butterfly, with the 7 x 64 control bits decoded for each record from its mask by prefix population counts, as in "Fast Bit Gather, Bit Scatter and Bit Permutation Instructions for Commodity Microprocessors" (Hilewitz and Lee, the sections on the hardware decoder), on the networks of "A New Basis for Shifters in General-Purpose Processors". Both directions are pipelined at one record per cycle, ``compress`` in 3 cycles and ``decompress`` in 3. The first stage of ``decompress`` is the slice's return register, so a returned record reaches the fill buffer 3 cycles after it enters the slice. The prefix counts alone fill most of a cycle, and a configuration byte reaches the format multiplexer over a long wire, so each direction registers its selected mask together with the population counts of its blocks (8 bits in ``compress``, 4 bits in ``decompress``), and ``decompress`` also registers the prefix counts before its network. Masks and bases are written only while the engine is quiesced, because records in the memory were packed under the old values. Since no mask changes under a record in flight, ``decompress`` selects the mask a second time, from the record's format, to clear the positions outside it, rather than carry it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - port ``clk``
     - 1.000 ns; 10 ns in shift
     - all
   * - ``axi_clk``
     - AXI clock gate on ``core_clk``, enabled by ``cfg_clk_en``
     - 2.000 ns
     - func, capture, mbist
   * - ``tck``
     - port ``tck``
     - 20 ns, asynchronous
     - all

The chip's clock controller drives ``cfg_clk_en`` high in the core cycle before each edge of its 500 MHz clock, so our gated clock rises with it. ``axi_clk`` is a generated clock on the gate's output with edges 1, 2 and 5 of the master. The gate's test enable is ``scan_en``, so in shift the AXI registers shift on ``core_clk`` and the shift constraints define no ``axi_clk``. Paths between ``axi_clk`` and ``core_clk`` are synchronous and timed. A signal from ``core_clk`` to ``axi_clk`` is held for two core cycles, and a one-cycle pulse the other way is stretched, so neither side misses an edge of the other. ``tck`` crossings use two-flop synchronizers and toggle handshakes.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are each taken through a two-flop synchronizer on ``core_clk`` without asynchronous clear, on both edges, before they reach any logic. An asynchronous assertion would otherwise reach the D inputs of synchronous-reset flops and of state that must survive a reset (the count of outstanding reads) inside their setup window. Functional flops use synchronous resets, since no ASAP7 scan flop has an asynchronous one. In test mode the synchronizers are bypassed, so the tester controls the resets directly.

``trst_n`` clears the TAP's flops asynchronously, as IEEE 1149.1 requires, and ``tck`` need not run. Those flops are outside scan. The core sees a TAP reset only through a two-flop synchronizer, as a BIST abort.

The codec configuration is held only in the slices' copies (``cfg`` forwards each write to all four and reads slice 0's), and the copies are cleared only by a full reset, both resets at once. A configuration reset alone would otherwise wipe the masks under live queues: the next fill would unpack its record under zero masks, and the flush that software needs before it may write masks again would pack every line under them. What each reset does is given in the interface note.

A configuration reset alone clears the AXI slave's ready and response registers and the reads and part-taken writes it holds, but neither the register engine nor the request handshake between the two. A write whose address and data are both held therefore goes on, or starts once the slave is free, and writes every byte of its copies, since a mask or base left half old and half new would unpack every record of that format wrongly. The slave drops the responses of the accesses from before the reset and keeps its ports closed until they are done. A full reset clears the engine and the handshake too, at both ends. The slave sees a reset only on an AXI edge, so ``cfg`` holds the full reset one core cycle longer, and a full reset of a single common cycle still reaches both. A core reset clears the quiesced flag and the idle registers it is built from, and the flag is valid again on the third edge after the reset (slice idle register, its register in ``cfg``, the flag), so the engine counts those edges and starts no access before, to avoid refusing a mask or base write on the flag's reset value.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - other
   * - func
     - 0
     - 0
     - 1 ns
     - BIST select 0
   * - shift
     - 1
     - 1
     - 10 ns
     -
   * - capture
     - 0
     - 1
     - 1 ns
     -
   * - mbist
     - 0
     - 0
     - 1 ns
     - BIST select 1

The BIST select is a core register set by an accepted BIST start and cleared at its exit. It drives the macros' input muxes, and the constraints of func and mbist hold its output by case analysis.

Test
----

Full scan of every flop on ``core_clk`` and ``axi_clk`` with muxed-D scan flops. The TAP's flops on ``tck`` and the reset synchronizers' flops are left out. Each chain holds at most 350 flops, and every chain of both levels is within 5% of the longest. A slice has 32 chains (``SLICE_CHAINS``) and the top 6 of its own (``TOP_CHAINS``), so the slice's 10,286 scan flops make chains of 321 or 322 and the top's 1,877 chains of 312 or 313, all within 3.2% of the longest. Each slice has its own chains with scan ports on its edge, and each chain has its own top port pair, so no chain crosses a partition edge. Every slice chain ends in a lockup latch at the slice edge, and a lockup latch sits wherever a chain passes between the ``core_clk`` tree and the AXI gated branch. Chains are ordered by placement after a first global placement.

Each slice's BIST engine runs its eight macros in parallel, all started together with the top's engine, which tests the two record buffers one after the other with a single data comparator to save area in the north arm. March C- (10 operations a word) with two data backgrounds on 128 words takes about 2,560 cycles, so the slices finish after about 2,600 cycles and the top after about 5,130, inside the 20,000 allowed. The TAP's instructions are in the interface note. TDO changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and the tester samples it one ``tck`` period later, so its 10 ns budget is taken against the falling edge.

Sizing
------

Slice slots at the miss-heavy point are 0.5 updates and 0.25 fills a cycle. A miss entry lives from its allocation at X to its fill's X. Unloaded that is 63 cycles: 3 from the miss's X to the read's acceptance, the 48-cycle round trip, and 12 from the return to the fill's X through the return buffer, the pull and transfer, ``decompress`` and L to X. The workload adds the waits at a record read port that it keeps nearly full, for pulls and for writeback room. Its entries live 81.0 cycles on average and 203 at the longest (``make bench-figures`` at ``+seed=1`` to ``40`` in Verilator on the RTL of commit c38953a, every entry allocated in the 4,000-cycle window, means 68.0 to 93.3 by seed). At 0.25 misses a cycle that is about 20 busy entries on average, plus up to 4 held for updates between L and X and the credit reserve of 4.

The workload run at each size (enqueues carry the misses, grants go to cached queues; ``+seed=1`` to ``3``; 24 fill response entries, 10 hit response entries) and the slice's cells and flops from a trial synthesis at the slow corner:

.. list-table::
   :header-rows: 1

   * - ``MISS_DEPTH``
     - updates a cycle
     - misses a slice cycle
     - worst hit, cycles
     - slice cells
     - slice flops
   * - 8
     - 1.17
     - 0.056 (one in 18)
     - 10
     -
     -
   * - 16
     - 1.61 to 1.62
     - 0.158 to 0.161 (one in 6.3)
     - 10
     - 36,782
     - 7,429
   * - 24
     - 1.965 to 1.974
     - 0.244 to 0.246
     - 10
     - 39,644
     - 8,515
   * - 32
     - 1.978 to 1.989
     - 0.245 to 0.249
     - 10 to 11
     - 44,634
     - 9,596

We hold the workload to at least 1.98 updates a cycle, 0.23 misses a slice cycle and a worst hit of 10 cycles at each of 40 seeds in Verilator, over a 4,000-cycle window after 2,000 cycles of warm-up. Two updates a cycle is the ceiling of two ports that take one update each, so we read the requirement as sustained within 1%. The cycles that are lost come from the credit port closing for hit room and from enqueue stalls in the slice that a seed loads most.

Only 32 entries meet 1.98 updates a cycle, and only at some seeds, so ``MISS_DEPTH`` is 32 and the margin is thin. Once the age bound counted only the cycles in which an op could issue, 32 entries gave 1.982 to 1.996 updates a cycle over 40 seeds in Verilator, but 1.975 to 1.996 over 30 seeds of the four-state simulator, so the margin is still thin (the workload margin record in runs/). Since a single take-over costs no port cycle, the worst hit is 8 cycles at every one of those 40 seeds in Verilator, with 1.968 to 2.000 updates a cycle. The lowest, seed 31, loses its cycles in the enqueue stream behind returned records. On the RTL of commit c38953a with ``MISS_DEPTH`` set to 8 in a copy, ``make bench-figures`` at ``+seed=1`` to ``3`` gives 0.0489 to 0.0496 misses a slice cycle and 1.17 to 1.18 updates a cycle, so eight entries carry one miss in about 20 cycles, not the one in 6 that the requirements expected. A miss then lives 64 cycles on average, close to its unloaded 63, but the credit reserve keeps 4 of the 8 entries from enqueues and updates in flight claim more, so enqueue misses hold only about 3 entries on average. With half the grants missing (``+grant_cold=500``) the response port, which must answer every grant, holds the engine at about 1.4 updates a cycle at 24 and 32 entries with the earlier shared fill response queue, and at 1.32 with the fill responses held in the slices (4 store entries; 1.42 with 8). With a quarter missing it sustains 1.69.

Floorplan
---------

The top is 3:2 with four partitions at the corners and a cross-shaped spine with 10 um arms. The plan's 245 x 163 um top and 117 x 77 um partitions came from a 26,000-cell slice; the outlines are derived from the synthesized slice at 56% in the floorplan note, and are fixed at RTL freeze. ``u_slice0`` is NW in R0, ``u_slice1`` NE in MY, ``u_slice2`` SW in MX and ``u_slice3`` SE in R180. Utilization is standard cells with taps plus macros over the partition's area, on the routed partition, at 56%; the outline is fixed from it at RTL freeze.

RTL freeze is at commit 95793ff. Its slice netlist has 6,308.3 um2 of standard cells with 9,698 flops, 1,474.7 um2 of macros and 94.2 um2 of taps, and the outline follows from it at 56%:

- Scan adds 0.0729 um2 a flop (``SDFHx1`` against ``DFFHQNx1``), 707.0 um2 in all, and repair, hold buffers and the clock tree add 10% (the routed runs in runs/), so the slice's cells come to (6,308.3 + 707.0) x 1.10 = 7,716.8 um2.
- At 56%, cells, taps and macros need (7,716.8 + 94.2 + 1,474.7) / 0.56 = 16,581.6 um2.
- The top is 3:2 around 9.99 um arms, so 2w + a = 1.5 (2h + a), that is w = 1.5 h + 2.50 um, and w h = 16,581.6 um2 gives h = 104.31 um.
- On the row (0.27 um) and site (0.054 um) grid, the slice is 158.976 x 104.490 um (16,611 um2), and the top 2 x 158.976 + 9.99 = 327.942 by 2 x 104.490 + 9.99 = 218.970 um, a ratio of 1.498.

The routed slice at this outline measures 54.5% (runs/slice_power_grid.rst), since the repair and tree grew the cells by less than the 10% allowed.

Pins on two edges
~~~~~~~~~~~~~~~~~

A corner partition faces the spine along two edges, and we read "all ports on the edge facing the spine" as those two inner edges, with no port on the die boundary. The first top route showed why one edge cannot serve. Over a partition the top has only M7, which runs north-south, and M8 and M9 carry power only, so no east-west wire can leave the horizontal arm. With all of a slice's ports on one edge, one cut at the centre must carry, for one pair of slices, the update lanes (about 136 nets), the responses (67 after merging the pair), the record traffic (about 150 even with one front end per pair) and the other pair's configuration, status and BIST (about 65). That is about 420 nets against about 481 usable tracks across a 9.99 um arm (641 tracks less the router's reserve for pin access), near 90% for either choice of edge, and the first route measured 484 and 582.

In R0 (``u_slice0``, north-west):

- Update lanes and responses are on the south edge, which faces the east-west arm. That arm carries the update and response flow from the west die edge to the east.
- The record interface and scan are on the east edge, which faces the north-south arm. That arm carries the record port to the north die edge and test to the south.
- Configuration, status and BIST go on whichever of the two edges the arm and cut budgets favour, with ``cfg``. The floorplan note gives the choice and its counts.
- The clock pin is at the inner corner, where the two edges meet.
- Inside the slice the macros stand on the outer edges (north and west in R0) with their pins toward the logic, and the logic gathers toward the inner corner, with each edge's pins ordered along the data flow.

Ports of the top on the north and south die edges lie within the north-south arm's span, on M3, M5 and M7, since a pin over a partition can leave it only down M7 into the east-west arm and back through the centre. A port whose logic sits in the east-west arm may come straight down M7 over a partition, and is then counted in that arm's budget.

The top's units by arm:

- West arm: ``ingress``, which feeds the west pair directly and the east pair through the centre.
- East arm: ``egress``, with the hit response queue and the four fill response registers.
- North arm: the two record buffers with their BIST engine beside them, the ``rm_*`` port registers and the north pair's record front end.
- South arm: ``tap``, ``mbist_ctrl``, the reset synchronizers, the AXI clock gate, the south pair's record front end, and ``cfg`` unless the budgets move it with the configuration pins.
- Centre: the clock branch point and the wires that pass.

Before any placement, each centre cut's nets are counted from the pin map and the synthesized top by net class (update, response, record, configuration, BIST, scan with the top's own chains, ports, clock), and no cut may carry more than 60% of its usable tracks (about 290 nets). The top's placed cells may use at most 60% of the spine's rows and 70% of any one arm's rows. Moving the fill responses into the slices takes about 1,500 um2 out of the spine and adds about 375 um2 to each slice, whose utilization at the frozen outline is then reported as measured.

Partitions route signals on M1 to M6 and the top on M1 to M7; M8 and M9 carry power only. Over a partition the top has only M7, which runs north-south, so all east-west top routing stays in the horizontal arm.

Power
-----

Slice grid on M1/M2 rails and M5/M6 straps, pins on M6. Top: M7 straps joining the slices' M6 pins, and M8/M9 meshes. Bumps sit in one 50 um array over the whole top, VDD and VSS in a checkerboard. The 3% static drop at 1.25 times the miss-heavy workload's power is shared as 1.8% at the top and 0.6% in a slice, both at the workload's own power, since 2.4% x 1.25 = 3.0%.

Clock tree
----------

``clk`` enters at the south centre, runs up the south arm to the centre and branches equally to the four slices' clock pins at their inner corners. The top's registers hang on their own subtree, balanced to the slices' insertion delay from their timing views. Macro clock pins hang on the register tree.
