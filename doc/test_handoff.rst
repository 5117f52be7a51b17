Test hand-off of vqc_top
========================

The block is tested through full scan of every flop on ``core_clk`` and ``axi_clk`` and through a BIST of its 34 SRAM macros that an IEEE 1149.1 TAP starts and reads. The chip's test team gets the files below, each written by make from the routed databases of both levels:

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target
   * - ``build/handoff/chain_report.txt``
     - every chain at the top's scan ports, its length, first and last flop, clock segments and lockup latches, with the checks of the chain plan
     - ``make chain-report``
   * - ``build/handoff/vqc_top_scan_chains.txt``
     - the ordered scan cells of each chain by instance path, with the shift conditions
     - ``make chain-order``
   * - ``build/handoff/vqc_top.bsdl``, ``build/handoff/vqc_top_tap.txt``
     - the TAP in BSDL form, and its instructions, register bit maps and BIST sequence as a table
     - ``make tap-description``

``make handoff`` builds them all. The top will be laid out again, so these files are never edited by hand. They are written again by make, and each names the databases and the commit that it came from in its first lines. ``make handoff-record`` copies the chain report to the run records, where the committed copy stands.

Scan chains
-----------

There are 134 chains (``SLICE_CHAINS`` 32 in each slice and ``TOP_CHAINS`` 6 at the top), each with its own port pair on the top (``scan_in[n]``, ``scan_out[n]``):

- Ports 0 to 127 reach the slices' chains. Port 32s + i enters chain i of ``u_slice<s>`` at its ``scan_in[i]`` and leaves from its ``scan_out[i]``, through repeaters only, with no flop or latch of the top on the way.
- Ports 128 to 133 are the top's own 6 chains, walked arm by arm, with each chain's ports on the die edge of the arm that holds its end flops.

No chain crosses a partition edge. Every chain ends in a lockup latch (``DLLx1``, open while the clock is low) next to its scan output, at the slice edge for a slice chain and at the block edge for a top chain. One more latch sits where a top chain passes from the AXI gated branch to the core clock tree.

Left out of scan are the TAP's 54 flops and the 8 flops of its status synchronizer, all on ``tck``, and the 4 flops of the two reset synchronizers. The slice has no flop outside its chains.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 100 MHz
     - 1 GHz, at speed
   * - ``rst_n``, ``cfg_rst_n``
     - driven by the tester, since test mode bypasses their synchronizers
     - driven by the tester
   * - ``cfg_clk_en``
     - no effect
     - gates ``axi_clk``, as in functional use

- Every flop is a rising-edge muxed-D scan flop (``SDFH``) with an inverting output, so each flop inverts the bit it passes on. Whether a chain inverts from ``scan_in`` to ``scan_out`` is given per chain.
- ``scan_in`` is taken on the rising edge of ``clk``. ``scan_out`` changes after the falling edge, when the end latch opens, and holds through the next rising edge. The tester strobes it before that edge.
- The scan ports' budget is 4 ns each way in shift, against the 10 ns shift clock.
- The AXI clock gate takes ``scan_en`` as its test enable, so in shift the AXI registers shift on every edge of ``clk``. In capture they take an edge only where ``cfg_clk_en`` was high in the cycle before, so the tester drives ``cfg_clk_en`` as the chip's clock controller does.
- The last cell's value is at ``scan_out`` before the first shift edge. Cell k of a chain of length L shows at ``scan_out`` after L - k shift edges, and a bit shifted in reaches cell k after k edges.

Chain report
~~~~~~~~~~~~

``make chain-report`` traces every chain of both levels from the routed DEFs (``scripts/chain_report.py``) and fails when a check fails:

- each level's chain count against the RTL package, and every scan flop on exactly one chain
- each top port pair through exactly one slice chain, and every chain of every slice copy reached
- every chain, as the tester shifts it at the top's ports, at most 350 flops and within 5% of the longest
- no chain ending on a synchronizer's first stage
- a lockup latch at every chain end and wherever consecutive flops hang on different clock branches

For each chain the report gives its ports, length, inversion, first and last flop, each segment of flops on one clock and edge, and each lockup latch with its cell, clock, placement and the reason it is there (the partition or block edge, or a clock domain change). The same checks run among the own checks on the routed levels ("Verification", section "Own checks"). A chain table with chains of 351 flops fails it with ``FAIL chain length: longest 351 flops, limit 350``.

Scan chain order
~~~~~~~~~~~~~~~~

``build/handoff/vqc_top_scan_chains.txt`` is plain text, one keyword a line. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``design vqc_top``
     - the top's netlist, whose instance paths follow
   * - ``shift_clock clk rising 100 MHz``
     - the shift clock port, its active edge and frequency
   * - ``scan_out_changes falling``
     - the edge after which the scan outputs change
   * - ``scan_enable scan_en 1``, ``test_mode test_mode 1``
     - the values that hold the chains in shift
   * - ``hold PORT VALUE``
     - the other inputs as the shift simulation held them
   * - ``chains N``
     - the number of chains
   * - ``chain n`` ... ``end chain n``
     - one chain, between its two lines
   * - ``scan_in PORT``, ``scan_out PORT``
     - its port pair
   * - ``length L``
     - its number of scan cells, which is the number of shift edges from input to output
   * - ``inversion P``
     - 1 when ``scan_out`` shows the complement of what entered at ``scan_in``
   * - ``cell k PATH LOAD UNLOAD``
     - the k-th cell from ``scan_in``, whose register takes the ``scan_in`` bit xor LOAD and whose value reaches ``scan_out`` xor UNLOAD
   * - ``lockup PATH``
     - a lockup latch at this place in the chain, which holds no bit of its own

A cell's register value is the bit that it took at its data or scan input, which synthesis keeps in the RTL's polarity. Instance paths are those of the top's netlist. A cell inside a slice copy is written ``u_slice<s>/NAME``, and names are written without the netlist's escapes, so ``u_slice0/u_tag.lru[43][2]$_SDFFE_PP0P_`` is the escaped instance ``\u_tag.lru[43][2]$_SDFFE_PP0P_`` inside ``u_slice0``. Before writing the file, make traces the chains a second time through the routed netlists with the scan simulation's own reader, and ``scripts/chain_order.py`` fails unless both traces agree for every chain in length, inversion and latches.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. ``tdo`` changes on the falling edge of ``tck``. ``trst_n`` clears the controller at once, without ``tck``, and loads IDCODE. The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD do not exist, and the BSDL-style file leaves out BOUNDARY_LENGTH and BOUNDARY_REGISTER. The chip's own description carries its boundary register and the path to this TAP.

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register has 4 bits and captures ``0001``. Every code not listed selects BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - opcode
     - data register
     - length
     - captures
   * - ``IDCODE``
     - ``0001``
     - device identification
     - 32
     - 0x1564_C0DF
   * - ``MBIST_CTRL``
     - ``1000``
     - BIST control
     - 2
     - 0
   * - ``MBIST_STATUS``
     - ``1001``
     - BIST status
     - 38
     - done, refused, running, quiesced and 34 fail bits
   * - ``BYPASS``
     - ``1111`` and every unused code
     - bypass
     - 1
     - 0

The IDCODE is version 1, part number 0x564C and manufacturer code 0x06F, with bit 0 set. ``scripts/tap_description.py`` reads the opcodes, lengths, capture values and bit positions from the TAP's RTL and fails unless the TAP section of "Interface of vqc_top" and the table above give the same. With ``MBIST_STATUS`` set to ``1010`` in a copy of the RTL it gives ``FAIL opcode MBIST_STATUS``.

.. list-table:: MBIST_CTRL, acted on at Update-DR
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``start``
     - start BIST, unless ``abort`` is set in the same update
   * - 1
     - ``abort``
     - stop a running BIST

.. list-table:: MBIST_STATUS, captured at Capture-DR
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``done``
     - every engine has finished since the last accepted start
   * - 1
     - ``refused``
     - the last start was refused, because the engine was not quiesced or BIST was running
   * - 2
     - ``running``
     - BIST runs
   * - 3
     - ``quiesced``
     - the engine is quiesced
   * - 4 + 8s to 7 + 8s
     - fail
     - ``u_slice<s>/u_tag.u_way0.u_macro`` to ``u_way3``
   * - 8 + 8s to 11 + 8s
     - fail
     - ``u_slice<s>/u_state.u_pair0_low.u_macro``, ``u_pair0_high``, ``u_pair1_low``, ``u_pair1_high``
   * - 36, 37
     - fail
     - ``u_recport.u_return_buffer.u_macro``, ``u_recport.u_writeback_buffer.u_macro``

The fail bits read 0 until ``done`` is set, and a fail bit of 1 means that its macro failed. The status bits pass a two-flop synchronizer on ``tck``, so a status read shows the engine's state of two ``tck`` edges before Capture-DR. ``vqc_top_tap.txt`` lists all 34 macros with their bit.

BIST sequence
~~~~~~~~~~~~~

Registers shift least significant bit first. ``tms`` and ``tdi`` change on the falling edge of ``tck``, and ``tdo`` is taken on the next falling edge of ``tck``, one period after it changes.

1. Reset the TAP with ``trst_n`` low, or with ``tms`` high for 5 ``tck``, and go to Run-Test/Idle. ``clk`` runs at 1 GHz with ``test_mode`` and ``scan_en`` low, and the core is out of reset.
2. Load ``MBIST_STATUS`` (``1001``) and shift 38 bits. ``quiesced`` must read 1 and ``running`` 0, or the start will be refused. Traffic must be stopped and the engine flushed before BIST.
3. Load ``MBIST_CTRL`` (``1000``) and shift ``01`` (``start`` 1, ``abort`` 0). BIST starts at Update-DR. The update ports close and the record memory port stays quiet until BIST exits.
4. Load ``MBIST_STATUS`` and shift 38 bits until ``done`` reads 1. A full run takes under 5,500 core cycles (the two record buffers are tested one after the other) and must end within 20,000.
5. ``refused`` must read 0. Bits 4 to 37 give the 34 macros, 0 for pass.

Every BIST exit leaves the cache empty, so traffic may start again at once but every queue misses first. ``abort``, ``trst_n``, Test-Logic-Reset or a core reset stop a running BIST, and the fail bits then mean nothing.

Results on the routed netlists
------------------------------

The figures below are from the first full pass, before the second floorplan changed the chains and the record port, and are kept until both levels' new layouts give their own. We ran the gate-level simulations of "Verification" (section "Gate-level simulations") on netlists written from the routed databases: the slice at RTL freeze (95793ff) after its ECO, and the top's second pass at the same RTL with the flow of 436323f. The top's layout still has open nets (run record "Top from placement to GDS, first pass"), which a netlist does not show, so these runs prove the netlists' scan and BIST logic and not the top's wiring. The command was ``make gate-scan-slice gate-scan-top gate-mbist-good gate-mbist-stuck gate-xcheck-netlist GATE_DIR=build/handoff/gate GATE_THREADS=2``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - scan, slice
     - ``SCAN PASS``
     - 28 chains of 346 to 347 flops, 411 shift cycles
   * - scan, top
     - ``SCAN PASS``
     - 125 chains of 346 to 347 flops, 43,296 flops, 126 lockup latches, 411 shift cycles
   * - BIST, good macros
     - ``MBIST PASS``
     - all 34 macros read back as passing, the ports reopened 2,576 core cycles after the start (closed for 2,570), done on the 4th status read
   * - BIST, stuck cell
     - ``MBIST PASS``
     - ``u_slice2.u_tag.u_way1`` word 37 bit 13 stuck at 1, reported as the only failing macro (bit 21), same cycle counts
   * - unknowns, top netlist
     - ``XCHECK PASS``
     - every control output known in 2,600 cycles, with 671 enqueues, 1,203 grants, 1,854 record reads, 868 record writes and 4 AXI reads

On the same databases ``make chain-report`` gives ``PASS chain report: 0 items failed``, with chains of 346 and 347 flops (0.3% apart) at every port and 42 lockup latches in the two levels' own chains. ``make chain-order`` wrote 125 chains and 43,296 cells, and its netlist trace agreed for every chain. ``make tap-description`` passed against the RTL and both notes. The copy of the chain report among the run records holds these figures, and every later layout gives its own.

What is not covered
-------------------

- No capture patterns are generated here. The chip's test team runs its own pattern generation on the netlist and these chain files.
- The scan simulation checks each chain's length and overall inversion, not the value of each cell, so the per-cell LOAD and UNLOAD columns rest on the tracer alone.
- The TAP runs at 50 MHz in simulation, off the core clock's grid, and BIST was simulated only with the core clock at 1 GHz, without timing.
- The top will be laid out again, and every figure above then changes. The chain plan's limits do not.
