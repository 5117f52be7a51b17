Top placement and global route of the spine
===========================================

The reworked top (16,190 cells, 3,437 flops) was placed with the four slices from the placed
slice's abstract, and its views written for each corner in a session of their own from the
constraints without the driving cells. The placed top was then routed globally to measure the
overflow at the arm cuts. The slice netlist was the same in both runs below (40,279 cells,
8,515 flops, outline 153.144 x 100.440 um, top 316.278 x 210.870 um).

Placement
---------

The top now fits: the spine's rows hold 2,927 um2 of cells beside the two buffers, 64% of
their 4,605 um2, where the previous top stopped at 142% in global placement. Timing is the func
constraints at the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - buffers at the centre end
     - buffers at the north end, record pins packed
   * - setup, worst
     - -287.8 ps
     - -34.4 ps
   * - setup, total negative
     - -8,162.0 ps
     - -54.9 ps
   * - hold, worst, before the tree
     - -8.3 ps
     - -5.7 ps
   * - global-route overflow, all layers
     - 52,657 tracks
     - 34,472 tracks
   * - overflow at the north cut
     - 213 tracks on 17 gcell edges
     - 121 tracks on 17 gcell edges
   * - overflow at the south cut
     - 113 tracks on 17 gcell edges
     - 81 tracks on 17 gcell edges
   * - nets across the north cut in the arm
     - 473 (M3 212, M5 279, M7 173)
     - 559 (M3 268, M5 189, M7 139)
   * - nets across the south cut in the arm
     - 593
     - 573

The cuts are the lines across the north-south arm at the edges of the centre (y = 110.43 and
100.44 um), whose arm carries 482 usable vertical tracks on M3, M5 and M7. The worst placed
ends of the second run are ``u_cfg.quiesced_q`` (-34.4 ps) and the writeback buffer's read
enable (-20.5 ps).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              100428         76062           75.74%             4 /  0 / 9004
   M4              119900        100660           83.95%             4 /  0 / 9712
   M6               81683         68794           84.22%             7 /  0 / 9152
   M7             1067407         87160            8.17%             0 /  4 / 2706
   Total          1649779        488326           29.60%            15 / 13 / 34472

Diagnosis
---------

The overflow is not where the cells are dense. Along the east-west arm the overflow lies
between x = 80 and 220 um, where the rows are 42% to 60% full, and the arm's ends, 65% to 77%
full, have little. Along the north-south arm it lies from 80 to 140 um, around the centre, at
46% to 58%, and over the north end of the writeback buffer.

.. list-table::
   :header-rows: 1

   * - east-west arm, x (um)
     - cells
     - overflow, horizontal
   * - 0 to 80
     - 65% to 77%
     - 548
   * - 80 to 140
     - 42% to 60%
     - 6,064
   * - 140 to 200
     - 47% to 48%
     - 6,362
   * - 200 to 316
     - 59% to 76%
     - 1,234

Most of the demand is horizontal: M2, M4 and M6 of the east-west arm are 75% to 84% used over
the whole arm, against 8% of M7, which runs vertically over the slices. Every east-west top
wire has to stay inside the 9.99 um arm, about 467 usable horizontal tracks, while each slice
has about 440 pins on the north-south arm and the update ports, the response queues and the
record port logic sit at the ends of the arms. The wires between the centre and the east and
west arms therefore pass the middle of the arms, where the placer has spread the cells out to
make room for them; the cells themselves need no more than 60% of those rows.

Moving the record buffers away from the centre and packing the record pins next to it removed
a third of the overflow, but the centre still carries about 560 nets across each cut against
482 tracks, and the arms about 430 to 440 across their inner ends against 467 tracks at 95%
to 125% on M2 and M4. The arms stay at 9.99 um. What is left to try is narrowing the
interfaces that cross the centre (the update lanes go to all four slices, 132 pins each, and
the return broadcast to all four), and placing ``egress`` and ``recport`` by fences near the
centre so that the response and record wires stop short of the arms' middles.

What failed or was not checked
------------------------------

- Global routing overflows by 34,472 tracks, so the top does not route yet.
- The congestion report lists at most 10,000 horizontal gcell edges, so the horizontal
  figures along the east-west arm are lower bounds; the vertical ones and the totals are the
  router's own.
- No clock tree, no timing repair and no hold repair; the slack figures are placement
  estimates on the macros' typical view.
- ``rm_wr_data`` comes straight from the writeback buffer's read data. With ideal clocks its
  worst setup slack is +133.0 ps against the 550 ps output budget (arrival 284.3 to 287.1 ps
  over the 64 bits, of which 239.8 ps is the buffer's clock to output with its derate), and
  hold +227.6 ps. Its port skew needs the clock tree: the budget leaves 133 ps for the
  buffer's clock against the registers' mean, and sign-off allows 30 ps of it.

.. image:: vqc_top_placed.png
