Top record buffer order and the north arm's port end
====================================================

The last global route of the top stopped with 3,455 tracks of overflow, 1,976 of them beside the
record buffers between y = 140 and 190 um. We counted the data buses along the north arm for
each order and orientation of the two buffers, turned the pair round, and tried the buffer
BIST's cells in a band of rows between the buffers. The runs are ``top_buffer_order`` and
``top_bist_band``, in a scratch copy at 6 threads, on the RTL of commit 6d4126e and the same
slice views as the north arm record. ``top_buffer_order`` is the floorplan of commit 1c6a094.

Buffer order
------------

The record memory pins are on the north edge. The slices' record pins and the record core's
rows are at the centre end. The return buffer is written from ``rm_rdata`` and read toward the
slices, and the writeback buffer is written from the slices and read toward ``rm_wr_data``. Its
pins lie on the west edge of each buffer, read data lowest in R0 (0.05 to 9.12 um), write data
above them (9.60 to 18.67 um), then addresses, the tied mask and the clocks. A buffer whose write
pins face the end its data come from and whose read pins face the end they go to passes its own
data through the macro, so a line beside it is crossed only by the other buffer's bus.

We counted the 256 data nets of both buffers across every line beside them from the pin
positions, with the BIST comparator at the place that gives the fewest (it reads both buffers'
read data).

.. list-table:: Data nets across a line beside the buffers, worst line
   :header-rows: 1

   * - upper buffer
     - lower buffer
     - port room (um)
     - worst line
     - comparator
   * - writeback, R0
     - return, MX
     - 10
     - 192
     - between the buffers
   * - writeback, MX
     - return, R0
     - 10
     - 192
     - centre end
   * - return, R0
     - writeback, MX
     - 10
     - 128
     - between the buffers
   * - return, MX
     - writeback, R0
     - 10
     - 192
     - centre end
   * - return, R0
     - writeback, MX
     - 0
     - 128
     - between the buffers
   * - writeback, R0
     - return, MX
     - 0
     - 192
     - between the buffers

With the return buffer upper and upright and the writeback buffer lower and mirrored, only the
return buffer's read data pass the writeback buffer and only the writeback buffer's read data
pass the return buffer, and both read buses end at the junction. The first row is the order we
had, where both write buses run the length of the other buffer. Moving the pair to the north
edge changes no count beside the buffers, so the port room stays.

Global route
------------

``top_buffer_order`` places the return buffer upright from y = 175.34 um and the writeback
buffer mirrored below it from y = 141.72 um. Beside the buffers the overflow went from 1,976 to
96 tracks, and the overflow moved to the port end of the arm.

::

   [WARNING GRT-1285] 486 nets must cross the edge of the area from (157.9, 208.1) to
   (169.3, 219.0) um, but at these settings the router counts 275 tracks across it

.. list-table:: Overflow by place (tracks)
   :header-rows: 1

   * - run
     - total
     - arm, y 140 to 190
     - arm, y 190 to 209
     - arm, y 209 to 219
     - over the north slices
     - east arm
   * - ``top_strict_route`` (writeback upper)
     - 3,455
     - 1,976
     - 1,008
     - 23
     - 382
     - 66
   * - ``top_buffer_order``
     - 3,394
     - 96
     - 1,816
     - 61
     - 1,348
     - 73
   * - ``top_bist_band``
     - 4,121
     - 92
     - 1,421
     - 781
     - 1,764
     - 63

.. list-table:: Overflow by layer (tracks)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ``top_strict_route``
     - 21
     - 612
     - 114
     - 1,572
     - 309
     - 827
   * - ``top_buffer_order``
     - 220
     - 402
     - 378
     - 946
     - 724
     - 724
   * - ``top_bist_band``
     - 289
     - 411
     - 446
     - 1,095
     - 989
     - 891

In ``top_buffer_order`` all the overflow over the slices lies within 15 um of the arm, 1,065
of its 1,348 tracks above y = 190 um, where wires leave the full arm. Nothing overflows at the
four centre cuts in any run.

The port end
------------

The north edge carries 311 ports within the arm's 10 um, 182 of the record port, 128 of the
north slices' scan chains and one of the top's own, and every one of them, or the wire that
continues it, leaves the port room downward. Counted from placed pins, with nets joined through
repair buffers, the lines across the arm are crossed by:

.. list-table:: Nets across a line across the north arm, ``top_buffer_order`` placed
   :header-rows: 1

   * - y (um)
     - 150
     - 170
     - 190
     - 200
     - 209
   * - north slices' scan
     - 75
     - 69
     - 95
     - 106
     - 122
   * - return buffer read data
     - 64
     - 64
     - 64
     - 64
     - 64
   * - return buffer write data
     - 0
     - 0
     - 36
     - 64
     - 64
   * - writeback read data (``rm_wr_data``)
     - 0
     - 27
     - 64
     - 64
     - 64
   * - writeback write data
     - 61
     - 0
     - 0
     - 0
     - 0
   * - ``rm_*`` addresses, tags and handshakes
     - 49
     - 49
     - 49
     - 49
     - 49
   * - ``recport`` between its two ends
     - 68
     - 55
     - 61
     - 57
     - 57
   * - buffer BIST and buffer control
     - 15
     - 24
     - 20
     - 25
     - 25
   * - total
     - 332
     - 288
     - 389
     - 429
     - 445

Three groups make the port end full.

- The placer put ``u_buffer_bist`` (40.0 um2) in the port room, since the gap rows beside the
  buffers already held 64.6 um2 of cells, so the return buffer's read data also run up the
  return buffer to the comparator. In ``top_bist_band`` a 7.0 um band of rows between the
  buffers held its 295 cells by a region, and the port room shrank to 4 um to make room. Beside
  the buffers nothing changed (92 tracks), but with the 311 ports entering 4 um of rows the
  arm's last 10 um overflowed by 781 tracks against 61, so we kept the 10 um room and took the
  band out again.
- The north slices' scan pins lie along the slice's east edge from 17.0 to 101.7 um from the
  inner corner (y = 131.5 to 216.2 um for both north slices), so their 128 nets run up the arm
  from wherever their pin is. Counted from the pins alone, 28, 44, 58, 74, 88, 102 and 116 of
  them cross the lines at y = 150, 160, 170, 180, 190, 200 and 209 um. With the 64 scan pins of
  each slice on every other M6 track at the outer end of its east edge (the last 8.4 um), none
  would cross a line below y = 210.6 um. The placed counts above are higher because repair put
  some of their buffers at the centre end.
- ``recport`` stands at both ends, its return and notify logic in the port room and the rest
  at the centre end, and 55 to 68 of its own nets run between them.

Without the scan nets and with the comparator between the buffers, the line at y = 209 um
would carry about 250 nets against the router's 275 tracks, so the slices' scan pins are the
change that decides whether the arm can route. It belongs to the slice's pin map. Of the top's
own levers, the buffer order is worth its 64 nets beside the buffers, and the comparator band
pays only once the port room has room to spare.

Timing and density
------------------

.. list-table:: Global route as it stopped, before the flow's repair
   :header-rows: 1

   * - run
     - slow setup WNS / TNS (ps)
     - slow hold (ps)
     - fast setup / hold (ps)
   * - ``top_strict_route``
     - -72.4 / -360.7
     - -4.5
     - +118.6 / -20.0 (TNS -231.0)
   * - ``top_buffer_order``
     - -61.8 / -426.4
     - +9.9
     - +38.8 / -8.2 (TNS -50.7)

The worst setup ends are still ``u_slice0/scan_in[8]`` and ``u_slice0/scan_in[7]`` (-61.8 and
-46.6 ps), then ``u_egress.out_data_q[10]`` (-39.0 ps) and the return buffer's write data from
``rm_rdata`` (-34.3 ps). The fast hold misses are ``u_recport.notify_entry_q``, whose
inputs come straight from ``rm_rdata_tag``.

The north arm is 71.8% full placed (308.1 of 429.2 um2), against 68.4% before and the 70% limit,
so ``make arm-density`` fails. Repair's wire-length buffers on the return buffer's read data in
the arm grew from 10.4 to 28.3 um2, since those wires now run both down past the writeback
buffer and up to the comparator in the port room.

What was not run
----------------

- No clock tree report at global route, no detailed route, final stage, hand-off or grid
  analysis, since global routing did not finish.
- The arm budget and ``make arm-cuts`` were not rerun. The buffers' places do not enter the
  budget, and the cut overflow was read from the router's congestion report.
- ``top_bist_band`` has no timing, and its database was overwritten by the rerun of
  ``top_buffer_order``.
