r20: release run of release 1.0
================================

In a checkout of commit 26520de (release 1.0: the views of r19's databases
committed under ``views/``, ``[[rebuilt]]`` in both sign-off
configurations, ``make signoff`` writing the views first), with the build
folder of run r19, at ``THREADS=8``:

1. ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, 21:33 to 00:24
   (2 h 51 min, beside run r21 on the same machine for its first two
   hours);
2. ``signoff run signoff/guillemot.toml --release -j 12 --out
   build/signoff/release_base``, then ``signoff run
   signoff/guillemot_eco.toml --release -D eco_dir=build/guillemot_eco -D
   base_dir=build/guillemot -j 12 --out build/signoff/release_eco``.

make redid no stage: the make log holds no stage command, only the views,
and every stage's checksum file kept the time that r19 wrote it (15:47 to
17:04). The views of both databases were written again (2 min each) and
passed their own check; the LEF, Liberty, SDC and maps equal the committed
ones, and in ``SHA256SUMS`` only the three SPEF files differ from those
committed with 26520de, whose header carries the time of writing. The
views' ``SHA256SUMS`` and ``origin.txt`` of this run are committed after it.

Base sign-off (within make signoff)
-----------------------------------

21:37 to 22:50; its DRC 4,362 s::

   PASS  lock 2 of 2, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, equiv 6 of 6, bench 12 of 12, placement 3 of 3,
         antenna 1 of 1, crossings 16 of 16, coverage 3 of 3, parasitics 3 of 3
   OPEN  electrical   19 of 28 items passed, 454 s
   PASS  corners 15 of 15, slack 63 of 63, grid 11 of 11, gatesim 12 of 12,
         constrained 26 of 26, exceptions 3 of 3, clocks 27 of 27, sdc 32 of 32,
         macros 15 of 15, power 6 of 6, ir 2 of 2, routing 6 of 6,
         mutants 2 of 2, rtl 7 of 7, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 4362 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

Against r19 the base gains one passing check, ``rebuilt`` (9 of 9: the
LEF, the three Liberty files, the three SDC files and the two maps), which
stood not applicable. Every figure equals r19's: electrical open on its
pending row alone, the 16 bond-pad pins of the output nets at 2.811 ns
(slow), 1.834 (typical) and 1.298 (fast) in every mode; setup +0.058 ns at
slow, hold +0.050 ns at fast; mutants 90.0% and 100% by the main bench
alone;
coverage 98.5% of lines and 97.2% of branches; IR drop 0.47% and 0.55%; rtl
with one of 34,261 compare points on 20,000 random cycles. ``--record``
wrote ``runs/signoff.csv`` equal to r19's line for line.

Own checks
----------

Each passed and failed on its bad input, with the same lines as in r19:
layout (utilization 54.2%), scan shift (8 chains of 1,289 to 1,290 flops,
3 lockup latches), four-state, current density (36.4% of the DC limit on
VDD Metal1, 29.1% on VSS Metal1), the GDS check's bad input; then spares
(2 used, 1,860 of 1,862 left) and the ECO's XOR (every difference on the
wiring layers, their vias and fill).

ECO sign-off (within make signoff)
----------------------------------

22:59 to 00:21; its DRC 4,949 s, beside run r21 until 00:05::

   PASS  lock 1 of 1, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, equiv 6 of 6, bench 12 of 12, crossings 16 of 16,
         placement 3 of 3, antenna 1 of 1, parasitics 3 of 3
   OPEN  electrical   19 of 28 items passed, 368 s
   PASS  corners 15 of 15, slack 63 of 63, frozen 10 of 10, coverage 3 of 3,
         grid 11 of 11, clocks 27 of 27, sdc 32 of 32, constrained 26 of 26,
         exceptions 3 of 3, gatesim 12 of 12, power 6 of 6, macros 15 of 15,
         ir 2 of 2, routing 6 of 6, mutants 2 of 2, rtl 7 of 7, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 4949 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN guillemot_eco (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

As in r19 with ``rebuilt`` added (9 of 9 on the ECO's views): 30 checks
pass, electrical open on the ECO's pending row alone, rtl with one of
34,258 compare points on random cycles.

The release runs
----------------

Base, ``--release -j 12``, 00:24 to 01:05 (41 min; DRC 2,049 s)::

   PASS  lock 2 of 2, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         placement 3 of 3, structure 7 of 7, antenna 1 of 1, bench 12 of 12,
         equiv 6 of 6, grid 11 of 11, crossings 16 of 16, parasitics 3 of 3
   FAIL  electrical   19 of 28 items passed, 236 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_irq/pad 2.811 ns (at most 1), ...
           (and the same in func, shift and bist at each corner: 2.811, 1.834, 1.298 ns)
   PASS  slack 63 of 63, corners 15 of 15, coverage 3 of 3, constrained 26 of 26,
         exceptions 3 of 3, sdc 32 of 32, clocks 27 of 27, gatesim 12 of 12,
         macros 15 of 15, power 6 of 6, ir 2 of 2, routing 6 of 6,
         mutants 2 of 2, rtl 7 of 7
   PASS  drc          3 of 3 items passed, 2049 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 2468 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL guillemot (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

ECO, ``--release -j 12``, 01:05 to 01:41 (36 min; DRC 1,867 s)::

   PASS  lock, rebuilt 9 of 9, design, size, placement, structure, antenna,
         bench 12 of 12, parasitics, grid 11 of 11, slack 63 of 63, corners,
         equiv, crossings, exceptions, constrained, clocks, sdc,
         frozen 10 of 10, gatesim, macros, coverage, power, ir, routing,
         mutants, rtl, drc 3 of 3, lvs 25 of 25, goals, record 18 of 18
   FAIL  electrical   19 of 28 items passed, 186 s
   SIGNOFF FAIL guillemot_eco (not signed off): 31 passed; failed: electrical; not applicable: levels, faults

``--release`` names one bar in each configuration, electrical, and in it
only the nine slew items of the 16 bond-pad pins that the pending rows list
(``--release`` does not take the pending list). Every other check passes in
both, with the same figures as the runs without ``--release``: the record
check passes 18 of 18 figures against ``runs/signoff.csv``. Two things
differ from those runs:

- DRC runs without the kit's extra rules at a release of over 10,000 cells
  (2,049 and 1,867 s against 4,362 and 4,949 s); the runs without
  ``--release`` passed with them.
- Mutants are judged by the main bench alone and name three survivors of
  the 30 drawn, 4, 9 and 15, at 90.0%. Mutant 4
  (``viterbi_acs.sv:43``, bit 8 of a path register of Viterbi state 13
  inverted) is caught in the runs without ``--release`` only by the
  ``slots`` run of the extra bench, so the main bench alone misses it; the
  90.0% of those runs already left it out. Mutants 9 and 15 survive every
  bench (their reasons are in run m04's record).

Against r19: every figure equal, and ``rebuilt`` passes where it stood not
applicable.

The board-side row, tried again
-------------------------------

With signoff 1.6d, the bond-pad pin of one output net listed under
``[[timing.macro_pin]]`` in a configuration that includes the base's (not
committed), ``--only electrical -j 3``, its own ``--out``::

   ERROR electrical   0 of 1 items passed, 217 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad pin (INSTANCE/PIN)

Both ``tool:`` rows stay, their wording now naming r20.
