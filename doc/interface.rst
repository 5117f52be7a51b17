Interface of vqc_top
====================

The engine takes enqueue and credit updates for 128K virtual output queues, keeps the active queues decompressed in four cache slices and answers every credit grant on the response port. This note gives what is seen at the ports and registers of ``vqc_top``, and the ports between the top and a slice. Cycle numbers count ``core_clk`` rising edges. A transfer on a valid/ready port happens on an edge where both are high.

Ports
-----

All ports are sampled or driven on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, low active
   * - ``cfg_clk_en``
     - in
     - 1
     - ``clk``
     - high in the core cycle before each rising edge of the AXI clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``clk``
     - one port pair per scan chain, 134 in all: 32 for each slice in slice order, then the top's own 6
   * - ``enq_valid``, ``enq_ready``, ``enq_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - enqueue updates
   * - ``crd_valid``, ``crd_ready``, ``crd_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - credit grants
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - credit responses
   * - ``rm_rd_valid``, ``rm_rd_ready``, ``rm_rd_addr``, ``rm_rd_tag``
     - out, in, out, out
     - 1, 1, 17, 7
     - ``clk``
     - record reads
   * - ``rm_rdata_valid``, ``rm_rdata_ready``, ``rm_rdata``, ``rm_rdata_tag``
     - in, out, in, in
     - 1, 1, 64, 7
     - ``clk``
     - record read returns
   * - ``rm_wr_valid``, ``rm_wr_ready``, ``rm_wr_addr``, ``rm_wr_data``
     - out, in, out, out
     - 1, 1, 17, 64
     - ``clk``
     - record writes
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI
     - AXI4-Lite read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 test access port; ``tdo`` changes on the falling edge

The AXI clock is ``clk`` gated by ``cfg_clk_en``, so the AXI ports are sampled on every second rising edge of ``clk``, the one that follows a cycle with ``cfg_clk_en`` high. The AXI protection inputs are not provided, since the slave treats every access alike.

Update formats
--------------

Bits not listed are ignored.

.. list-table:: ``enq_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - ``qid``
     - queue
   * - 19:17
     - ``class``
     - traffic class; the queue takes the class of its latest enqueue
   * - 33:20
     - ``length``
     - packet length in bytes
   * - 53:34
     - ``pointer``
     - packet buffer address

.. list-table:: ``crd_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - ``qid``
     - queue
   * - 39:20
     - ``grant``
     - credit change in bytes, two's complement (a debit is negative)

Queue state
-----------

Each queue has a 128-bit state. ``pkt_count`` holds at its largest value, 262,143, so an enqueue finds it at 0 only as a queue's first, or after a record packed without a covering mask lost its set bits (see Codec). All other arithmetic wraps at the field's width.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - after an enqueue
     - after a grant
   * - 2:0
     - ``class``
     - ``class`` of the update
     - unchanged
   * - 20:3
     - ``pkt_count``
     - plus 1, up to 262,143
     - unchanged
   * - 46:21
     - ``depth``
     - plus ``length``
     - unchanged
   * - 70:47
     - ``credit``
     - unchanged
     - plus ``grant``, sign-extended
   * - 90:71
     - ``head``
     - ``pointer`` if ``pkt_count`` was 0, else unchanged
     - unchanged
   * - 110:91
     - ``tail``
     - ``pointer``
     - unchanged
   * - 127:111
     - ``qid``
     - the queue's own ID, never packed into a record
     -

A queue whose record has never been written reads as record 0 from the record memory, which decompresses to a zero state with ``credit`` equal to the base of class 0.

Responses
---------

Every accepted grant is answered exactly once, by one response on ``rsp_data``.

.. list-table:: ``rsp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - ``qid``
     - queue
   * - 24:17
     - ``grants``
     - number of grants that this response answers, 1 to 255
   * - 25
     - ``fill``
     - 0 for a hit response, 1 for a fill response
   * - 49:26
     - ``credit``
     - the queue's credit balance after the last grant answered
   * - 63:50
     - ``pkt_count``
     - the queue's packet count at that point, held at 16383 when larger

- A grant that finds its queue in the cache is answered by a hit response of its own, with ``grants`` equal to 1, or more when the hit took over a waiting fill response of its queue (below).
- Grants that arrive while the queue's record is being fetched are merged, and the fill that installs the queue answers all of them with one fill response.
- A fill response waits until the port has a cycle that no hit needs. A later hit of the same queue takes over its grants, with its own newer state, and the fill response is dropped, so that the port never shows an older state after a newer one. A fill response already shown on ``rsp_data`` stays until it is taken, as the valid/ready rule requires, and the hits of its queue that follow it leave after it.
- While ``rsp_ready`` is high, a fill response leaves the port at most 258 cycles after the fill that made it, as the specification derives. The time from the record memory's return of the queue's record is not bounded by the block alone: it grows with the records of the same slice returned ahead of it and waits for ``rm_wr_ready``. It stays within 320 cycles in the runs of the verification note's sign-off bench, and reached 369 cycles under the loads of the throughput table below. A fill response that has waited 48 cycles closes the credit port for a cycle, to make room for it.
- ``grants`` counts at most 255. A slice holds at most 255 grants whose response has not yet entered the top's hit response queue or left the slice's fill response register at the top, and at most 255 enqueues not yet applied to a cached state. Further updates of that stream wait in the slice's input queue, and the update port stops accepting once that queue and the port registers are full. It resumes as responses leave and fills complete, so no grant or enqueue is lost, however long ``rsp_ready`` or ``rm_wr_ready`` stays low.

Ordering
--------

- Per queue, responses leave in the order of the grants that they answer. The ``credit`` field of successive responses of one queue shows every grant applied exactly once, in the credit stream's order.
- Responses of different queues may leave in any order.
- The order between the two streams is free, also for updates accepted on different edges, since credits go first in the slice. Within one stream the order of acceptance is kept. So, unless a record of the queue was packed without a covering mask, the ``pkt_count`` of successive responses of one queue never falls, never exceeds the enqueues of that queue accepted before the response leaves, and after a flush the record holds every accepted enqueue.
- A hit grant's response leaves (``rsp_valid`` first high) 8 cycles after the grant was accepted in an otherwise idle engine. Under load it can take longer, as the next section states.
- An update sees the result of the previous update to the same queue in the engine's order, even when the two are accepted on consecutive cycles.

Throughput and hit latency
--------------------------

The engine misses the requirement's two updates a cycle, and with grant misses its 10-cycle hit response. The figures in this section hold with both update ports offered an update in every cycle, ``rsp_ready`` high, the record memory answering each read 48 cycles after accepting it and taking every write at once, and no flush, BIST or reset under way. A grant misses when its queue is not in the cache as it reaches X, which includes a grant that merges into a miss entry.

For any traffic under that condition we can state these limits:

- With no grant misses, every hit response is on the port 8 cycles after its grant was accepted, and the engine takes at least 0.5 updates a cycle.
- With grant misses we have derived neither a floor of updates a cycle nor a ceiling of the hit response, so none is stated.
- No load has a floor above one update a cycle. Its hits may all go to one slice, which issues one operation a cycle and spends two on each of its own misses (the update and its fill). Such traffic gets at most 1 + m/2 updates a cycle when its m misses a cycle take the slices in turn, and 1 - m when they may all land on that slice, and m may be anywhere from 0 to 1. The hash of the queue ID spreads queues evenly on average, but not every set of busy queues.

The 8 cycles hold because, without grant misses, only enqueue misses take miss entries, and an enqueue issues only while 4 entries stay free beyond those that updates in flight may take. A credit therefore never waits at L for an entry, and its slice's count of outstanding grants stays under the 10 of hit room, far below the limit of 253. Credits go first at the arbiter, so each issues in the cycle after it reaches the slice. The top holds 4 credits of each slice's credit input queue and gets each back 4 cycles after the send that used it, so an accepted grant never waits in the port register. With no fill responses, the hits reach the hit response queue in the order of acceptance, at most one a cycle, and each leaves on the next cycle.

The 0.5 comes from the credit port alone. The top leaves a cycle of the credit stream empty only while the pause requests of the slices and the late fill registers outnumber the empty cycles of the last 8. Without fill responses only the four pause requests count, so at most 4 cycles in any 8 are empty, and the credit port accepts a grant in each of the others. Hit room does not close it: a hit grant holds its entry from the cycle after its acceptance to 9 cycles after it, so at one grant a cycle 8 of the 10 entries are held, which leaves the 2 that the next acceptance checks for.

With grant misses the chain is longer. A credit waits at L while every free miss entry of its slice is claimed, and entries are freed only by fills. Every fill issues only with a free place in its slice's four-entry fill response store, and with grant misses the store holds fill responses, which leave only in port cycles that no hit takes. The top then makes empty credit cycles for the late responses, up to one in every cycle while all eight requests are up, and a slice whose entries are all claimed holds the enqueue port once its enqueue input queue is full. So both ports can be closed at once, for a time that grows with the records that each slice holds returned, up to its 32 miss entries. We have not derived a bound for that time, and so state no floor or ceiling for these loads.

The measured columns give the lowest updates a cycle and the slowest hit response over 600 runs of each load: the two miss workloads of the verification note, each at three rates of misses between about 0.12 and 0.25 a slice cycle, at 100 seeds, with a 4,000-cycle window after 2,000 cycles of warm-up. A load is the share of the misses that grants carry and whether the misses of both streams visit the slices in one turn or each land on a random slice. These figures describe those workloads only. Other traffic within 0.25 misses a slice cycle can give fewer updates or slower hits than these, as far as the limits above allow.

.. list-table::
   :header-rows: 1

   * - misses from grants
     - slices of the misses
     - floor, updates a cycle
     - ceiling, hit response in cycles
     - lowest updates a cycle measured
     - slowest hit response measured, cycles
   * - none
     - in turn
     - 0.5
     - 8
     - 1.976
     - 8
   * - none
     - at random
     - 0.5
     - 8
     - 1.938
     - 8
   * - a quarter
     - in turn
     - none derived
     - none derived
     - 1.890
     - 13
   * - a quarter
     - at random
     - none derived
     - none derived
     - 1.803
     - 17
   * - half
     - in turn
     - none derived
     - none derived
     - 1.030
     - 22
   * - half
     - at random
     - none derived
     - none derived
     - 1.130
     - 32
   * - three quarters
     - in turn
     - none derived
     - none derived
     - 1.000
     - 21
   * - three quarters
     - at random
     - none derived
     - none derived
     - 1.020
     - 31
   * - all
     - in turn
     - none derived
     - none derived
     - 0.995
     - 19
   * - all
     - at random
     - none derived
     - none derived
     - 0.924
     - 33

Every grant needs a response of its own on a port of one response a cycle, so fills that answer grants wait for a place in their slice's fill response store, hold their returned records, and leave miss entries short, which holds first the enqueues and then the credits of that slice. Misses that land on one slice at random use up its miss entries and writeback room for a while, and its full enqueue input queue then holds the enqueue port for every slice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an enqueue and a grant to one queue accepted on the same edge
     - both applied, in either order; the grant's response shows ``pkt_count`` with or without that enqueue
   * - updates to a queue whose record is being fetched
     - merged into its miss entry and applied on top of the fetched record, with the same result as the updates applied one at a time in stream order
   * - an update to a queue that a fill is evicting at that moment
     - applied before the eviction if it reached the cache first, else it misses and refetches after the writeback is accepted by the record memory; never lost
   * - a miss on a queue whose writeback is still pending
     - its read is issued only after the record memory has accepted the write
   * - two misses to queues of one set, with every way busy
     - each fill evicts the least recently used way of the set, not yet counting a hit that the slice issued in either of the two cycles before the fill; a way is never evicted twice by one fill
   * - AXI write of a mask or base while the engine is not quiesced
     - refused with ``SLVERR``, configuration unchanged
   * - AXI write of a mask or base while quiesced
     - applied to the configuration and to every slice's copy before ``BRESP`` is returned
   * - AXI access while the core reset is active
     - not accepted (``cfg_awready``, ``cfg_wready``, ``cfg_arready`` low) until the core reset ends
   * - flush while updates are offered
     - the update ports stop accepting when the flush is started and reopen when it is done
   * - MBIST start while the engine is not quiesced
     - refused: the update ports pause for 4 cycles, the ``refused`` status bit is set, and nothing else changes

Record memory port
------------------

- A read carries the queue ID as its address and a tag of 7 bits, the return-buffer slot, which is the slice number (bits 6:5) and the miss entry (bits 4:0). The engine issues a read only for a slot whose last read has returned, and ``rm_rdata_ready`` is low only while the core reset is active or BIST runs.
- The record memory must return every accepted read once, in any order, with its tag, within 200 cycles of the read's request counted while ``rm_rdata_ready`` is high, and must hold no read when a full reset is applied; a read accepted after a write to the same address has been accepted returns that write's data; the write channel never waits on read returns.
- ``rm_rd_valid`` and ``rm_wr_valid`` are low while the core reset is active and while BIST runs.
- At most one read per queue is outstanding, and a queue is read again only after its last write was accepted.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted and released through two-flop synchronizers on ``core_clk``, so each takes effect two or three edges after the pin changes, and at the AXI ports on the first AXI clock edge after that. It lasts while the pin is low. A reset that lasts at least 4 core cycles is enough. ``trst_n`` acts on the TAP at once, without ``tck``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` alone (core)
     - update ports (not ready), input queues, pipelines, cache valid bits and LRU, miss queues, writeback buffer and pending FIFOs, response queues, status counters and sticky bits, flush and BIST control. Reads that the record memory accepted before the reset and has not returned are counted; their returns are accepted after the reset and dropped, and the update ports stay closed until the last has returned.
     - codec masks and bases in the slices, the AXI slave state
   * - ``cfg_rst_n`` alone (configuration)
     - the AXI slave: an access in progress gets no response, and a write whose address or data was not yet accepted is dropped. A write whose address and data were both accepted is still carried out whole, so a ``MASK`` or ``BASE`` write reaches the register and every slice's copy in full.
     - codec masks and bases, everything on the core reset
   * - ``rst_n`` and ``cfg_rst_n`` together (full reset)
     - all of the above, an accepted write not yet carried out, the codec masks and bases (to zero) and the count of outstanding reads
     -
   * - ``trst_n`` (TAP)
     - TAP controller and instruction (to IDCODE); a running BIST is aborted, which clears the cache
     - everything on the core clock otherwise

A handshake on the edge at which the configuration reset takes effect counts as accepted. A write carried out across the reset is done before the AXI port accepts another access, so the first access after the reset sees it, also when a core reset follows before the write has started. A kept mask or base write that finds the engine not quiesced, for example after a core reset with reads still outstanding, is refused without a response and changes nothing.

Queues held in the cache are lost on a core reset. Software flushes first when the queues must survive; after the flush the records in the record memory are current and are refetched after the reset under the kept masks. "Together" means that both pins are low for at least 2 common core cycles. Resets meant to stay separate must be at least 1 core cycle apart. Between the two, either can happen.

After a core reset the update ports stay closed until every read that the record memory held at the reset has returned. With no read outstanding at the reset, the update ports may already show ready in the first cycle after the reset ends, and an update accepted then is processed normally. The register engine starts no AXI access until ``QUIESCED`` has been rebuilt from the units' idle flags, 3 core cycles after a core reset ends, so a mask or base write taken in the first cycle after the reset is refused only if the engine is not quiesced by then.

AXI4-Lite registers
-------------------

Addresses are byte addresses; accesses are 32-bit, and a write honours ``cfg_wstrb``. An unmapped address answers ``DECERR`` (``2'b11``), and reads 0. A write to a read-only register is ignored with ``OKAY``. Bits that the table does not name read 0 and ignore writes, and ``STATUS_CLEAR`` reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5643_0001
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``FLUSH``: write 1 to start a flush; reads 1 until the flush is done
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``QUIESCED``, bit 1 ``FLUSH_BUSY``, bit 2 ``BIST_ACTIVE``, bit 3 ``OVERFLOW`` (sticky)
   * - 0x00C
     - ``STATUS_CLEAR``
     - W1C
     - 0
     - write 1 to bit 3 to clear ``OVERFLOW``
   * - 0x010
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - records packed in format 7 without a covering mask, saturating
   * - 0x014
     - ``READ_COUNT``
     - RO
     - 0
     - record reads accepted, wrapping, each counted 2 core cycles after its transfer
   * - 0x018
     - ``WRITE_COUNT``
     - RO
     - 0
     - record writes accepted, wrapping, each counted 2 core cycles after its transfer
   * - 0x100 + 16f + 4w
     - ``MASK[f][w]``
     - RW
     - 0
     - bits 32w+31 to 32w of format mask f (f 0 to 7, w 0 to 3)
   * - 0x180 + 4c
     - ``BASE[c]``
     - RW
     - 0
     - bits 23:0, credit base of class c (c 0 to 7)

The status counters and sticky bits are on the core reset; ``MASK`` and ``BASE`` only on a full reset. ``MASK`` and ``BASE`` reads return the copy held in slice 0.

Flush
-----

Writing 1 to ``CONTROL.FLUSH`` closes the update ports. The engine lets every accepted update finish, fills every miss, then writes back every valid line, waits for every write to be accepted, clears the cache's valid bits, and reopens the ports. ``FLUSH`` reads 0 again once the engine is quiesced. A flush started while one is running has no further effect. A flush started while BIST runs begins when BIST has ended.

The engine is quiesced when the ingress stage, input queues, pipelines, miss queues, fill buffers, fill response stores and registers and the hit response queue are empty, no record read is outstanding, and the writeback buffer and every writeback-pending FIFO are empty. Valid lines may stay in the cache. ``STATUS.QUIESCED`` shows it, so it reads 1 whenever the engine is idle with no traffic offered, and at the end of a flush. A mask or base write checks it when the write is accepted, so software stops both update streams before it writes the configuration.

Codec
-----

A record is ``{format[2:0], payload[60:0]}``. Software programs eight 128-bit masks and eight 24-bit per-class credit bases.

Packing a state ``s``:

1. Clear the ``qid`` field, and replace ``credit`` by ``zigzag(credit - BASE[class])``, where ``zigzag(d) = {d[22:0], 1'b0} ^ {24{d[23]}}``, so a small negative delta has only low bits set.
2. Take the lowest format ``f`` whose mask covers every set bit of the result. If none does, take format 7, count one in ``OVERFLOW_COUNT`` and set ``STATUS.OVERFLOW``; the bits outside mask 7 are lost.
3. Gather the bits under ``MASK[f]``, lowest first, into the payload. A mask with more than 61 ones loses the bits beyond the 61st.

Unpacking deposits the payload under ``MASK[format]``, lowest bit first, decodes ``credit`` as ``(z >> 1) ^ {24{z[0]}}`` plus ``BASE[class]``, and sets ``qid`` from the queue's own ID.

Test access port
----------------

The instruction register has 4 bits and captures ``4'b0001``. Unused codes select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x1564_C0DF (version 1, part 0x564C, manufacturer 0x06F, bit 0 set)
   * - 0x8
     - ``MBIST_CTRL``
     - 2 bits: bit 0 ``start``, bit 1 ``abort``; acted on at Update-DR
   * - 0x9
     - ``MBIST_STATUS``
     - 38 bits, captured at Capture-DR: bit 0 ``done``, bit 1 ``refused``, bit 2 ``running``, bit 3 ``quiesced``, bits 37:4 one fail bit per macro
   * - 0xF
     - ``BYPASS``
     - 1 bit, captures 0

A start acts when it reaches the core, 4 or 5 core cycles after the ``tck`` rising edge that leaves Update-DR. One that reaches it during a core reset is dropped. A start first closes the update ports for 4 cycles, so that no update can slip in, and then checks that the engine is quiesced and no BIST runs. If not, ``refused`` is set until the next start and the ports reopen; nothing else changes. An accepted start clears ``done``, ``refused`` and the fail bits, closes the update and record memory ports, and runs March C- with two data backgrounds on the slices' 32 macros at once and on the two record buffers one after the other. When every engine has finished, ``done`` is set, the fail bits hold, and BIST exits. ``abort``, ``trst_n`` or the controller entering Test-Logic-Reset stops a running BIST; the fail bits then mean nothing and ``done`` stays 0. A core reset ends a running BIST and clears ``done`` and ``refused``. Every exit clears the cache valid bits, LRU state and buffer pointers before the ports reopen. A full BIST takes under 5,500 core cycles.

.. list-table:: MBIST_STATUS fail bits
   :header-rows: 1

   * - bits
     - macros
   * - 4 + 8s to 7 + 8s
     - slice s: tag ways 0 to 3
   * - 8 + 8s to 11 + 8s
     - slice s: state macros, pair 0 low and high half, pair 1 low and high half
   * - 36, 37
     - top: return buffer, writeback buffer

Between the top and a slice
---------------------------

Each slice has the ports below; every output is driven from a register and every input is taken into logic that ends in a register of the slice, so no path crosses the slice edge twice. Data inputs marked broadcast go to all four slices; valids are per slice.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - dir
     - width
     - meaning
   * - clock
     - ``clk``, ``rst_n``, ``cfg_rst_n``
     - in
     - 1
     - core clock; synchronized core reset; synchronized full reset (clears the configuration copy)
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``SLICE_CHAINS``
     - scan
   * - update
     - ``upd_enq_valid``, ``upd_enq_data``
     - in
     - 1, 54 (broadcast)
     - enqueue lane, bits 53:0 of the enqueue format (the bits above are unused); the top sends only while it holds a credit for the slice's enqueue input queue
   * - update
     - ``upd_enq_credit``
     - out
     - 1
     - one entry of the enqueue input queue freed
   * - update
     - ``upd_crd_valid``, ``upd_crd_data``, ``upd_crd_credit``
     - in, in, out
     - 1, 37 (broadcast), 1
     - credit lane, alike, carrying ``{grant[19:0], qid[16:0]}``
   * - update
     - ``upd_crd_pause``
     - out
     - 1
     - the slice asks for one empty cycle of the credit lane: an enqueue or fill has aged, or its oldest waiting fill response has waited 48 cycles
   * - response
     - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 64
     - one response, a hit (``fill`` 0) or a waiting fill response (``fill`` 1); the top always takes it, since it reserved hit room when it sent the credit, and a fill response is sent only with the slice's fill credit
   * - response
     - ``rsp_no_hit``
     - out
     - 1
     - in the cycle a response would leave W: the credit op made no hit response (it missed)
   * - response
     - ``rsp_fill_credit``
     - in
     - 1
     - one-cycle pulse: the slice's fill response register at the top was emptied, so one more fill response may be sent (the slice holds one credit after reset)

   * - refetch
     - ``rreq_valid``, ``rreq_qid``, ``rreq_entry``, ``rreq_ready``
     - out, out, out, in
     - 1, 17, 5, 1
     - record read request for a miss entry
   * - return
     - ``rret_valid``, ``rret_data``, ``rret_entry``
     - in
     - 1, 64 (broadcast), 5 (broadcast)
     - a returned record for a miss entry, sent one for each accepted pull
   * - return
     - ``rret_notify_valid``, ``rret_notify_entry``
     - in
     - 1, 5 (broadcast)
     - the record of this miss entry has returned and waits in the return buffer
   * - return
     - ``rret_pull_valid``, ``rret_pull_entry``, ``rret_pull_ready``
     - out, out, in
     - 1, 5, 1
     - the slice asks for the returned record of this entry; it offers a pull only while the records in its fill buffer, the accepted pulls whose record has not arrived and the pull offered together fit in the fill buffer (4 records)
   * - writeback
     - ``wb_valid``, ``wb_data``, ``wb_ready``
     - out, out, in
     - 1, 64, 1
     - one whole record a beat; the top takes one of a pair's records every other cycle at most
   * - writeback
     - ``wb_head_valid``, ``wb_head_qid``, ``wb_head_ready``
     - out, out, in
     - 1, 17, 1
     - queue IDs of pending writebacks, in order, sent up to 2 ahead of their records' acknowledgments
   * - writeback
     - ``wb_ack``
     - in
     - 1
     - the record memory accepted the slice's oldest pending write
   * - configuration
     - ``cbus_we``, ``cbus_addr``, ``cbus_wdata``
     - in
     - 1, 8, 8 (broadcast)
     - byte write into the codec configuration copy: masks at 16f + b, bases at 128 + 3c + b
   * - configuration
     - ``cbus_rdata``
     - out
     - 8
     - the copy's byte at ``cbus_addr``, one cycle later
   * - control
     - ``ctl_flush``
     - in
     - 1
     - one-cycle pulse: write back every valid line and clear the valid bits
   * - status
     - ``sts_idle``, ``sts_overflow``
     - out
     - 1
     - slice quiesced; one record packed without a covering mask
   * - BIST
     - ``bist_sel``, ``bist_start``, ``bist_abort``
     - in
     - 1
     - macros on the BIST engine (static while BIST runs); start pulse; abort pulse
   * - BIST
     - ``bist_done``, ``bist_fail``
     - out
     - 1, 8
     - engine finished; one fail bit per macro, in the order of the fail-bit table

On valid/ready pairs between the levels, both signals leave registers, and a transfer happens on an edge where both are high.
