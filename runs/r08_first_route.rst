r08: first routed database, GDS and whole sign-off run
======================================================

The r07 global route went on to detailed routing, the final database and
the GDS with seal ring and fill, and ``signoff run`` ran whole on it. The
figures below are from that run unless a line says otherwise.

Detailed routing
----------------

The router converged from 20,215 violations after the first pass to none,
in 55 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 20215.
   [INFO DRT-0199]   Number of violations = 4901.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Wire length is 5.19 m (Metal2 1.26, Metal3 1.87, Metal4 1.12, Metal5 0.94),
with 602,752 vias. No signal uses TopMetal1 or TopMetal2. ``check_antennas``
found 23 nets over the ratio, which the closing round was to mend.

Closing round
-------------

The first closing round stopped in detailed routing. The router read back
its own wires at memory pins as diagonal segments and refused them::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(448.32, 814.8) end=(452.88, 816.61), layer Metal2 on net net4986

All 87 such nets end on a memory pin (64 of them tie nets). The final
database of this run was therefore written from the routed database
without the closing round.

A second attempt routed every net on a memory pin again. It read the
database, but two nets from pads stopped it the same way (Metal4 at
y = 319.855 um), and it was stopped so that the sign-off run could finish.
The round now routes nets on pad pins again too, and has not yet run to the
end. Before it stopped, it showed why its repair cannot be trusted yet: on
its own nominal extraction, with 0.1 ns of margin, it found no setup
violation and 1,200 hold violations (696 buffers), where sign-off found 66
setup and at most 85 hold misses. The next round reads sign-off's own
parasitics for each corner instead.

Sign-off
--------

Passed: lock, design, size, bench, coverage, structure, placement, equiv,
parasitics, corners, grid, exceptions, constrained, sdc, gatesim (the bench
on the synthesized and the final netlist, three random starts and all ones)
and macros.

.. list-table:: Misses
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup (func and bist, slow)
     - -0.382 ns, 66 endpoints, TNS -7.70 ns
     - tracker hand-over to the decoder stamp (``head_hold`` to
       ``dec_stamp``); the flow repairs on nominal RC, where sign-off's slow
       corner has 12% more
   * - slack, hold (every mode and corner)
     - -0.331 ns at slow, -0.224 ns at typical, -0.170 ns at fast; 19 to 85
       endpoints
     - memory data inputs (``hist_din`` to ``u_hist0`` ``A_DIN``); hold was
       last repaired on placement estimates
   * - electrical, slew
     - 1,441 pins at slow, worst 4.64 ns at memory BIST pins
     - synthesis merged the collars' equal BIST address and data
       registers, so one net (``fanout16710`` onward) spans all 13
       memories; no design repair runs after global routing
   * - electrical, capacitance
     - memory ``A_DOUT`` over 0.064 pF on 25 pins; output pads at 10 pF
     - no design repair after routing; the pads pass once listed under
       ``[[timing.macro_pin]]`` (checked by a separate run of electrical)
   * - clocks, slew at typical
     - 205 ps on 2 clock pins (at most 150)
     - two leaf nets in the energy stage
   * - antenna
     - 23 nets, ratio up to 400 (limit 200)
     - left for the closing round
   * - crossings, shift
     - 1,704 crossings from rst_n
     - the test mode's reset bypass needs an entry of its own; with it,
       a separate run of crossings passes 16 of 16

DRC and LVS
-----------

LVS passes (24 of 24 items). The DRC check failed after 7,521 s with 254
counted violations, and the run ended with its verdict line (last line of
``runs/r08_signoff.txt``)::

   SIGNOFF FAIL guillemot (not signed off): 22 passed; failed: rtl, crossings, antenna, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The front-end and well rule sets and all six parts of the maximum rule set
found nothing. Of the back-end markers, 810 are Pad.fR markers of the kit's
bond pad against its I/O cell, which sign-off notes and does not count. It
counts 192 TopVia2 violations (TV2.a 42, TV2.b 150) at three joints of the
pad straps and the core ring, near (354, 1266), (2517, 2546) and (2547,
1117) um, where the grid's via arrays overlap. The density rules found 62
windows under the minimum after fill (M2Fil.h 25, M3Fil.h 13, M4Fil.h 8,
M5Fil.h 15, and one M2.j): the fill is placed in tiles clear of the routed
wires and does not reach the gaps between them. The record check erred,
because ``runs/signoff.csv`` did not exist yet.

Own checks on the same database: scan shift passes (8 chains of 1,262 to
1,263 flops, 3 lockup latches, 2,526 cycles), the four-state run passes (16
outputs known from the first cycle after reset), and the layout check fails
on utilization alone (57.4% of 2.455 mm2, target 53%). Each was seen to
fail on its bad input: crossed chains 2 and 5, a cut reset on the
``fe_en_a`` flop, and the 14 faults of ``layout_bad``.

The database was built while ``constraints/async.sdc`` still held two
exceptions on ``scan_out`` that matched no path once the scan outputs were
gated. They were removed before this sign-off run, and only matter to the
exceptions check.

Fill after r08
--------------

After this run the fill was reworked to reach the gaps between routed wires
(shapes along each layer's routing direction from 5 x 2 um down to 1 x 1
um, 0.5 um to own metal, and Metal2 fill inside the I/O ring). On a DEF of
the r07 routed database, which the final database repeats with only supply
connections added, the kit's density check (``run_drc.py --density_only``)
passed every global and 800 um window rule: Metal2 44.4%, Metal5 56.7%
(the closest to its 60% maximum), Activ 40.3%, GatPoly 23.8%. The GDS of
the final database has not been streamed with it, and sign-off has not seen
it, so the r08 density markers stand in the pending list.
