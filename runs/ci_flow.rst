CI flow from a clean build folder
=================================

The four flow targets of CI were run one after another on a copy of the working tree with an
empty build folder, at 8 threads, on the shared machine (load average 7 to 9 from other work).

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - result
     - seconds
   * - ``ci-checks``
     - slice synthesis, floorplan, scan swap, global placement, stitching, repair and detailed
       placement, then the placed checks with the flow constraints
     - PASS placed checks (0 empty queries, 0 unconstrained endpoints, 8 macros, 0 floating
       supply pins)
     - 135
   * - ``ci-equiv``
     - equivalence of the placed slice netlist to the RTL, scan enable held at 0
     - EQUIVALENT
     - 36
   * - ``ci-early``
     - early sign-off of the placed slice DEF, top synthesis, early sign-off of the top netlist
     - SIGNOFF PARTIAL at both levels
     - 464
   * - ``ci-floorplan``
     - floorplan and scan check of the placed slice
     - PASS, 0 checks failed
     - 6

The flow part takes 641 s, 10.7 minutes. The slice's early sign-off is most of it (about
4.5 minutes for 70,000 timed endpoints in four modes and two corners).

Before these fixes
------------------

- ``ci-place`` stopped at once with ``no /3_3_place_gp.odb``: the CI make fragment is read
  before the flow's and took the results folder with an immediate assignment, while it was
  still empty.
- The floorplan check on the global placement failed on 187 cells over macros and 82 in the
  macros' channels, which global placement leaves before legalization. The CI flow now goes on
  to detailed placement, about 10 s more.
- The equivalence proof gave no answer after 736 s (exit 2). It now has the synthesis stages as
  hints and lets an x of the reference take any value; a netlist with one AND gate turned into
  an OR is found not equivalent (exit 1).

The top's early run in a clean build has no slice views yet, so the slices are black boxes
there and paths into them are not judged. With the views present it also ends SIGNOFF PARTIAL.
