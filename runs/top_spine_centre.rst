Top placement at the 32-entry slice and the spine's centre cuts
================================================================

The top was placed again against the slice at 32 miss entries (outline 160.002 x 105.030 um,
abstract and views of the placed slice), which makes the top 329.994 x 220.050 um with arms of
9.99 um. The top netlist has 21,858 cells and 4,476 flops, of which ``egress`` with its 24-entry
fill response queue is 13,381 cells. Each run went from the floorplan to a global route of the
placed top, at 4 threads, on a copy of the committed tree. The flow is deterministic: the run at
``97b505a`` was repeated and gave the same figures to the last digit.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells, um2 (spine rows used)
     - overflow
     - setup WNS / TNS, ps
   * - ``top_current_slice``
     - none, top RTL as at ``bc7c76b``
     - 3,898.8 (80.7%)
     - 98,649
     - -457.4 / -57,146
   * - ``top_cfg_idle_registers``
     - idle flags and events registered at ``cfg`` (``9395de6``)
     - 3,855.6 (79.8%)
     - 102,506
     - -145.3 / -8,869
   * - ``top_write_skid``
     - write port skid register (``97b505a``)
     - 3,920.5 (81.1%)
     - 113,596
     - -538.2 / -63,555
   * - ``top_port_room_region``
     - 16 um port room and a region for the record port registers (dropped)
     - 3,964.0 (82.0%)
     - 176,001
     - -495.4 / -102,077
   * - ``top_without_egress_queues``
     - egress replaced by a bare merge register, for measurement only
     - 1,552.8 (32.1%)
     - 16,630
     - not comparable
   * - ``top_pair_merge``
     - as above, each slice pair merged beside its pins first, for measurement only
     - 1,584.0 (32.8%)
     - 13,593
     - not comparable

The spine has 4,833 um2 of rows beside the two record buffers (east-west arm 3,297 um2, north
and south arms 2,098 um2, less 562 um2 of buffers). Hold before the tree stays between -5.4 and
-8.2 ps in every run. The congestion at ``97b505a``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2               99441        106410          107.01%             5 /  0 / 31909
   M3              164743        124518           75.58%             0 /  6 / 3319
   M4              125273        136390          108.87%             5 /  0 / 33636
   M5              129069         87398           67.71%             0 /  6 / 4418
   M6               86843        102945          118.54%             8 /  0 / 34211
   M7             1165220        179772           15.43%             0 /  5 / 6103
   Total          1770589        737433           41.65%            18 / 17 / 113596

Diagnosis
---------

Two causes add up, and neither is a matter of placement settings.

The spine is 80% full. ``egress`` takes 2,389 um2 of the 3,881 um2 of placed cells (fill queue
1,470, hit queue 509, merge and output 411), ``recport`` 1,001, ``cfg`` 219, ``ingress`` 127.
Both response queues take all four slices' 63-bit items on every entry, so their 252-bit input
bus runs the whole length that they cover. The nets across the arms by unit
(``scripts/arm_cuts.py``) show it:

.. code-block:: text

   x = 170.0: 500 nets                        y = 105.0: 620 nets
     258  u_egress.u_fill_queue                 259  u_egress.u_fill_queue
      94  u_egress                               73  u_egress
      47  u_egress.u_fill_queue u_egress.u_hit_queue
                                                 52  slice wb u_recport.u_writeback
   x = 250.0: 453 nets                           48  slice rret u_recport
     152  u_egress.u_hit_queue                   40  slice upd u_ingress
     141  u_egress.u_fill_queue u_egress.u_hit_queue

The fill queue straddles the centre (x = 130 to 235 um, and down the south arm), and the hit
queue sits at the east end, so the input bus runs both ways. ``recport``'s writeback path spreads
along the west arm with 176 of its own nets across x = 80 um.

The centre cuts are over capacity even without the queues. The slices' update, response and
record pins lie along the north-south arm beside the centre square, so every wire between a
south slice and a unit north, east or west of the centre crosses the south cut, and likewise
for the north slices. With ``egress`` east, ``recport`` west and north and ``cfg`` south, the
south cut carries at least the following, counted from the slice's pins.

.. list-table::
   :header-rows: 1

   * - interface
     - nets across the south cut
   * - update lanes (shared) and the two slices' valids and credits
     - 136
   * - responses of the two south slices
     - 134
   * - return broadcast (shared) and the two slices' valids and credits
     - 73
   * - refetch requests of the two south slices
     - 48
   * - writebacks of the two south slices
     - 108
   * - configuration, status and BIST of the two north slices
     - about 65
   * - total
     - about 565

The cut has 481 usable vertical tracks (641 before the router's 25% reduction). The run with
the queues replaced by a merge register confirms it: with the spine 32% full it still carries
563 and 612 nets across the south and north cuts and overflows by 16,630, and by 7,587 with no
capacity reduction at all. Merging each pair's responses beside its pins first takes the cuts
to 530 and 551 nets and the overflow to 13,593. What is left there is the update lanes (83),
the return broadcast (63 to 66), the writebacks (44 to 53) and the writeback path itself, which
straddles the centre between the slices' writeback pins and the writeback buffer in the north
arm (63 to 82 of its own nets, and 36 more to the buffer's input multiplexers).

Candidates
----------

- ``egress`` in the north-south arm near the centre: it needs 2,389 um2, and the north-south arm
  has 1,049 um2 south of the centre and 277 um2 free at the centre end of the north arm.
- ``ingress`` at the west arm's centre end: its 130 port wires would run along the arm instead of
  the 136 lane wires, no fewer.
- ``recport``'s remainder or ``egress`` in regions: at 80% overall, any region kept at 70% pushes
  the rest to 85% to 93%. One region was run, holding the 228 record port registers in a 16 um
  port room at the north end. The registers went there but their multiplexers and buffers did
  not, the buffers' move narrowed the free centre end, and the overflow rose to 176,001.
- Layer adjustments: ``top_write_skid``'s placement routed with no capacity reduction on any
  layer still overflows by 55,658, so no adjustment clears it.
- Narrower interfaces in the top: the update lanes and the return broadcast are already shared.
  A record port front end per slice pair, which would pass one chosen refetch request and one
  assembled writeback across the cut, would take about 24 refetch and 23 writeback nets off
  each cut, about half of the 84 nets over the usable tracks. It needs the response queues
  split by slice pair as well to get under them, and it is not written.

No change inside the top's own files clears the overflow. What would is an architectural change
that takes interfaces off the centre cuts (for example fill and hit queues per slice pair, each
beside its slices' response pins, with only their heads meeting at the centre), together with
fewer cells in the spine, and a fresh review of the centre cut against the slice pins.

Fixes kept
----------

- ``cfg`` registers each far unit's idle flag and the record port's read and write events before
  it combines them. The ingress flag also enters unregistered, so that an update taken in the
  last cycle before the ports close still clears the flag at the BIST start's check.
  ``u_cfg.quiesced_q`` had -34.4 ps in the previous record and +92.9 ps in
  ``top_current_slice``, where the read counter missed by 349.0 ps. In every run after the
  change that was checked (``top_cfg_idle_registers``, ``top_write_skid``), no ``cfg`` path is in
  the failing list, and ``quiesced_q`` has +173.5 ps in ``top_cfg_idle_registers``.
- The record memory write port has a skid register. ``rm_wr_ready``, which arrives 550 ps into
  the cycle, had reached the region arbiter, the buffer read enable and the address choice
  (-145.3 ps at ``u_region_arbiter.last_q``, -139.6 ps at ``port_valid_q``); now it reaches only
  the port's own registers and the skid's enables. Its 84 flops bring the top to 4,504 scan flops,
  346 to 347 per chain in 13 chains.

Setup at ``97b505a``
--------------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst, ps
     - cause
   * - ``rm_wr_addr``, ``rm_wr_data``
     - -538.2, -359.6
     - the skid's select register was placed at x = 110.8 um, 120 um from the port, pulled west
       by the issue logic that sets it
   * - ``u_egress.out_data_q``, fill and hit queue state
     - -345.0
     - queue spread over the arms
   * - ``u_mbist_ctrl.u_buffer_march.fail_q``
     - -212.5
     - spread
   * - ``u_recport.u_slot_table.pick_slot_q``
     - -207.2
     - spread, 20 logic levels
   * - ``rm_rd_valid``
     - -57.9
     - spread

Every remaining miss comes from cells placed far from their neighbours at 80% density, and moves
by hundreds of picoseconds between runs that differ in a few cells.

What failed or was not checked
------------------------------

- Global route overflows in every run; no run reached the clock tree or detailed routing.
- The slack figures are placement estimates with ideal clocks on the macros' typical view, and
  the slice views come from its placed layout, with no clock insertion delay.
- The run without the queues changes ``egress`` in a scratch copy only, to measure the rest of
  the top; its timing is not meaningful.
- The layout picture was not redrawn, since no placement improved on the previous record.
