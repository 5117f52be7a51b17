Top chains by arm
=================

The arm budget of the split record port left the south cut 6 to 13 nets over its limit, with
22 scan nets across it: the top's own chains were stitched by horizontal strips over the whole
spine, so most of them ran through the centre, and all their ports stood on the south edge. We
now walk the top's scan flops arm by arm and put each chain's ports on the die edge of the arm
that holds its end flops. The run is ``top_chain_plan``, in a scratch copy at 6 threads, on the
RTL of commit e898578 (the 64-bit writeback lane of commit 348c512 included), with
``TOP_CHAINS`` set to 6 in the copy only. No slice abstract with the 64-bit writeback lane
exists yet, so the count and the placement read the routed abstract of the slice at commit
5738f52 with ``wb_data[63:32]`` added as copies of the low half's pins on the same edge.

The plan
--------

- The flow walks the arms in the order south, west, east, north (``flow/vqc_top/arm_units.tcl``)
  and cuts the walk into chains of equal length, as before. Only a chain that holds the end of
  one arm and the start of the next crosses a cut, and the fuller north and south cuts stand at
  the ends of the walk, so each is crossed once.
- Inside an arm the AXI branch's flops come first, so the one chain that holds them changes
  branch once, inside the south arm. Then two strips along the arm, out from the centre and
  back, so that the walk leaves each arm beside the centre.
- The pin map counts the scan flops of each arm from the unit table before the swap and puts
  each chain's ``scan_in`` on the edge of its first flop's arm and its ``scan_out`` on that of
  its last: south ports beside the TAP, east ports after ``rsp_*``, west ports after the update
  streams, north ports after ``rm_*``.
- The stitch takes the walk from ``flow/vqc_top/scan_plan.tcl``; without it the slice's strips
  are unchanged.

.. list-table:: Six chains on the top of commit e898578 (1,877 scan flops)
   :header-rows: 1

   * - chain
     - flops
     - arms
     - ports
     - cuts crossed
   * - 0
     - 313
     - south (AXI branch first)
     - south, south
     - none
   * - 1
     - 313
     - south, west, east
     - south, east
     - south 1, west 2, east 1
   * - 2 to 4
     - 313 each
     - east
     - east, east
     - none
   * - 5
     - 312
     - east, north
     - east, north
     - east 1, north 1

Counts
------

.. list-table:: Nets across each cut (limit 280 east-west, 289 north-south)
   :header-rows: 1

   * - RTL, chains, pin map
     - west
     - east
     - north
     - south
     - scan on the south cut
   * - c0dd69b with borders kept, 13 chains, strips (earlier record)
     - 252
     - 267
     - 284
     - 302
     - 22
   * - 498b6fa, 13 chains, strips
     - 249
     - 267
     - 279
     - 295
     - 22
   * - deddd39, 13 chains, ports all south (old pin map)
     - 245
     - 267
     - 274
     - 295
     - 22
   * - deddd39, 13 chains, by arm
     - 243
     - 253
     - 271
     - 276
     - 3
   * - e898578, 6 chains, by arm
     - 243
     - 253
     - 272
     - 276
     - 3

The three scan nets left on each cut are ``scan_en``, ``test_mode`` and the one chain that
passes. The old pin map on the same netlist fails the south cut by 6, so the count sees where a
chain's ports stand.

.. list-table:: North arm (rows 340.5 um2, limit 70%)
   :header-rows: 1

   * - RTL
     - cells with scan growth (um2)
     - grown with taps (um2)
     - share
   * - 498b6fa, borders kept
     - 274.8
     - 310.1
     - 91.1%
   * - deddd39, with the 64-bit writeback lane
     - 259.8
     - 293.7
     - 86.2%
   * - deddd39, rows in the 1.62 um gaps beside the buffers
     - 259.8
     - 308.4 (with end caps)
     - 75.8% of 406.7
   * - e898578
     - 256.2
     - 289.7
     - 85.1%
   * - needed
     - 209.5 or less
     - 238.4
     - 70%

The committed synthesis with the front ends' and the core's borders kept gives 9,694 cells and
north 279, south 295, north arm 91.1% on commit 498b6fa. Keeping only the front ends' border, or
the stricter ``-ports`` form, gave the same within 4 nets and 1 point. The 64-bit lane took
16.2 um2 out of ``u_record_north`` (92.0 to 75.8), 17.6 um2 grown, so the north arm still fails:
``u_recport`` 100.9, ``u_record_north`` 75.8, ``u_buffer_bist`` 44.4 and the buffer wrappers
18.8 um2 need about 47 um2 fewer (counted with the scan growth), or about 20 um2 fewer with rows
in the gaps beside the buffers (21.5 on commit deddd39).

Chain balance
-------------

No top chain count meets the balance against the slice's present chain count. Every chain of
both levels must hold at most 350 flops and at least 95% of the longest.

.. list-table:: Scan flops and chains (6 top chains)
   :header-rows: 1

   * - ``SLICE_CHAINS``
     - slice chains (10,062 flops)
     - top chains must hold
     - top scan flops allowed
     - top at 1,877
   * - 28
     - 359 or 360, over 350
     - none
     - none
     - fails
   * - 30
     - 335 or 336
     - 320 to 353
     - 1,920 to 2,100
     - fails
   * - 31
     - 324 or 325
     - 309 to 341
     - 1,854 to 2,046
     - 312 or 313
   * - 32
     - 314 or 315
     - 300 to 330
     - 1,800 to 1,980
     - 312 or 313, 1.0% apart
   * - 33
     - 304 or 305
     - 290 to 320
     - 1,740 to 1,920
     - 312 or 313

The slice's 28 chains already break the 350 limit on its own (10,023 flops at commit 5738f52 gave
357 and 358 in its routed layout; 10,062 at e898578). Five top chains would hold 375 or 376 each,
and six at 28 slice chains fall 13% short of the slice's. Thirty-two slice chains and six top
chains leave the top about 75 flops of room either way and the slice several hundred. Both are
package constants of the RTL.

Placement
---------

The arms' inclusive regions had never been placed. The placer closes a region's rows to every
cell outside its group, so with the registers alone in the groups it stopped at once:

::

   [ERROR GPL-0301] Utilization 778.897 % exceeds 100% in region top-level.

Empty regions close their rows too (1,514% in the centre's 98.9 um2). Without regions the
placement ran, but 556 of 2,003 registers left their unit's arm (275 of ``u_egress`` in the west
arm, 88 of ``u_recport`` and ``u_record_north`` in the centre and the east-west arm), and the
stitch, which walks by unit, then put 5 chain ports in the wrong arm.

The floorplan now puts every cell of a unit in its arm's group, the ports go unbuffered
(``DONT_BUFFER_PORTS``), and the regions are taken off after global placement, once the chains
are stitched, so that repair and the clock tree place their buffers freely. The cut count now
holds every cell of a unit in its arm as well, which gave the same counts as placing the logic
by its neighbours.

.. list-table:: Placed top, six chains
   :header-rows: 1

   * - regions
     - registers in their unit's arm
     - placed cells west / east / north / south / centre (um2)
   * - registers only
     - GPL-0301
     -
   * - none
     - 1,447 of 2,003
     - 416 / 518 / 197 / 415 / 45 (commit f3098fa)
   * - all cells of each unit, during global placement
     - 1,940 of 1,943
     - 126 / 761 / 269 / 346 / 36

On that placement the floorplan check passes, with the new check that each top chain's ports
stand in the arms of its end flops. The same check fails on the routed top of the first pass (21
ports away from their chains' arms).

What was not checked
--------------------

- No global route was run, since the north arm fails its limit; the cut counts are the budget's
  estimate, not the router's.
- The slice abstract is a stand-in for the 64-bit writeback pins, and its views lack them, so
  no timing was read.
- The chain report on this placement fails length and balance (the slice's 358 against the
  top's 311 and 312), as the table above predicts; six top chains and 32 slice chains were not
  built.
