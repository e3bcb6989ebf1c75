r07: clock tree and global route
================================

Clock tree
----------

A first trial on the r05 placement let the tree builder give the memories a
tree of their own. The memory clock pins then sat 1.7 ns ahead of the
registers (``report_clock_latency`` at the slow corner)::

   1.87         network latency u_core.u_pkt_fifo.u_macro/A_CLK
           4.15 network latency u_core.u_viterbi.g_state[18].u_acs.path[6]$_DFF_P_/CLK

Such an offset costs every memory input 1.7 ns of setup. The tree stage now
takes the memory clock pins off before the tree is built and drives each
memory from a buffer of its own on the net above the nearest leaf buffer.
In the second trial the earliest clk sink was a register at 3.13 ns, and the
register arrivals spread from 3.5 to 4.15 ns (10,000 sinks, 1,535 leaf
buffers of eight sinks at most, 645 buffers above them and 927 dummy loads
that the tree builder adds for balance).

The run on the r06 placement (with spares, 118 groups of 1,652 cells):

.. list-table::
   :header-rows: 1

   * - Step (func view of the flow constraints)
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
   * - after the tree
     - -0.234
     - -22.905
     - -1.176
   * - after setup and hold repair (286 hold buffers)
     - -0.007
     - -0.007
     - 0.035
   * - shift mode, fast corner, before its own hold repair
     -
     -
     - -0.227
   * - shift mode, after it
     -
     -
     - 0.050

Utilization after the tree, by the layout check: 56.4% (1.386 of 2.455 mm2),
against 52.0% after placement. The tree with its dummy loads, the hold
buffers and the spares make the difference.

Global route
------------

Global routing ended without overflow (Metal2 37%, Metal3 35%, Metal4 15%,
Metal5 10% of the reduced capacity). Timing on the global-route parasitics was
far worse than the placement estimate::

   global route: setup WNS -0.984 ns, TNS -121.536 ns, hold WNS -0.238 ns, TNS -1.917 ns

The worst paths were the channelizer filter accumulators (42 levels from
``product_first`` to ``ring[0][32]``), the energy slot counters, and 406
endpoints in the tracker queue. ``repair_timing -setup`` on the global-route
parasitics took WNS to -0.090 ns with one failing endpoint (98 cells
resized, 41 buffers added, 15 removed).

Hold repair in the same session was stopped after 28 minutes: with the
global-route parasitics every inserted buffer triggered a new global route
of the whole design. Hold is left to the closing round on the routed
database. The run that followed, without it:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - before repair
     - -0.984
     - -121.5
     - -0.238
     - -1.92
   * - after setup repair
     - -0.105
     - -0.111
     - -0.238
     - -1.92

The 84 hold misses are memory data inputs at the fast corner (worst
``u_core.u_hist3.u_macro/A_DIN[10]``). Memory pin diodes: 3,722, plus 5 from
the router's antenna repair.
