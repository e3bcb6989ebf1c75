r10: calibrated RC, memory hold margin and a larger core
=========================================================

Run r08 showed three causes behind most of its misses. The flow estimated
wires with the platform's RC file, which gives a via 2 ohm where the
technology LEF gives 20, and with nominal capacitance where sign-off's slow
corner takes 12% more, so every repair stopped short of sign-off's slow
corner. The memories' inputs met hold on placement estimates at the clock
tree stage and missed it by up to 0.33 ns once routed. And the core had
been sized for 1.3 times the synthesized cell area, where routing needed
1.44.

Changes, in commits dd62d0b to 7023d3a:

- every estimate and extraction of the flow takes the via resistance of the
  technology LEF, and 1.12 / 0.88 times the capacitance at the slow / fast
  corner; the final stage writes a SPEF for each corner;
- the tree stage repairs hold with 0.5 ns of hold uncertainty at the
  memories' clock pins, for that repair alone;
- the grid's pad-strap via arrays keep their distance from pdngen's cuts
  (the TopVia2 markers of r08 and r09);
- antenna repair with diodes after detailed routing, in the routing
  session, until ``check_antennas`` is clean (at most three rounds);
- the core is sized for 1.45 times the synthesized area: 2,207.52 um square,
  die 2,994 um;
- the closing round, now in the chain before the final stage, repairs
  design, setup and hold on the extracted wires of each corner and routes
  every signal net again.

The flow ran with ``THREADS=6`` through detailed routing. A final database
was then written from the routed one, outside the chain, with the final
stage's script reading ``5_3_route.odb``, and sign-off's placement,
antenna, parasitics, slack, clocks, electrical and corners checks ran on
it. The closing round was still routing when this record was written, so
the figures below are those of the routed database before it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - placement
     -
     -
     - 47.2%
   * - clock tree, after repair (878 hold buffers)
     - -0.040
     - 0.036
     - 52.0%
   * - global route, after setup repair
     - -0.157
     - -0.103
     -
   * - routed, per-corner extraction of the flow
     - -0.001
     - -0.005
     - 53.0%

Global routing left no overflow (18.9% of the capacity used). Detailed
routing converged to no violation in 13 passes; ``check_antennas`` then
found 20 nets, and two rounds of diodes (24, then one more) left none. On
the same database the closing round's repair reached +0.038 ns of setup and
+0.054 ns of hold on its own extraction before it began to route again.

Sign-off
--------

The flow's extraction and sign-off agree: on r08's routed database the
flow now reads -0.382 ns of setup and -0.331 ns of hold, sign-off's own
figures, and here -0.001 against -0.0008 ns.

.. list-table:: Worst slack by mode (ns), r09 against r10
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - -0.390 / -0.0008 (1 endpoint)
     - -0.333 / 0.157
     - -0.225 / 0.066
     - -0.171 / -0.005 (2 endpoints)
   * - shift
     - 12.984 / 12.696
     - -0.333 / 0.016
     - -0.225 / -0.021 (1 endpoint)
     - -0.171 / -0.037 (8 endpoints)
   * - bist
     - -0.390 / -0.0008
     - -0.333 / 0.157
     - -0.225 / 0.066
     - -0.171 / -0.005

The worst setup path runs from ``u_hist0`` ``A_DOUT[2]`` to
``hist_dout[2]``; the worst hold paths are two BIST data inputs of
``u_hist2`` at the fast corner and the SPI address hand-over
(``hold_addr`` to ``command_addr``) in shift mode. The antenna check is
clean. Placement, parasitics and corners pass.

Still open: 910 pins over slew at the slow corner (2.99 ns at the memory
BIST address pins, 4.6 ns in r09), 31 pins over capacitance, and 288 ps of
clock slew on three pins at the typical corner (205 ps on two in r09).
Slew and load are repaired only in the closing round.

Own checks on the same database: the layout check passes (53.0% of 2.722
mm2; 64 pads, 16 a side; 1,862 spare cells in 133 groups, 2.02%, farthest
row point 165.7 um), the scan shift simulation passes on its netlist (8
chains of 1,262 to 1,263 flops, 3 lockup latches), and so does the
four-state run (16 outputs known from the first cycle).

A second partial sign-off run on the same database and its GDS passed
grid, equiv, macros, gatesim, power (93.5 mW), ir (0.58%, 6.9 mV), routing
(no violation, 5.19 m of wire, 612,145 vias) and lvs (25 of 25 items). The
DRC, the rtl check and the current-density check were not run on this
layout.
