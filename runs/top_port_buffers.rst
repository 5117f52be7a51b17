Top port buffers
================

Once the top routed clean, a trial of its sign-off checks (slack, electrical, routing) passed
everything but one item of the electrical check:

.. code-block:: text

   fail port_buffers: 376 ports meet logic with no buffer or pad between: cfg_araddr[10],
        cfg_araddr[11], cfg_araddr[2], cfg_araddr[3], cfg_araddr[4] and 371 more

The top's flow set ``DONT_BUFFER_PORTS``, since the flow buffers ports before global placement,
while the arms' regions close their rows to every cell outside the units' groups. The regions
come off in the hook after global placement, so the ports are now buffered there. The runs are
in scratch copies at 6 threads on the RTL of commit 8386c3e, with the slice of commit 9d74cf7.

Trials
------

.. list-table:: Port buffers and the north arm
   :header-rows: 1

   * - run
     - buffers
     - north arm placed
     - global route
     - slow setup / fast hold after extraction (ps)
   * - ``top_portbuf``: every port, the tool's own cell (BUFx3, SLVT)
     - 621
     - 71.8%
     - finished
     - +16.9 / +8.8 (slow hold +5.8)
   * - ``top_bufx2``: every port, BUFx2 (RVT)
     - 622
     - 70.7%
     -
     -
   * - ``top_bufx2_selective``: ports that meet the top's logic, one buffer on the net
     - 466
     - 68.5%
     - stopped, 351 nets across the return buffer's lower edge against 272 tracks
     -
   * - ``top_bufx2_ports``: ports that meet the top's logic, buffer before the port
     - 366
     - 68.5%
     - finished
     - +1.4 / -0.3
   * - same, hold margin 15 ps
     - 366
     - 68.5%
     - finished
     - +8.5 / +0.9
   * - ``top_bufx2_inputs``: every input, and outputs not driven by a slice
     - 494
     - 69.6%
     - finished
     - +8.0 / +11.0

The north arm holds the record port's 309 ports, so a buffer on each of them costs 5 points of
its rows, and the BUFx3 of the first run took it over its 70% budget. BUFx2 is the smallest
buffer the flow may use.

The selective trial put one buffer on each port's net, with every load behind it. The writeback
buffer's read data go to the ``rm_wr_data`` ports and to the BIST comparator in the band, so the
64 nets came back down from the port buffers at the north edge and crossed the return buffer's
lower edge twice. The flow's own port buffering drives the port alone, and holding the nets of
the ports left out (``set_dont_touch`` around ``buffer_ports``) keeps that.

The trial of the sign-off checks on ``top_bufx2_ports`` still found 214 ports without a buffer,
every one an input wired straight to a slice pin (the slices' ``scan_in`` and update lanes
first). Sign-off reads a slice pin as logic, although the slice buffers each input inside, so
every input now gets a buffer. Outputs that a slice drives stay unbuffered, since the slice's
own output buffer drives them. That run's other checks (slack, routing, clocks, structure,
crossings, sdc, constrained, exceptions, corners, parasitics, grid, placement, design, size and
macros) passed, with +8.5 ps setup and +3.4 ps hold by sign-off's timer.

Hold margin
-----------

With the buffers, the flow's hold margin of 10 ps left ``u_ingress.u_enq_lane.data_q[1]`` 0.3 ps
short at the fast corner once routed: the lanes' inputs now pass a buffer and a longer wire to
their registers, and the estimate at the tree was 10.3 ps too kind. The margin is 15 ps now. The
worst setup end stays the return buffer's write data from ``rm_rdata``, which carries hold
buffers against the macro's hold time.

What was not run
----------------

- The whole sign-off of the top on these runs; it runs in the release's ``make signoff``.
- No trial of other buffer cells than BUFx2 and BUFx3.
