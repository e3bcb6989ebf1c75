r09: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
b81a39e, with the default 8 threads for the flow and 8 cores for sign-off.
It built every stage from the RTL to the filled GDS, ran ``signoff run``
whole and then the project's own checks. The flow is the one of run r08
with two changes: the reworked fill of the GDS stage, and
``constraints/async.sdc`` without the two ``scan_out`` exceptions that
matched no path.

Flow
----

The flow took 80 minutes from synthesis to GDS, 47 of them in detailed
routing. Its reports repeat r08 almost exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - placement
     -
     -
     - 52.0%
   * - clock tree, after repair
     - -0.007
     - 0.035
     - 56.3%
   * - global route, after setup repair
     - -0.105
     - -0.238
     -
   * - final, the flow's nominal extraction
     - 0.607
     - -0.670
     - 57.4%

The router ended with no violation after seven passes (20,170 after the
first). ``check_antennas`` found 25 nets over the ratio.

Sign-off
--------

The run took 237 minutes in all, on a machine shared with other runs. Its
last line::

   SIGNOFF FAIL guillemot (not signed off): 23 passed; failed: rtl; open: antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench, coverage (97.8% of lines, 96.3% of
branches), mutants (26 of 30, 17 of 20 in control logic), gatesim, equiv,
structure, crossings, placement, macros, grid, routing (no violation, 5.19 m
of wire, 602,677 vias), power (93.0 mW on the workload at the typical
corner), ir (0.49%, 5.9 mV), lvs (24 of 24), corners, parasitics, sdc,
constrained, exceptions and goals (332.3 hypotheses per 1,000 cycles).
The figures went to ``runs/signoff.csv``.

The DRC found 192 violations, all of them TopVia2 at the joints of the pad
straps and the core ring (TV2.a 42, TV2.b 150), and the fill passed every
density rule. The rtl check erred: with the ``[[retimed]]`` entry for
``pending_start`` the random runs must move ``hit_start``, and they never
did. The entry was removed afterwards, so that the check fails plainly on
the 8 registers again.

The own checks ran after sign-off. Scan shift (8 chains of 1,262 to 1,263
flops, 3 lockup latches), four-state (16 outputs known from the first
cycle), current density (25.4% of the DC limit at most, VSS Metal1 rails) and every bad input
behaved as expected; the layout check failed on utilization alone (57.4%
against 50 to 56%). ``make`` therefore ended with an error, as it must.

.. list-table:: Worst slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - -0.390 (77 endpoints, ``head_hold`` to ``dec_len``)
     - -0.333
     - -0.225
     - -0.171 (60 endpoints)
   * - shift
     - 12.984
     - -0.333
     - -0.225
     - -0.171 (84 endpoints)
   * - bist
     - -0.390
     - -0.333
     - -0.225
     - -0.171

Every hold miss ends on a memory data or address input (``hist_din`` to
``u_hist0`` ``A_DIN`` the worst), and in shift mode also on
``sample_data_b``. The other misses are those of r08: 1,370 pins over the
slew limit at the slow corner (the BIST nets that run to all 13 memories
on one buffer each), 28 pins over capacitance, 205 ps of clock slew on two
pins at the typical corner, and 25 antenna nets. The fill now passes every
density rule.
