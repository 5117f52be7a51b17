Integration of vqc_top
======================

``vqc_top`` is a hard block of 327.942 x 218.970 um in ASAP7 that holds four copies of the ``vqc_slice`` partition and the top's own logic and record buffers in the spine between them. The chip places it as one macro with its LEF, Liberty and GDS, and times it either by its Liberty views or flat with its netlist and parasitics. It routes signals on M1 to M7 and leaves M8 and M9 to its own power grid, which the chip's bumps feed directly. This note gives what the chip sees at the block's boundary. The ports' function is in "Interface of vqc_top" and the test access in "Test hand-off of vqc_top".

Views
-----

Every view but the source constraints is built by make from the routed databases, and none is edited by hand.

.. list-table::
   :header-rows: 1

   * - view
     - vqc_slice
     - vqc_top
   * - GDS
     - ``make eco-slice``
     - ``make final-top`` (with the slice's GDS merged)
   * - LEF
     - ``make views-slice``
     - ``make views-top``
   * - Liberty, slow, typical and fast
     - ``make views-slice``
     - ``make views-top``
   * - netlist
     - ``make handoff-slice``
     - ``make handoff-top``
   * - SPEF per corner
     - ``make handoff-slice``
     - ``make handoff-top``
   * - SDC of every mode
     - ``constraints/``, and resolved by ``make handoff-sdc``
     - ``constraints/``, and resolved by ``make handoff-sdc``

The constraints in ``constraints/`` take each port budget against the mean clock arrival of the block's registers, which a helper of the sign-off tool computes from the routed tree. ``make handoff-sdc`` reads each mode's constraints on the routed layout at the slow corner and writes them out with that reference resolved to a register clock pin, for flat timing at the chip without the helper.

Ports
-----

Every signal port is sampled or driven on the rising edge of its clock, except ``tdo``, which changes on the falling edge of ``tck``. The budget is the part of the cycle that the chip may use outside the block, each way, measured from the mean clock arrival at the block's registers. The minimum delay is 0 on every port, so an input may change at the clock edge, and an output does not change before it. Outputs are timed into 5 fF, and inputs from a ``BUFx2`` driver.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - clock
     - budget outside
   * - west
     - enqueue, credit
     - ``enq_*``, ``crd_*``
     - ``core_clk``
     - 450 ps
   * - east
     - responses
     - ``rsp_*``
     - ``core_clk``
     - 400 ps
   * - north
     - record memory
     - ``rm_*``
     - ``core_clk``
     - 550 ps
   * - south
     - AXI4-Lite
     - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - ``axi_clk``
     - 1.0 ns
   * - south
     - clock enable, test controls
     - ``cfg_clk_en``, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 500 ps in
   * - south
     - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns (``tdo`` against the falling edge)
   * - south
     - clock
     - ``clk``
     - ``core_clk``
     - the clock itself
   * - south
     - resets
     - ``rst_n``, ``cfg_rst_n``
     - asynchronous
     - one core period of wire
   * - north and south
     - scan
     - ``scan_in[124:0]``, ``scan_out[124:0]``
     - ``core_clk``
     - 4 ns in shift

- North and south ports lie within the span of the north-south arm, and west and east ports within the east-west arm ("VOQ state cache and record codec", section "Pins on two edges"). Their layers and places are in the LEF.
- Each slice's scan ports lie on the north or south edge near that slice, and the top's own on the south edge.
- ``tdo`` changes on the falling edge of ``tck`` and the tester samples it one period later, so its budget is taken against that falling edge.
- The record memory sits across the die, hence its wider budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - notes
   * - ``core_clk``
     - ``clk``
     - 1.000 ns, or 10 ns in scan shift
     - enters at the south centre, and the block's tree takes it to the four slices and its own registers
   * - ``axi_clk``
     - gated from ``clk`` inside the block
     - 2.000 ns
     - no pin of its own, since ``cfg_clk_en`` selects the edges of ``clk``
   * - ``tck``
     - ``tck``
     - 20 ns
     - asynchronous to ``clk``

- The chip's clock controller drives ``cfg_clk_en`` high in the core cycle before each rising edge of its own 500 MHz AXI clock. The block's clock gate then passes that core edge, so the block's ``axi_clk`` rises with the chip's AXI clock, on every second core edge, with edges 1, 2 and 5 of the core clock. The AXI ports are timed against this ``axi_clk`` with 1.0 ns outside each way.
- ``cfg_clk_en`` must therefore come from the controller that makes the chip's AXI clock, in its phase. One core cycle off, the block's AXI registers would sample a core cycle away from the master's edges.
- Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5% on-chip variation on cells and wires.
- The block's clock insertion delay is folded into the setup, hold and clock-to-output arcs of its Liberty views, and is balanced inside the block between the slices and the top's registers. The chip balances ``clk`` at the block's pin against its own registers that face the block.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any time. Each passes a two-flop synchronizer on ``core_clk`` inside the block, so ``clk`` must run during a reset, and a reset must last at least 4 core cycles. ``trst_n`` acts on the TAP at once, without ``tck``.

.. list-table::
   :header-rows: 1

   * - reset
     - pins
     - clears
     - keeps
   * - full
     - ``rst_n`` and ``cfg_rst_n`` low together ("Interface of vqc_top", section "Resets")
     - everything, codec masks and bases and the record slot table included
     -
   * - core
     - ``rst_n`` alone
     - the engine, its cache and queues, status and BIST control
     - codec masks and bases, the AXI slave, slots of reads still outstanding (marked stale)
   * - configuration
     - ``cfg_rst_n`` alone
     - the AXI slave, abandoning an access in progress without a response; a write whose address and data were both accepted is still carried out whole
     - everything on the core reset
   * - TAP
     - ``trst_n``
     - the TAP, and a running BIST, which is aborted and leaves the cache empty
     - everything else

- At power-up the chip applies a full reset with ``clk`` running, and the record memory must hold no read when it does.
- Queues held in the cache are lost on a core reset, so software flushes first (``CONTROL.FLUSH``) when they must survive. The same flush is required before BIST.
- No port accepts a transfer while the logic behind it is in reset. In the first cycle after a reset ends a port may already accept.
- ``tms`` is held high while ``trst_n`` is released.
- In test mode the synchronizers are bypassed, and the tester drives the resets directly.

Record memory contract
----------------------

The chip's record memory must:

- return every accepted read exactly once, in any order, with its tag, within 200 cycles
- return, for a read accepted after a write to the same address was accepted, that write's data
- never hold the write channel for read returns
- hold no read at a full reset

The block, for its part, issues a read only for a free tag (128 tags), keeps at most one read per queue outstanding, reads a queue again only after its last write was accepted, and drops ``rm_rdata_ready`` only in core reset and BIST. ``rm_rd_valid`` and ``rm_wr_valid`` stay low in core reset and BIST. A record that has never been written must read as 0. The block's throughput assumes a 48-cycle round trip at the port with one read and one write accepted a cycle.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at the slow corner). Its grid runs to M9: M8 and M9 straps of 2 um, with a ``VDD`` and ``VSS`` pair every 6.25 um, over M7 straps that land on the slices' M6 supply pins.

- Bumps of 16 um sit in one array at a 50 um pitch over the whole block, shared by both rails in a checkerboard. The array is centred on the outline, so its sites are at (13.95 + 50i, 9.5 + 50j) um from the block's origin for i = 0 to 6 and j = 0 to 4. A site is ``VDD`` when i + j is even and ``VSS`` when it is odd, which gives 18 ``VDD`` and 17 ``VSS`` bumps.
- Each bump lands on the M9 straps of its rail under it. ``make power-top`` writes the feed points from the grid and compares them with those that sign-off reads.
- The chip feeds the block through these bumps, and the grid is analysed with them as its only sources.

Static drop
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the power of the miss-heavy sustained workload. We share it between the levels at the workload's own power as 1.8% in the top's grid and 0.6% in a slice, since their drops add and 2.4% x 1.25 = 3.0%. Every figure is counted from the bumps, which the analysis holds at the nominal voltage.

So the block uses the whole 3% from its bumps inward. The chip's own drop up to the bumps (package, bumps and their redistribution) is outside it, and the chip budgets that against its own supply tolerance. For the analysis we take 1 mW per 64x28 macro and 2.5 mW per 128x64 macro at one access a cycle, since the kit's macros carry no power model. The measured drops of both levels are in the README's status table.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - use
   * - slow
     - SS, 0.63 V, 100 C
     - setup sign-off, every mode
   * - typical
     - TT, 0.7 V, 25 C
     - the macros' only model, and power and IR analysis
   * - fast
     - FF, 0.77 V, 0 C
     - hold sign-off, every mode

- Each level's Liberty view is written in a session of its own for each corner, from its functional constraints without port driving cells, from the routed layout and its extracted wires.
- Each SPEF is extracted from the routed layout with the kit's one set of extraction rules, once for each corner's session.
- The modes are func, shift, capture and mbist ("VOQ state cache and record codec", section "Modes"), each with its own SDC at both levels. Sign-off times every mode at the slow and fast corners.
- A Liberty view leaves out paths that stay inside the block, and it is written from the functional mode only. Test-mode timing at the chip therefore needs the netlist flat with the SDC of that mode.

Estimates
---------

The kit's ``fakeram7_64x28`` and ``fakeregfile_128x64`` have a typical view only (0.7 V, 25 C, 218 ps clock to output) and no layout. Timing derates them by 10%. These figures rest on them and are estimates:

- every timing figure of a path through a tag, state or record buffer macro, at both levels and in both views
- every power and IR drop figure, whose macro power is the estimate above

The GDS holds the macros as empty cells, and the chip needs real memories of the same outline and pins in their place.

Open items
----------

The README's status section gives the current figures against the targets, and each miss stands with its figure in the sign-off pending list (``signoff/pending``). We do not repeat them here, since they change with every layout. At the time of writing these items touch the chip directly:

- The top's LEF gives ``VDD`` and ``VSS`` only as the ends of the M8 and M9 straps at the block's edge. The full M9 straps that the bumps land on are in the DEF and GDS, and the abstract must carry them before the chip places its bumps.
- The macros' views are typical only (section "Estimates").
- The wait of a fill response after its record's return has no bound without one on the write channel and on a slice's backlog of returned records ("VOQ state cache and record codec", section "Fill response wait"), so the chip's scheduler must not rely on one.
- Sign-off runs the kit's DRC deck on a sample of windows, 36 of the slice's 176 and 146 of the top's 726, so the chip's DRC of the whole merged GDS is the first to see every window.
- Both record buffers are clocked two levels of the register tree early, so the return buffer's write data from ``rm_rdata`` close with the least setup margin of the top, +19.3 ps at the slow corner. The update inputs (``enq_data``, ``crd_data``) go straight into the lanes' registers against a minimum input delay of 0, and the layout pads their hold for flat timing, where they had the least room (+13.3 ps flat at the slow corner). The chip must not drive these inputs earlier than the budget's minimum.
