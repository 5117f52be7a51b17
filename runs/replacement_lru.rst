True LRU replacement in the tag unit
====================================

The tag unit kept three bits of tree pseudo-LRU a set, which is not the least recently used way that the interface promises. In one set, after grants to A, B and C (three fills), C again (a hit), D and E (E evicting A), the fill of F evicted C, used third and fourth, where B was the least recently used. The new replacement orders of the top bench (``test=replacement``, also part of ``test=misses``) showed it at the ports on the RTL of commit 538e3ce, in Verilator and in the simulator alike (the simulator's lines):

::

  ERROR cycle 1502: replacement ABCCDEFCDEFB, step 7 (F): the least recently used queue 1a5e4 was not written back (last write of queue 1a6e7)
  ERROR cycle 2666: replacement ABCDBAEF, step 8 (F): the least recently used queue 1b1f5 was not written back (last write of queue 1afeb)
  ERROR cycle 3327: replacement ABCDB(E)FG, step E with B enqueued in every cycle: the least recently used queue 1b8f3 was not written back (last write of queue 1baf1)
  ERROR cycle 4315: replacement ABCDC(EF), E and F back to back: the least recently used queue 1c38d was not written back (last write of queue 1c58b)
  BENCH FAIL

Fix
---

Each set now keeps an age matrix of 6 bits, one for each pair of ways, set when the lower way was used after the higher one. A touch writes the three bits of its way, and the oldest way is an AND of three bits, so the victim at L still comes from the flops through one multiplexer and the forward from T, with no arithmetic. Touches, forwards and clears are those of the tree: a hit at D, a fill at T with its forward to a fill right behind it, the fill's touch first when both meet on one edge, and a clear to zero (way 0 oldest) at core reset, flush end and BIST exit. The slice's unit benches now model the order of use as a list of ways, and fail on the old RTL (``fill of 0280c picks way 2, expected 1``, 11,876 failed checks in ``tb_pipe``).

Results
-------

Synthesis of the slice at the slow corner (``make synth-slice THREADS=2``) and the workload of ``make bench-figures`` at seeds 1 to 40 in Verilator:

.. list-table::
   :header-rows: 1

   * - figure
     - tree pseudo-LRU (538e3ce)
     - true LRU
   * - slice cells, area
     - 46,247, 7,978.4 um2
     - 47,156, 8,182.8 um2
   * - ``tag`` cells, area, flops
     - 3,432, 455.4 um2, 583
     - 5,046, 659.3 um2, 775
   * - slice flops
     - 10,064
     - 10,256
   * - synthesis estimate of the worst path
     - 0 ps to spare (``u_missq/u_wb_out``)
     - 5 ps to spare (``u_missq`` to the fill response store)
   * - victim path, fill buffer pointer to ``t_way`` and to a tag macro's enable (timer on the netlist, slow corner, no wires)
     - 675.4 ps, 716.3 ps
     - 728.7 ps, 746.6 ps
   * - updates a cycle, seeds 1 to 40
     - 1.9823 to 1.9952, mean 1.9897
     - 1.9795 to 1.9950, mean 1.9895
   * - fill responses, the 40 runs together
     - 18,373
     - 18,609
   * - worst hit, every seed
     - 8
     - 8

All 12 runs of the sign-off bench pass in Verilator, and ``test=workload``, ``test=misses``, ``test=mixed +seed=7`` and ``test=replacement`` in the simulator. The sign-off bench's workload run gives 1.9915 updates a cycle before and 1.9837 after in Verilator, and 1.9912 and 1.9915 in the simulator.

Open
----

- Seed 4 of ``make bench-figures`` gives 1.9795 updates a cycle, under 1.98. True LRU evicts the hot queue of a set slightly more often in this workload (1.3% more fill responses over the 40 seeds), which moves single seeds but not the mean.
- The victim path is 30 to 53 ps longer on the netlist, through about as many gates (18 against 19 to ``t_way``), and keeps about 200 ps to spare before wires. Its figure after placement is not known yet.
- A hit issued in either of the two cycles before a fill does not count for that fill's victim, as the specification states.
- Not run: layout, timing after placement, equivalence, mutants and coverage.
