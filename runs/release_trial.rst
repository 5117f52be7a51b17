First release run
=================

We ran ``make signoff`` once on a fresh clone of commit c3754cb with an empty build folder, at
the default 8 threads. It took 67 minutes. The slice signed off, the top failed three checks,
and the own checks failed on flat timing. The gate-level simulations and the test hand-off
passed.

.. code-block:: text

   SIGNOFF PASS vqc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vqc_top (not signed off): 27 passed; failed: drc, electrical, record;
       not applicable: frozen, antenna, rebuilt, faults
   FAIL own checks: flat_timing

Port buffers
------------

.. code-block:: text

   fail port_buffers: 128 ports meet logic with no buffer or pad between: scan_out[0],
        scan_out[100], scan_out[101], scan_out[102], scan_out[103] and 123 more

These were the outputs that a slice drives straight to a port, which our hook had left
unbuffered because the slice drives them from a latch of its own. Sign-off counts a slice pin as
logic, as it already did for inputs, so every output now gets a buffer.

That took the north arm, which holds the north slices' 56 scan outputs, from 69.6% to 70.8% of
its rows placed, over its 70%. The arm also held 128 tie cells, 5.6 um2: the record buffers'
write masks are tied on, and the flow's tie repair gives each of the 128 mask pins a tie cell of
its own. One tie cell a buffer brought the arm to 69.3%, but its net ran along all 64 mask pins
of the return buffer and the router stopped at 14 shorts and spacing faults beside them
(``more nets than tracks`` at x 160 to 161 um, y 199 to 205 um). One tie cell for eight
neighbouring pins gives 69.5% and routes clean.

Setup at the return buffer
--------------------------

With the port buffers and the grouped ties the top routed clean but missed setup at the slow
corner by 19.6 ps, at the return buffer's write data from ``rm_rdata``:

.. code-block:: text

   rm_rdata[36] (in)                                    999.5
   input1442/Y (BUFx2_ASAP7_75t_R)                 32.3 1031.9
   hold4223/Y ... hold3301/Y (six buffers)        191.8 1223.7
   u_recport.u_return_buffer._136_/Y (AO32x1)     102.0 1325.8
   u_recport.u_return_buffer.u_macro/wdata_in[36]   4.1 1329.9

These paths carry about 190 ps of hold buffers against the macro's hold time, and the BIST
input mux drives the macro pin's wire at 131 ps of slew, so they close with little setup left.
Three routed trials that differed only in port buffers and ties moved them by 30 ps. The repairs
now aim 30 ps above setup (``SETUP_SLACK_MARGIN``).

.. list-table:: Top trials, all at 8 threads on the commits after c3754cb
   :header-rows: 1

   * - run
     - ties
     - setup margin
     - north arm placed
     - route
     - slow setup / fast hold (ps, flow's final report)
   * - first release run, c3754cb (outputs to slices unbuffered)
     - 128
     - 0
     - 69.6%
     - clean
     - +8.0 / +11.0
   * - ``top_all_ports``
     - 128
     - 0
     - 70.6%
     - clean
     - +7.6 / +6.0
   * - ``top_one_tie``
     - 2
     - 0
     - 69.3%
     - 14 violations
     -
   * - ``top_tie_groups``
     - 16
     - 0
     - 69.5%
     - clean
     - -19.6 / +14.8
   * - ``top_writeback_tie``
     - 65
     - 0
     - 70.0%
     - clean
     - -22.5 / +5.3
   * - ``top_margin_20``
     - 16
     - 20
     - 69.5%
     - clean
     - +17.5 / +3.5
   * - ``top_margin_30``
     - 16
     - 30
     - 69.5%
     - clean
     - +22.3 / +13.9

With the slice's final grid (section DRC below) the slice's views changed, and the top placed
and routed again with the same settings: north arm 69.9%, no router violation, +5.8 ps setup at
the slow corner and +11.4 ps hold at the fast one by the flow's final report, +8.3 ps and
+5.9 ps by sign-off's timer over every mode and corner. The setup margin held the return
buffer's write data, and the worst hold end is now the return buffer's write address from
``rm_rdata_tag`` at the fast corner.

DRC
---

.. code-block:: text

   fail rule/M4.W.3: 612 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (9.17, 55.82) in vqc_top, ... ; stock blocks have none
   fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides :
        11nm' at (162.68, 216.51) in vqc_top; stock blocks have none

The deck runs on a sample of windows, 36 of 176 in the slice's own run and 146 of 726 at the top,
and the top's sample fell on the tag macros of the two south slices where the slice's did not.

- M4.W.3: every marker was a via between a tag macro's M4 supply rail and its 0.216 um M5 strap,
  whose M4 landing covers the rail's whole height of 96 nm, an even multiple of the 24 nm M4
  width. Barring the kit's wide power via rule for that strap width did not help: the grid then
  built three single cuts in a row (``VIA45_1_3_58_58``) and still landed them over the whole
  rail, and the top's run on that slice gave the same 612 markers. On the state macros' 0.12 um
  straps the same rails get a 24 nm tall landing (``VIA45_1_2_58_58``). The tag straps are now
  0.12 um wide at 0.8 um pitch, which the grid trials of the slice tag grid record put at
  2.68 mV against 2.50 mV for the 0.216 um straps at 1.6 um.
- V5.M5.EN.1: the top's grid leaves a VSS strap of one M5 track, 24 nm wide, beside the north
  edge, and its via to the M6 strap has no M5 enclosure. Taking the strap out cut the top row's
  VSS rail off the grid (PSM-0069 in the flow's final report), so only its via to M6 comes off;
  the rails below feed it through its other vias.

Record
------

.. code-block:: text

   fail listed: 9 figures are not in runs/signoff.csv (--record writes them): ...
   fail cell_area_um2: 1672.6, recorded as 4184.8 (within 83.7)
   fail synth_cells: 9150, recorded as 21503 (within 430)
   fail wire_length_um: 1.4127e+05, recorded as 4.271e+05 (within 8.54e+03)

The top's rows in the figure file were still those of the first pass. They were recorded again
from runs of the fixed top with ``--record``.

Flat timing
-----------

.. code-block:: text

   FAIL setup func slow: WNS -354.3 ps, TNS -42467.1 ps, worst slack -354.3 ps
   FAIL hold func slow: WNS -365.5 ps, TNS -151369.2 ps, worst slack -365.5 ps

The flat check read the top's constraints before the wires and without marking the tree built,
so every port budget counted from an ideal clock, 443 ps ahead of the registers' tree. It now
reads the wires first, marks the tree built and reads the wires again after the constraints,
for the output loads. In the layout tool's timer the mbist mode then still missed setup by
66.8 ps at the slow corner inside ``u_slice2``, on a path that the same timer gave +69.9 ps in
the functional mode with the same cells, slews and loads. OpenSTA gives that path +74.3 ps in
both modes, so the check runs in OpenSTA now. On the levels of c3754cb it passes every mode at
both corners, with +12.2 ps of setup and +9.2 ps of hold at the slow corner and +12.6 ps of hold
at the fast one.

The IR share check summed the two levels' drops at the workload's power against 3%. It now
scales the sum by 1.25 first: 1.59% on VDD and 2.0% on VSS on those levels.

Coverage build
--------------

The stuck cell that the BIST run plants in the tag macro model was first written as a bit
assignment at a variable index. In the coverage check's build of the RTL without the bench,
where the fault's settings never change, the simulator stopped on it:

.. code-block:: text

   ERROR coverage  error run: the RTL does not build alone: %Error: Internal Error:
         models/fakeram7_64x28.sv:35:15: ../V3Gate.cpp:968: Consumer doesn't match lhs of assign

The model now masks the whole read word with the stuck bit instead.

What was not run
----------------

- The trials' sign-off checks other than those of the record runs; the next release run has all.
- Port buffers other than BUFx2, and a tie policy other than groups of eight pins.
