Model checking of the record protocol and the slice pipeline
============================================================

We checked the record memory protocol and the slice pipeline in two Murphi models before writing the
miss queue RTL. Both run in Rumur, each at the smallest size at which requests to one set collide.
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

Measured with Rumur 2025.02.02 on 4 threads, over two runs each. A whole ``make model`` took 145 s.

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
- A hit response absorbs every waiting fill response of its queue and slice.
- Hold credits and fills while their response queue lacks room for every response between L and W.
- At a core reset, mark only accepted slots stale, free issued and returned slots, and drop stale
  returns. Only a full reset clears the table, and the record memory holds no read at a full reset.
