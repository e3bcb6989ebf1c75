r19: both databases rebuilt from an empty build folder, then make signoff
========================================================================

On a machine whose build folder was empty, in the checkout of commit
1362209 (no uncommitted change), two make calls at ``THREADS=8``:

1. ``make THREADS=8 build/guillemot/6_final.gds build/guillemot_eco/6_final.gds
   build/guillemot_eco/1_synth.v``, 15:47 to 17:26: the whole flow from
   synthesis, the ECO stage on its final database, the ECO's GDS and the
   patched RTL's synthesis;
2. ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, from 17:29, which redid
   no stage and ran the base sign-off, the own checks with their bad inputs,
   the ECO's whole sign-off and the ECO's own checks, one after the other.

This machine's cores are about three times as fast as those of runs r13 to
r18: each router pass took a third of the CPU time it took in run r17.

The flow
--------

Every stage's figures equal run r13's and r15's, and the closing round
wrote a database equal to r15's byte for byte::

   global route: setup WNS -0.110 ns, TNS -0.877 ns, hold WNS 0.041 ns, TNS 0.000 ns
   5_3_route: 0 violations, one antenna round (16 nets), 0 antenna violations
   extracted: setup WNS 0.058 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   cell area 1474928 um2, free core area 2721903 um2, utilization 54.2%
   5_4_closing.odb and 6_final.odb: SHA-256 a631b2393ecb78ff...

.. list-table:: Stage times (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - r19
     - earlier machine
   * - synthesis to global placement
     - 2 minutes
     -
   * - detailed placement, clock tree, global route
     - 16 minutes
     -
   * - detailed route (with its antenna round)
     - 42 minutes
     - 1 h 46 min (r13)
   * - closing round
     - 16.4 minutes (16:47:13 to 17:03:38), one router call, no violation
       or antenna fault
     - 44.2 minutes on an idle machine (r17)
   * - final report, GDS, ECO stage, ECO GDS, patched synthesis
     - 23 minutes
     -

The ECO stage took spare cells ``spare_g044_xnor2_0`` and
``spare_g044_inv_0`` of group g044, as in run e02, and its router call
ended with no violation and no antenna fault (9.5 minutes).

Base sign-off
-------------

``signoff run signoff/guillemot.toml -j 12 --record``, 17:29 to 18:47
(1 h 18 min; its DRC 4,639 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        12 of 12 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  crossings    16 of 16 items passed, 198 s
   PASS  grid         11 of 11 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 329 s
   OPEN  electrical   19 of 28 items passed, 330 s
   PASS  slack        63 of 63 items passed, 334 s
   PASS  corners      15 of 15 items passed, 334 s
   PASS  constrained  26 of 26 items passed, 482 s
   PASS  clocks       27 of 27 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 482 s
   PASS  sdc          32 of 32 items passed, 482 s
   PASS  gatesim      12 of 12 items passed, 752 s
   PASS  macros       15 of 15 items passed, 851 s
   PASS  power        6 of 6 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  rtl          7 of 7 items passed, 1755 s
   PASS  lvs          25 of 25 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 4639 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF OPEN guillemot (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on its pending row alone: the 16 bond-pad pins of the
output nets, 2.811 ns at slow, 1.834 at typical and 1.298 at fast against
the constraints' 1.0 ns, in every mode. Setup slack +0.058 ns (slow), hold
+0.050 ns (fast); mutants 90.0% and 100% by the main bench alone (survivors
9 and 15); rtl: one of 34,261 compare points (a multiplier bit) rests on
20,000 random cycles. The record that ``--record`` wrote equals run r18's
``runs/signoff.csv`` line for line, so the file did not change.

Own checks, within make signoff
-------------------------------

Each passed on the design and failed on its bad input::

   layout: PASS utilization, pads and spare cells hold their targets
   check-layout-bad: failed as expected (layout: FAIL 15 items out of their targets)
   scan shift: PASS (build/guillemot/6_final.v) 8 chains of 1290, 1290, 1290, 1290, 1290, 1290, 1290, 1289 flops, 3 lockup latches, 2580 cycles
   scan shift: FAIL (build/guillemot/checks/scan_cross.v) chains 2, 5 wrong
   four state: PASS (build/guillemot/6_final.v) 16 outputs known from cycle 0 after reset release to cycle 400, 16 reset cycles
   four state: FAIL (build/guillemot/checks/reset_cut.v) 400 unknown output samples from cycle 0 after reset release
   check-sim-bad: both checks failed as expected
   PASS  VDD Metal1: worst 36.4% of the DC limit (0.3639 mA/um against 1, at 748.42 1281.42, 675850 judged)
   current density: PASS grid current density within 70% of the DC limits
   check-current-bad: failed on every bad file and passed the clean one
   check-gds-bad: failed as expected

ECO sign-off and its own checks
-------------------------------

``signoff run signoff/guillemot_eco.toml -D eco_dir=build/guillemot_eco -D
base_dir=build/guillemot -j 12 --record``, 18:56 to 20:09 (its DRC 4,333
s); the checks as printed::

   PASS  lock 1 of 1, design 14 of 14, size 2 of 2, structure 7 of 7,
         equiv 6 of 6, placement 3 of 3, bench 12 of 12, antenna 1 of 1,
         crossings 16 of 16, parasitics 3 of 3
   OPEN  electrical   19 of 28 items passed, 263 s
   PASS  corners 15 of 15, slack 63 of 63, frozen 10 of 10, grid 11 of 11,
         constrained 26 of 26, clocks 27 of 27, sdc 32 of 32, exceptions 3 of 3,
         gatesim 12 of 12, power 6 of 6, coverage 3 of 3, macros 15 of 15,
         ir 2 of 2, routing 6 of 6, mutants 2 of 2, rtl 7 of 7, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 4333 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN guillemot_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

DRC of the ECO's GDS, with fill and seal ring and no waiver, passes: the
check that run e04 could not finish. The ECO's sign-off ran as one whole run
for the first time. Electrical is open on the ECO's pending row alone (the
same 16 bond-pad pins, 2.811 ns at slow). Setup slack +0.058 ns, hold
+0.050 ns; mutants 90.0% and 100% by the patched main bench (survivors 9
and 15); rtl: one of 34,258 compare points rests on random cycles. Its
``--record`` added the ECO's 16 figures to ``runs/signoff.csv`` beside the
base's.

Then, within make signoff::

   spares: 2 used, 1860 of 1862 left
   spares: PASS
   spares: FAIL 1 problems                      (the bad input, one spare left floating)
   check-spares-bad: failed as expected
   eco xor: PASS every difference lies on Metal1 to Metal5, TopMetal1, TopMetal2, their vias and fill
   eco xor: FAIL differences off the wiring layers: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.pin 8/2, pSD.drawing 14/0, NWell.drawing 31/0
   check-eco-xor-bad: failed as expected

make printed no ``FAIL`` for any of its parts. From the empty build folder
to both verdicts took 4 h 28 min: 1 h 38 min of flow and 2 h 45 min of
``make signoff``.

The sign-off limitation, tried again
------------------------------------

With signoff 1.6d, a copy of the base configuration with
``IO_BOND_u_pad_fe_en_a/pad`` (the bond pad instance and pin on net
``fe_en_a`` in the final DEF) added under ``[[timing.macro_pin]]``, run
with ``--only electrical -j 3`` on this database beside the base sign-off::

   ERROR electrical   0 of 1 items passed, 207 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad pin (INSTANCE/PIN)

The two pending rows stay.
