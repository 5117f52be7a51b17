Mask and base writes cut by a configuration reset
=================================================

A configuration reset that came between the W handshake of a ``MASK`` or ``BASE`` write and its
``BRESP`` could leave the register and every slice's copy with some bytes of the new value and
some of the old. The register engine in ``cfg`` writes the copies one byte a cycle over the
configuration bus, and it was cleared by the configuration reset together with the AXI slave, so
the bytes not yet sent were lost. A write held in the AXI slave and not yet passed to the engine
was lost whole, although its address and data had both been accepted.

Fix
---

- The configuration reset alone clears only the AXI slave's ready and response registers, its held
  reads and its part-taken writes. A write whose address and data were both taken, on the reset's
  own edge included, stays held and is carried out whole. The responses of the accesses from
  before the reset are dropped, and the ports stay closed until those accesses are done.
- The register engine and the request handshake between the slave and the engine are cleared only
  by a full reset. The slave sees a reset only on an AXI edge, so ``cfg`` holds the full reset one
  core cycle longer. Without that, a full reset of one common cycle on the other phase left the
  two ends of the handshake apart, and the engine ran the last access again after the reset.
- Two flops are added at the top (the slave's flag for accesses from before the reset, and the
  held full reset).

Tests
-----

``test=reset_cfg`` now ends with the cut writes of the interface's Resets section: ``MASK[0][0]``
0x1f1f0080 over 0x1fe0007f and ``BASE[1]`` 0x00fbb334 over 0x00b1b3c4, with every strobe and
``BRESP`` held back, the pin falling 1, 2 or 10 cycles after the W handshake for 10 cycles, and
the address offered together with the data or 2 or 3 AXI cycles after it. The register is read
in the first cycle after the pin rises, and each slice's copy is checked through records of format
0 and of class 1, fetched, updated and flushed under the value read back. A write waiting behind a
read, a refused write, a core reset alone and full resets of one common cycle are cut as well. The
configuration unit bench cuts a mask write at 0 to 9 core cycles after its handshake.

Results in the simulator, on the RTL before the fix (``reset_cfg``):

.. code-block:: text

   ERROR cycle 6508: write of 1f1f0080 over 1fe0007f at 100, lag 0, pin 1 cycles after the W handshake: reads 1fe0007f, expected 1f1f0080
   ERROR cycle 6804: write of 00fbb334 over 00b1b3c4 at 184, lag 0, pin 1 cycles after the W handshake: reads 00b1b3c4, expected 00fbb334
   ERROR cycle 7104: write of 1f1f0080 over 1fe0007f at 100, lag 0, pin 2 cycles after the W handshake: reads 1fe00080, expected 1f1f0080
   ERROR cycle 7402: write of 00fbb334 over 00b1b3c4 at 184, lag 0, pin 2 cycles after the W handshake: reads 00b1b334, expected 00fbb334
   ERROR cycle 8910: write of 1f1f0080 over 1fe0007f at 100, lag -3, pin 2 cycles after the W handshake: reads 1fe0007f, expected 1f1f0080
   ERROR cycle 9208: write of 00fbb334 over 00b1b3c4 at 184, lag -3, pin 2 cycles after the W handshake: reads 00b1b3c4, expected 00fbb334
   ERROR cycle 11938: write of MASK[0][0] behind a held read: reads 1fe0007f, expected 1f1f0080
   bench: errors: bench 7 scoreboard 0 memory 0 AXI 0 TAP 0
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the fix
     - After the fix
   * - ``reset_cfg``, simulator
     - FAIL, 7 errors
     - PASS
   * - ``reset_cfg``, Verilator
     - FAIL, 7 errors
     - PASS
   * - configuration unit bench
     - 101 passed, 12 failed
     - 113 passed, 0 failed
   * - the other 11 top runs
     - PASS in Verilator (the simulator not run)
     - PASS in both

With a slice's copy made to skip one byte of each new value, the slice checks flag that slice's
records (``pkt_count 1 outside 16383..16383``, ``credit fbb4a4, expected fbb414`` and writes that
are no state the queue passed through). With the full reset not held the extra cycle, the case
with a flush write in flight, the pin 3 cycles after the W handshake and an odd number of accesses
fails with ``CONTROL reads 00000001 after the reset``.

In the earlier bench, the AXI checks started in the fourth cycle of a configuration reset, but the
AXI outputs clear only at the first AXI edge after the reset takes effect, up to one core cycle
later. A response held back across a pin falling on an AXI edge was flagged in the old RTL as well.
The checks now start in the fifth cycle.

Not run: synthesis, layout, sign-off's bench on netlists, mutants and coverage.
