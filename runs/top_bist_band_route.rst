Top BIST band, slices on tracks and the first detailed route of the two-edge floorplan
=======================================================================================

The last global routes of the top stopped at the port end of the north arm, where 429 to 445
nets crossed each line against the router's 275 tracks. Since then the slice's scan ports stand
at the outer end of its east edge, so the north slices' 128 scan nets stay in the port room. We
counted the arm again with those pins, held the buffers' BIST comparator in a band of rows
between the two record buffers, and took the top through global and detailed routing. The runs
are in a scratch copy at 6 threads, on the RTL of commit 6d4126e (the top netlist is unchanged
since) and the views of the slice laid out at commit 60d1ebb.

BIST band
---------

The comparator reads the read data of both buffers, whose read pins face each other at the
junction. The writeback buffer now stands 7.2 um (150 M4 pitches) lower, and the rows between the
buffers form a region that holds the 295 cells of ``u_buffer_bist`` through global placement.
The north arm's own region keeps the rows below and above the band, and both are taken off with
the others after the stitch. The port room stays at 10 um, and the centre end shrinks from 27.2
to 20.1 um.

.. list-table:: Nets across a line across the north arm, placed, slices on tracks
   :header-rows: 1

   * - y (um)
     - 140
     - 150
     - 160
     - 170
     - 180
     - 190
     - 200
     - 209
   * - writeback read data (``rm_wr_data``)
     - 0
     - 0
     - 8
     - 64
     - 64
     - 64
     - 64
     - 64
   * - return buffer read data
     - 64
     - 64
     - 64
     - 64
     - 32
     - 0
     - 0
     - 0
   * - return buffer write data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 36
     - 64
     - 64
   * - ``rm_*`` addresses, tags and handshakes
     - 34
     - 34
     - 36
     - 36
     - 36
     - 37
     - 37
     - 37
   * - buffer BIST, addresses and control
     - 15
     - 27
     - 27
     - 40
     - 22
     - 22
     - 31
     - 29
   * - north slices' scan (with repair buffers)
     - 7
     - 7
     - 7
     - 6
     - 4
     - 4
     - 4
     - 4
   * - ``recport``, ``record_north`` and the rest
     - 159
     - 147
     - 110
     - 81
     - 97
     - 76
     - 76
     - 82
   * - total
     - 279
     - 279
     - 252
     - 291
     - 255
     - 239
     - 276
     - 280

The return buffer's read data now stop at the band, and the scan nets have left the arm. The
port end still carries 276 and 280 nets at y = 200 and 209 um.

Repair on the global routes
---------------------------

With the band, the first global route of the top finished for the first time without a short
edge (590 tracks over the adjusted capacity, all with free tracks left). The repair that follows
it then put 11,732 buffers on 10,672 of the 12,741 nets and resized 9,599 cells, although no net
broke a slew, load or fanout limit. It reported 6,350 nets that meet their limits "too narrowly
for what routing may add" and 2,622 nets "into or over blocks that need sharper edges". The
router's own repair against switching neighbours does this, and the incremental route behind it
overflowed by 288,641 tracks and stopped. With that repair turned off for the top's global
routing (a setting of the tool's own, see below), the repair adds one buffer, and timing repair
adds 539 buffers and 228 hold buffers.

Pin access
----------

The first detailed route stopped at pin access, with no access point for 1,453 of the 1,860
slice pins. The slice's pins lie on its own M5 and M6 tracks, whose pattern is the top's, but
flush with the die edges no copy's M6 pins fall on the top's M6 tracks (0.064 um pitch) and the
mirrored east copies' M5 pins miss the top's M5 tracks (0.048 um). A mirrored copy is on track
only where its length less twice the track offset is a whole number of pitches from its origin.
The floorplan now moves each copy by less than a pitch, read from the track grids: the north
slices to y = 114.432 um (0.048 um below the die edge), the south slices to y = 0.054 um and the
east slices to x = 168.936 um. The north-south arm is then 9.960 um wide and the east-west arm
9.888 um, both within 10 um. Pin access then finds every pin.

Global route
------------

.. list-table:: Global route overflow against the adjusted capacity (tracks)
   :header-rows: 1

   * - run
     - first route
     - after the repairs
     - result
   * - band, old slice pins (``top_bist_band_oldpins``)
     - 2,160
     -
     - stopped, 398 nets across the port room edge against 275 tracks
   * - band, slices flush (``top_bist_band_flush``)
     - 590
     - 1,161
     - finished, every edge with free tracks
   * - band, slices on tracks (``top_bist_band_tracks``)
     - 1,095
     - 1,254
     - finished, every edge with free tracks

.. list-table:: First route by layer (tracks over the adjusted capacity)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ``top_bist_band_oldpins``
     - 22
     - 288
     - 166
     - 901
     - 303
     - 480
   * - ``top_bist_band_flush``
     - 42
     - 82
     - 39
     - 311
     - 46
     - 70
   * - ``top_bist_band_tracks``
     - 25
     - 146
     - 35
     - 642
     - 25
     - 222

.. list-table:: By place, after the repairs (tracks over the adjusted capacity)
   :header-rows: 1

   * - run
     - centre end
     - beside the writeback buffer
     - band
     - beside the return buffer
     - port room
     - over the north slices
     - east arm
   * - ``top_bist_band_oldpins`` (first route)
     - 2
     - 295
     - 24
     - 1,216
     - 54
     - 510
     - 59
   * - ``top_bist_band_flush``
     - 3
     - 72
     - 10
     - 913
     - 40
     - 21
     - 102
   * - ``top_bist_band_tracks``
     - 2
     - 171
     - 20
     - 937
     - 38
     - 18
     - 68

Nothing overflows at the four centre cuts, which carry 290, 300, 284 and 272 nets (north,
south, west, east) against 481 and 462 usable tracks after the global route. The tightest place
is (161.9, 205.2) to (164.2, 207.5) um, beside the top of the return buffer, at 146% of what
detailed routing can fill.

.. list-table:: Timing as the global route stage ends, slices on tracks
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - slow
     - +17.6 / 0
     - +13.1 / 0
   * - fast
     - +117.2 / 0
     - +2.3 / 0

With the slices flush, the same stage ended at -10.2 ps setup (``rm_rd_addr[1]`` and the return
buffer's write address) and -14.0 ps fast hold (``u_recport.notify_entry_q`` and the return
buffer's write data from ``rm_rdata``). No slew, load or fanout limit is broken. The top has 839
hold buffers (67.8 um2, 4.2% of its 1,602.2 um2 of cells).

Detailed route
--------------

The router stopped after its rounds with 1,204 violations (3,293 after the first pass, then
1,992, 2,150, 1,548, 2,636, 1,338, 1,099), reporting that the count fell too slowly (1,199 to
1,175 in 16 passes) and that most lie over the return buffer.

.. list-table:: Detailed route violations
   :header-rows: 1

   * - place
     - count
   * - north arm, y 200 to 219 um (top of the return buffer and the port room)
     - 781
   * - north arm, y 180 to 200 um
     - 157
   * - north arm, centre end (y 114 to 140 um)
     - 113
   * - south arm
     - 144
   * - east arm
     - 9

By kind they are 417 end-of-line keep-outs, 291 shorts, 210 cut spacings, 141 end-of-line
spacings, 124 metal spacings, 18 corner spacings and 3 cut shorts, and by layer 563 on M5, 200
on M7, 146 on M6, 131 on V5 and the rest below 70. check_wiring finds no open net and no antenna
violation. The final stage refuses to extract the routed top (276 nets touch metal of another
net), so there is no timing after routing, no hand-off and no grid analysis.

North arm density
-----------------

Placed, the arm is 70.0% full with the slices flush (297.2 of 424.7 um2, ``make arm-density``
passes) and 70.4% with the slices on tracks (295.1 of 419.1 um2, fails), since the narrower arm
loses a site column. After the global route stage it is 81.3% (340.6 um2), with 49.6 um2 of hold
buffers from the fast-corner hold of the return buffer's write data and ``recport``'s
notification registers.

Record front end at the centre end
----------------------------------

At y = 205 um, 27 of the nets counted with ``recport`` and the rest joined cells of
``u_record_north`` to each other, since the placer had spread the north record front end over
the whole arm. That unit talks to the north slices and the record core at the centre end, so a
third region now holds its 531 cells below the band (``top_bist_band_front``).

.. list-table:: Nets across a line across the north arm, placed
   :header-rows: 1

   * - run
     - 140
     - 150
     - 160
     - 170
     - 180
     - 190
     - 200
     - 209
   * - ``top_bist_band_tracks``
     - 279
     - 279
     - 252
     - 291
     - 255
     - 239
     - 276
     - 280
   * - ``top_bist_band_front``
     - 311
     - 284
     - 235
     - 284
     - 220
     - 208
     - 232
     - 231

The arm is 69.9% full placed (292.7 of 419.1 um2), and ``make arm-density`` passes. The global
route finishes with 879 tracks over the adjusted capacity in its first route (M2 37, M3 110,
M4 37, M5 468, M6 34, M7 193) and 1,079 after the repairs, now 806 of them beside the lower half
of the writeback buffer and 14 beside the return buffer. The tightest place moves to (163.0,
134.5) to (165.3, 136.8) um, at 148%. The cuts carry 295, 304, 284 and 291 nets. As the stage
ends, setup is +20.8 ps at the slow corner and hold -2.4 ps (TNS -5.6 ps) at the fast one, after
265 buffers and 369 hold buffers of repair, and the arm is 84.8% full.

Detailed routing falls to 128 violations by the ninth pass and stops after ten rounds at 316,
since the count no longer falls: 135 end-of-line keep-outs, 76 shorts, 56 cut spacings, 25 metal
spacings, 18 end-of-line spacings, 5 ties and 1 corner spacing. They lie at the centre end of
the north arm (147, y 104 to 140 um), just south of the centre (146, y 90 to 104 um, M5 and M6
where the south slices' pins meet the arm), and 14 at the port end. check_wiring finds 5 faults,
on ``scan_out[123]`` to ``scan_out[127]`` at the south edge beside the south-east slice, whose
ports the pin script still spreads to 0.1 um short of the flush slice's edge. There is again no final
stage, hand-off or grid analysis, since the shorts stop extraction.

Diagnosis
---------

The band and the scan pins take the return buffer's read data and the scan nets out of the arm,
and the global route now finishes. With the record front end held at the centre end, the port
end routes, and the violations left lie where the slices' record pins meet the arm at both
sides of the centre, beside the writeback buffer's write pins. Fewer nets there, or a centre
end with more room, is the next step.

What was not run
----------------

- No final stage, hand-off, timing after routing or grid analysis in any run, since each routed
  top has shorts and the extraction stops on them.
- The clock report at global route was not rerun.
- The on-track positions leave the north slices 0.048 um below the die's north edge, the south
  slices 0.054 um above its south edge and the east slices 0.030 um inside its east edge. The
  floorplan check's test that each slice is flush with its corner was not run at the top and
  would fail on them.
- The tool setting that turns off the repair against switching neighbours lives with the tools,
  and the top's global route reads it from there.
