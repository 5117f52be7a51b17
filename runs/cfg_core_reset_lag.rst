Mask and base writes refused on the quiesced flag after a core reset
====================================================================

A core reset clears ``quiesced_q`` in ``cfg`` and the idle registers it is built from, and the
flag rises again only on the third edge after the reset ends. The register engine started an
access in the first cycle after the reset and judged a ``MASK`` or ``BASE`` write on the flag's
reset value, so the write took the ``SLVERR`` path although every unit was idle. A write kept by
a configuration reset behind a mask read, and handed to the engine during a core reset that
followed 1 or 3 cycles later, was refused this way and, since the slave drops the responses of
accesses from before the configuration reset, lost without a trace. A mask write taken in the
first AXI cycle after a core reset was answered ``SLVERR``.

Fix
---

- ``cfg`` counts three edges after a core reset (two flops, cleared by the core reset) and the
  engine starts no access before, so the flag it judges is built from the idle flags of the
  units after the reset. A register read in that window also shows a valid ``QUIESCED``.
- A kept write that finds the engine not quiesced after the core reset (reads from before the
  reset still outstanding) is refused and gets no response, as the interface now states.

Tests
-----

``test=reset_cfg`` keeps ``MASK[0][0]`` 0x1f1f0080 over 0x1fe0007f behind a read of
``MASK[0][1]``, pulls the configuration pin low for 4 cycles and the core pin 1 cycle later for
4 cycles, or 3 cycles later for 8, and checks that neither access is answered, that the register
reads the new value and that every slice's copy holds it, through records. It then offers the
same write during a core reset, on either AXI phase, and expects ``OKAY``, the new value and the
slice copies. The configuration unit bench runs the same cases, with the slices' idle flags low
during the core reset and in the cycle after it, and a kept write refused, without a response,
while the record port is not idle after the reset.

Results on the RTL before the fix, in the simulator (``reset_cfg``):

.. code-block:: text

   ERROR cycle 13262: write of MASK[0][0] kept, core reset 1 cycles after the configuration reset: reads 1fe0007f, expected 1f1f0080
   ERROR cycle 13568: write of MASK[0][0] kept, core reset 3 cycles after the configuration reset: reads 1fe0007f, expected 1f1f0080
   bench: errors: bench 2 scoreboard 0 memory 0 AXI 0 TAP 0
   BENCH FAIL

and in the configuration unit bench:

.. code-block:: text

   FAIL at 669856: mask write in the first cycle after a core reset, phase 0, answered 2
   FAIL at 670256: mask write in the first cycle after a core reset, phase 1, answered 2
   121 passed, 10 failed

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the fix
     - After the fix
   * - ``reset_cfg``, simulator
     - FAIL, 2 errors
     - PASS
   * - ``reset_cfg``, Verilator
     - FAIL, 2 errors
     - PASS
   * - configuration unit bench, both simulators
     - 121 passed, 10 failed
     - 131 passed, 0 failed
   * - the other 11 top runs, Verilator
     - not run
     - PASS

In the top bench the ordinary write after a core reset passes on the RTL before the fix as well:
the AXI slave takes it and hands it to the engine 5 core cycles after the core reset ends, when
the flag is already valid (it rises in the third cycle). The unit bench shows the refusal. The refused kept write was seen to fail on a copy of ``cfg``
that ignores the quiesced flag for mask writes (``kept write refused after a core reset read
back``, 0xcafef00d for 0x1fe0007f).

Not run: synthesis, layout, sign-off's bench on netlists, mutants and coverage, and the other
9 top runs in the simulator.
