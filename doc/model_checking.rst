Model checking of the record protocol and the slice pipeline
============================================================

We checked the record memory protocol and the slice pipeline in two Murphi models before writing the
miss queue RTL, and the fill responses of the second floorplan in a third before changing their RTL.
Each runs in Rumur at the smallest size at which requests to one set collide.
``make model`` generates each verifier, compiles it with ``-O2 -mcx16``, runs it on 4 threads with a
five-minute limit and fails on any error, crash or time-out. The target runs outside CI.

Record protocol model
---------------------

``model/murphi/record_protocol.m`` is a message model of one slice, the top's record port and the
record memory. Every step is one message, and a message that a state does not expect fails an
assertion.

.. list-table::
   :header-rows: 1

   * - part
     - size in the model
   * - queues, all in one set
     - 3
   * - ways
     - 2, victim is an invalid way first, else any way
   * - miss queue
     - 2 entries, with pending deltas kept as a count
   * - writeback-pending FIFO
     - 2
   * - return buffer slots
     - 2, with the slot table states free, issued, accepted, returned and stale
   * - address FIFO at the top
     - 4
   * - record memory
     - one record per queue, reads outstanding per slot tag
   * - updates per queue
     - at most 2

The messages are update, refetch request, read accept, read return, fill, evict and writeback, address
transfer, write accept, acknowledgment, flush start, flush evict, flush done, core reset and full reset.
Reads return in any order. A read returns the record as it stood when the memory accepted it, which is
the memory's ordering rule. Writes are accepted on their own channel and acknowledged in order.

The model keeps, for each queue, the number of updates accepted, and every line, pending delta and
record holds the number of updates it contains. It checks the following:

- one owner per queue, where a valid line and a miss entry never coexist and a queue with neither has
  its record current in the memory unless its writeback is pending;
- no lost update, at every hit, fill and writeback;
- read after writeback, where a read accepted for a queue returns the record of its last writeback, and
  no refetch leaves while that writeback is pending;
- per-queue order of writes, where a write never carries an older record than the memory holds;
- the address of every write matches its record;
- deadlock freedom as a Rumur liveness property, where from every reachable state the model can reach
  the quiesced state once inputs stop.

The model leaves out the pipeline timing, the codec, the responses, configuration resets, MBIST and
the top's refetch arbitration among slices (one slice only).

Slice pipeline model
--------------------

``model/murphi/slice_pipeline.m`` models one slice cycle by cycle. One rule is one clock cycle, in
which the ops in L, T, D, X and W each do their stage's work and then advance. The record memory,
acknowledgments, input arrivals and ``rsp_ready`` are separate rules between cycles, so any number of
them can happen in one cycle.

.. list-table::
   :header-rows: 1

   * - part
     - size in the model
   * - queues, all in one set
     - 3
   * - ways
     - 2, tag SRAM, valid flops and state SRAM
   * - miss queue
     - 2 entries with delta and grant counts
   * - writeback-pending FIFO
     - 2
   * - input queues
     - one head each for credits and enqueues
   * - egress
     - hit response queue 2, fill response queue 2
   * - updates per queue
     - at most 2
   * - credit reserve
     - 1 entry

The pipeline follows the specification (Pipeline) with only the bypasses and holds it states:

- T compares the tag read issued at L with the valid flops and sends the state read address. The read
  sees every write up to two cycles earlier.
- D takes the line of the op in W and the write that the read could not see, matched by way.
- X takes the line of the op now in W (the X-to-X forward), applies the update, or merges or allocates
  the miss. A new entry is held when its queue is in the pending FIFO or is the victim of the fill in W.
- A fill writes its tag and valid bit at L, reads its victim through the same bypasses, reads the
  entry's counts and frees the entry at X, and puts a valid victim into the pending FIFO at X.
- W writes the state line and queues the response. Hit responses leave ahead of fill responses, and a
  hit response takes in every waiting fill response of its own queue.
- An update is issued only while the free entries cover every update between L and X plus the new one,
  and an enqueue only with the credit reserve on top.

Each update carries the number of updates of its queue issued before it, and must see exactly that
many at X. Each fill must install all updates issued before its L, and each victim must carry all
updates issued before the fill's L. Every response leaving must report a later state than the
queue's previous response, with a grant count that brings the queue's total to the credits among the
updates its state contains. Once quiesced, every credit has been answered and every queue that is not
cached has its current record in the memory. One owner per queue allows a line and an entry of the
same queue only while that queue's fill is between T and X.

For deadlock we use Rumur's stuttering check. A ghost flag stops the inputs, and a state with inputs
stopped is a deadlock when every enabled rule leaves it unchanged and it is not quiesced. With inputs
stopped every rule advances an op, an entry, a pending write or a response, so no cycle other than an
idle clock on an empty pipeline exists, and the check then amounts to reaching quiescence. Rumur's
liveness check proves the same property on the record protocol model. On this model it proved fewer
than 35,000 states per second with 9 million left, far beyond the time limit.

Cover properties show that the cases of concern are reached: an update to the victim in flight when
the fill is issued, a miss on the victim's queue at D while its fill is in X and in W, at X while its
fill is in W, and at X after the fill has left, a victim installed by a fill still in flight, a miss
merging into an entry whose fill is in flight, and a hit response that took in a fill response.

The model leaves out flush, resets, MBIST, the codec, the record port's slots (a refetch returns in one
step), the ordering between the two update streams, and the age bound at the arbiter, which picks any
eligible op or none in each cycle. Tag and state contents are one queue ID and one count per way.

Decisions
---------

The specification leaves these open, and the models fix them.

- A held miss is re-checked in every cycle against the pending FIFO and the victims of fills in X and
  W, and becomes ready when none matches. Releasing it on the acknowledgment alone deadlocks (see
  Findings).
- A fill is issued only while the pending FIFO has room for its own valid victim and for the valid
  victims of fills between T and X. A valid victim is known at L from the valid flops.
- The arbiter issues a credit only while the hit response queue has room for every credit between L
  and W plus the new one, and a fill only while the fill response queue has room for every fill between
  L and W plus the new one.
- A hit response absorbs every waiting fill response of its own queue, not only the first.
- The valid bit and tag written by a fill at L are seen by the compare of the next op only (the op in T
  in the same cycle compares against the tag it read a cycle earlier).
- At a core reset, slots in the accepted state become stale; issued slots (never accepted) and
  returned slots are freed. A full reset clears the table, and the record memory must hold no read
  outstanding at a full reset.
- A core reset ends a flush in progress without reporting it done.
- The writeback buffer holds at most as many records as the pending FIFO has entries. The slice sends
  the queue IDs of its pending entries to the address FIFO in order, up to 4 ahead of their
  acknowledgments, and a write waits until both its record and its address are at the heads.

Three of these differ from the specification as it stands, which must change to match:

- The specification holds a fill until the pending FIFO has a free entry. The valid victims of fills
  between T and X join it later, at their X, so they must be counted too. A FIFO of one entry with one
  way overflows in the model otherwise.
- The specification holds a refetch until the victim's write is acknowledged. The held entry must be
  re-checked every cycle instead.
- The interface must state that the record memory holds no read outstanding at a full reset.

The specification reserves response room at the top when a credit or a record is sent to a slice,
rather than at the slice's arbiter. Both reserve an entry for every response between L and W, which is
what the model checks. The specification also ties each miss entry to its own return slot, and a new
request of an entry whose slot is stale waits at the top. The protocol model lets an entry take any
free slot, so it covers that mapping as one of its choices.

Findings
--------

Each finding is a directed scenario in ``tests/cases/murphi/``.

.. list-table::
   :header-rows: 1

   * - finding
     - model, check
     - resolution
     - scenario
   * - A miss held because its queue is the victim of the fill in W is never released when the
       victim's write is acknowledged before the miss reaches X.
     - pipeline, deadlock
     - release held misses by level in every cycle
     - ``held_miss_on_acknowledged_victim.txt``
   * - A full reset with a read outstanding clears the slot table, so the return reaches a free slot
       and can be taken for a later read with the same tag.
     - protocol, unexpected read return
     - the record memory holds no read at a full reset
     - ``full_reset_with_read_outstanding.txt``
   * - Without absorption, a hit response issued in the cycle after a fill's tag write leaves ahead of
       that fill's response.
     - pipeline, response order
     - absorb every waiting fill response of the queue
     - ``hit_response_overtakes_fill_response.txt``
   * - With ``rsp_ready`` low, hit responses overflow the response queue.
     - pipeline, response queue overflow
     - credits and fills held for room
     - ``response_queue_full.txt``

At the sizes above, the pending FIFO never fills while a fill with a valid victim waits, because a
queue in the FIFO is neither cached nor refetched, and three queues leave no fourth to fill. In the pipeline model
the FIFO never holds more than one entry at this size, while flush fills it in the protocol model. We
ran both models with one way and a pending FIFO of one entry, where the hold matters (see the table of
checks below).

The check of the fill in W at a miss's X is never needed in this timing, since the victim is in the
FIFO from the cycle after the fill's X. It costs a compare and keeps the hold correct should the FIFO
write move later, so we keep it.

Results
-------

Measured with Rumur 2025.02.02 on 4 threads, over two runs each. A whole ``make model`` with the three
models took 251 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - record protocol
     - 885,252
     - 3,801,594
     - 25 to 26 s
     - no error, liveness proved
   * - slice pipeline
     - 9,794,348
     - 33,444,055
     - 89 to 100 s
     - no error, no deadlock

The pipeline model used about 530 MB. With one way and a pending FIFO of one entry, the protocol
model passed at 570,084 states in 16 s and the pipeline model at 8,525,186 states in 60 s.

Each check was seen to fail on a model changed on purpose.

.. list-table::
   :header-rows: 1

   * - change
     - model
     - check that failed
   * - refetch not held for a pending writeback
     - protocol
     - refetch while the writeback is pending
   * - same, with that assertion and invariant removed
     - protocol
     - refetch older than the last writeback
   * - core reset frees accepted slots instead of marking them stale
     - protocol
     - read return to a slot that expects none
   * - held entries never released
     - protocol
     - liveness (quiesce once inputs stop)
   * - merged update not counted
     - protocol
     - entry delta plus last writeback gives every accepted update
   * - address FIFO loaded from the pending FIFO's head only
     - protocol
     - write address out of step with its record
   * - fill not held for a full pending FIFO (1 way, FIFO of 1)
     - protocol
     - pending FIFO overflow
   * - no X-to-X forward
     - pipeline
     - line read before it was ever written
   * - no bypass of the write the read could not see
     - pipeline
     - line read before it was ever written
   * - no bypass from W at D
     - pipeline
     - line read before it was ever written
   * - update issue counting free entries only
     - pipeline
     - miss with no free entry
   * - no hold of a miss on a pending writeback
     - pipeline
     - no refetch while the writeback is pending
   * - held miss released on the acknowledgment only
     - pipeline
     - deadlock
   * - no absorption of fill responses
     - pipeline
     - response grant count wrong
   * - no room check for responses
     - pipeline
     - hit response queue overflow
   * - fill held for a full pending FIFO only, FIFO of 1
     - pipeline
     - pending FIFO overflow (one way, FIFO of 1)

Two changes gave no error, as expected: dropping the W victim check at X (9,843,980 states), and a
credit reserve of 0, since the reserve serves credit latency and not correctness.

Rules for the RTL
-----------------

- Bypass by way from W and from the last write at D, and forward from W to X. Each of the three is
  needed. The victim's queue ID comes through the same bypasses.
- The compare at T uses the valid flops before this cycle's fill write, together with the tag read at
  L.
- Issue an update only while the free entries cover every update in T, D and X plus the new one, plus
  the credit reserve for an enqueue.
- Issue a fill only while the pending FIFO has room for the valid victims of fills in T, D and X plus
  its own.
- Hold a new miss whose queue is in the pending FIFO or is the victim of the fill in W, and re-check
  every held entry in every cycle.
- A miss merges into its queue's entry until the fill reads the entry at X.
- A credit hit at X takes over its queue's waiting fill response in the slice, from the store as it
  stands after the previous edge. A fill whose queue's response leaves the store on the edge that ends
  its X writes a new entry. A hit arriving at the top takes over its slice's fill register unless the
  register moves to the output register on that edge, and gives the fill credit back.
- Hold credits and fills while their response queue lacks room for every response between L and W.
- At a core reset, mark only accepted slots stale, free issued and returned slots, and drop stale
  returns. Only a full reset clears the table, and the record memory holds no read at a full reset.

Fill response model
-------------------

In the second floorplan a fill response waits in the slice that made it, and the top keeps the hit
response queue and one fill response register a slice (specification, Fill responses). The slice
pipeline model above keeps the first floorplan's egress, where fill responses waited at the top and a
hit absorbed them there. ``model/murphi/fill_responses.m`` replaces that part. It checks the new rules
before the RTL changes, in a model of its own, because the response path added to the pipeline model
would take it far past the time limit.

That section first flagged a hit that found its queue's response in its slice's fill register, and
the output register then took that register first. It was amended so that the hit takes the register
over at the top. We model the amended rule. The flag rule passed the same checks
before the amendment (8,956,280 states), and its counterexamples were dropped with it.

One rule is one clock edge for slice 0 and the top together. In it the port takes the output
register when ``rsp_ready`` is high (a free choice in every cycle), the output register is loaded,
the slices' response registers move into the top, and slice 0 runs X, T and the new op at L. The
record memory, the grants accepted at the credit port, enqueue misses and slice 1 are separate rules
between edges.

.. list-table::
   :header-rows: 1

   * - part
     - size in the model
   * - slice 0, one set
     - 2 queues, 1 way, 2 miss entries, tag and valid flops, the line's state as a version
   * - fill response store
     - 2 entries, oldest first, at most one a queue
   * - fill credit
     - one a slice, returned by a ``rsp_fill_credit`` pulse one cycle after the fill register empties,
       usable by the slice one cycle after the pulse
   * - top
     - hit response queue and hit room of 2, a fill register a slice with its turn, the output register
   * - slice 1
     - one queue of its own, 2 grants, answered by hits and fill responses in any order a correct slice
       may use, with its own fill credit
   * - grants
     - 3 to queue 0, 2 to queue 1, and enqueue misses without limit
   * - credit reserve
     - 1 entry, for enqueue misses

Each queue's state holds a version, the number of grants applied to it, and every response carries
its queue, its grant count and the version of the state it shows. The stages do the following:

- T compares the op's queue with the tag and valid flops as they stood before this cycle's fill write.
- X applies a hit to the line. A credit hit takes over the waiting response of its queue, if the store
  holds one, adds its grants and frees the entry, and loads W with the hit response. Otherwise W takes
  the oldest waiting response while the slice holds its fill credit. A credit that misses merges into
  its queue's entry or allocates one and raises ``rsp_no_hit``. A fill installs the fetched version
  plus its entry's grants, writes the victim's version to the record memory, and writes its response
  into the store, adding to its queue's waiting response if there is one.
- A fill issues only while the store has a free entry for it and for every fill in T, D and X, and a
  credit only while the miss queue has a free entry for it and for every credit in T, D and X.
- The top puts an arriving hit at the tail of the hit queue and an arriving fill response into its
  slice's fill register. A hit whose slice's fill register holds a response of its queue, and does not
  move to the output register on that edge, takes it over, empties it and gives the fill credit back.
  The output register takes the head of the hit queue, or with no hit waiting the fill registers in
  turn.
- The credit port accepts a grant only while hit room is left. Room is released when a hit response
  is taken at the port or by ``rsp_no_hit``.

It checks the following:

- every grant answered exactly once, both at the port, where a response's grant count must bring its
  queue's answered grants to the version it shows, and in every state, where the grants answered plus
  those held anywhere (input, pipeline, miss entries, store, response registers, fill registers, hit
  queue, output register) equal the grants accepted;
- per queue no response with an older version after a newer one;
- no hit applied out of order, and no fill that misses a grant issued before its L;
- the store never overflows and never holds two entries of one queue, no fill register is written
  while full, a slice holds exactly one fill credit (in the slice, in flight or spent on a response in
  W or in the fill register), and the hit room equals the grants and hit responses it covers;
- no deadlock, by Rumur's stuttering check with the inputs stopped, as in the pipeline model.

Cover properties show the cases of concern: a hit at X taking over, a take-over in a cycle in which the
slice holds its credit and the entry is the oldest (case B of the design review), a hit one and two
cycles behind its fill (case A), a fill response sent while a hit of its queue is at X, a hit
arriving while its slice's fill register holds its queue (also with the register free to leave on
that edge, and in both slices at once), a fill adding to a waiting response of its queue, a fill
whose queue's response leaves the store on the edge that ends its X, a full store, a fill held for
store room, both fill registers full and the hit room used up.

The model leaves out the record port and the writeback holds (a refetch returns in one step and the
victim's record is written at the fill's X), the bypasses (the line's version is read at X, which the
pipeline model shows the bypasses deliver), enqueue hits and the enqueue stream's order, the age bound
(the arbiter picks any eligible op or none), more than one set, the miss queue's merge counts beyond
the grant limit, the late fill rule (``FILL_LATE``) and the fill response bound, flush, resets and
MBIST. The store has 2 entries and the hit room 2, against 4 and 10 in the design. Slice 1 stands for
the other three slices. The model checks deadlock, not that a fill response leaves within a bound.

Fill response decisions
~~~~~~~~~~~~~~~~~~~~~~~

- The take-over is decided at X, from the store as it stands after the previous edge. A lookup at D
  misses the response that the fill in X writes on the same edge, and a lookup at D with that write
  forwarded still sees an entry sent on the edge that ends D. Both lose or double grants (see the
  findings below).
- A fill whose queue's waiting response is sent to W on the edge that ends the fill's X writes a new
  entry with its own grants and state instead of adding to that entry. The specification's rule, that
  a fill adds to its queue's waiting response, loses the fill's grants in that cycle. This is a fault in
  the specification's rule, which must change to match.
- A hit takes over its slice's fill register as it stands after the edge, which is the amended rule's
  condition that the register is not moving to the output register. Compared with the register before
  the edge, a grant is counted twice.
- A fill that answers no grant still needs a free store entry at L, as the specification states.
- The fill credit comes back as a registered pulse in the cycle after the fill register empties, and
  the slice can use it one cycle later.

Fill response findings
~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a directed scenario in ``tests/cases/murphi/``. The base size is the one in the
table above.

.. list-table::
   :header-rows: 1

   * - change
     - size
     - check that failed
     - scenario
   * - no take-over in the slice
     - base
     - grant lost
     - ``hit_behind_fill_without_takeover.txt``
   * - take-over looked up at D
     - base
     - every grant held once (a grant lost)
     - ``takeover_looked_up_before_fill_write.txt``
   * - take-over looked up at D, with the fill's write forwarded
     - base
     - every grant held once (a grant counted twice)
     - ``takeover_and_send_of_one_response.txt``
   * - the fill adds to its queue's waiting response although it leaves on the same edge, as the
       specification reads
     - base
     - every grant held once (a grant lost)
     - ``fill_adds_to_leaving_store_entry.txt``
   * - no take-over at the top
     - base
     - grant lost
     - ``hit_passes_fill_register_without_takeover.txt``
   * - a hit takes over its fill register as it stood before the edge, also one moving to the output
       register
     - base
     - every grant held once (a grant counted twice)
     - ``hit_absorbs_leaving_fill_register.txt``
   * - a take-over at the top keeps the slice's fill credit
     - base
     - one fill credit a slice, and deadlock with that invariant removed
     - ``top_takeover_without_credit.txt``
   * - the compare at T sees the tag that the fill at L writes in the same cycle
     - base
     - read of an undefined line (a hit at X before its fill)
     - ``compare_sees_fill_tag_same_cycle.txt``
   * - the fill takes its entry's grant count at L
     - base
     - fill lost a grant
     - ``fill_reads_entry_at_issue.txt``
   * - no forward from X to X, a hit's result reaching the line a cycle late
     - base
     - grant applied out of order
     - ``back_to_back_hits_without_forward.txt``
   * - a fill never adds to its queue's waiting response
     - base
     - store holds one entry a queue
     - ``store_holds_two_entries_of_a_queue.txt``
   * - the fill credit also returned when the fill register is loaded
     - base
     - one fill credit a slice
     - ``fill_credit_returned_twice.txt``
   * - the credit port accepts a grant without hit room
     - base
     - hit room covers every grant in flight and every hit response
     - ``grant_accepted_without_hit_room.txt``
   * - a fill issues without store room
     - store of 1
     - fill response store overflow
     - ``fill_response_store_full.txt``
   * - a fill's room check leaves out the fills in T, D and X
     - 3 queues, store of 1
     - fill response store overflow
     - ``fills_in_flight_overflow_store.txt``

At the base size the store cannot overflow even without its room check, because it holds at most one
entry a queue and there are two queues. We ran the store of one entry for that reason. The fills in
flight matter only with three queues, where two fills with grants can follow each other at L, which
one way and two queues never allow. The correct model at three queues runs past the time limit, so
only the counterexample comes from that size.

Fill response results
~~~~~~~~~~~~~~~~~~~~~

Measured with Rumur 2025.02.02 on 4 threads, over two runs each, while other jobs shared the machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - base size
     - 8,789,766
     - 35,410,494
     - 119 to 127 s
     - no error, no deadlock
   * - store of 1 entry
     - 5,574,242
     - 22,457,047
     - 72 to 75 s
     - no error, no deadlock

The checks at the port were also seen to fail alone, with the invariant on grants held removed:
without the take-over and without the grant lost check, a fill response older than the hit that
passed it (older state after a newer one); with the top taking over a leaving fill register, grant
answered twice; with a fill adding to a leaving entry, every grant answered once quiesced. These runs
reproduce the scenarios above. The assertions on a hit's line and on the victim, the check that a
miss finds an entry, and the assertions that the fill register and the hit queue overflow and that a
slice gets a second credit were not seen to fail. The last three are covered by the invariants, which
fail first. A miss always finds an entry at this size, since there is one for each queue, and the
pipeline model shows the entry check failing.

The base run used about 480 MB. Three changes gave no error: a fill without the store's room check
at the base size (9,488,528 states), and a room check without the fills in flight at the base size
(8,789,766 states) and with a store of one entry (5,691,148 states), for the reasons above.
The counterexamples took under 2 s each, except the fill adding to a leaving entry (1.6 million
states, 20 s), the fill that never adds (2.1 million states, 26 s), the fill adding to a leaving entry
without the invariant on grants held (14 s), the take-over keeping the credit without its invariant
(7 s) and the three-queue run (2.8 million states, 38 s). Their state counts vary from run to run,
since the threads share the search.
