r24: base sign-off of release 1.1's databases, and the base release run
=======================================================================

In a checkout of commit 3d959f7 (the flow of r23 and the views of its
databases), with the build folder of run r23, at ``THREADS=8``:

1. ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, 10:06 to 14:02. It
   redid no stage (the make log holds no stage command; every stage's
   checksum file kept the time that r23 wrote it), wrote the views of both
   databases again (4 and 5 minutes) and ran the base sign-off (10:16 to
   13:09) and the own checks with their bad inputs (13:09 to 13:37). The
   ECO's sign-off started at 13:37 and was stopped at 14:02, with no
   verdict: its DRC alone would have run about three hours on this machine,
   past the end of the working session.
2. ``runs/signoff.csv`` with the base's new figures committed as 7a82e8b;
   then ``signoff run signoff/guillemot.toml --release -j 12 --out
   build/signoff/release_base``, 14:04 to 15:23.
3. Beside it, the ECO's own checks by their make targets:
   ``make THREADS=8 check-spares check-spares-bad``, then
   ``make THREADS=8 check-eco-xor check-eco-xor-bad``; neither redid a stage.

This machine is slower than that of r19 to r22 (r23's record): the base
sign-off took 2 h 53 min, of which DRC 10,435 s (r19: 4,362 s); LVS took
4,423 s.

Base sign-off
-------------

::

   PASS  lock 2 of 2, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, bench 12 of 12, placement 3 of 3, antenna 1 of 1,
         crossings 16 of 16, equiv 6 of 6, coverage 3 of 3, parasitics 3 of 3
   OPEN  electrical   19 of 28 items passed, 768 s
   PASS  slack 63 of 63, corners 15 of 15, exceptions 3 of 3,
         constrained 26 of 26, clocks 27 of 27, sdc 32 of 32, grid 11 of 11,
         gatesim 12 of 12, macros 15 of 15, power 6 of 6, ir 2 of 2,
         routing 6 of 6, mutants 2 of 2, rtl 7 of 7, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 10435 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The verdict and the list of checks equal release 1.0's (r20). Electrical
lists the 16 bond-pad pins of the output nets alone, in every mode and
corner (2.812 ns at slow, 1.834 ns at typical, 1.298 ns at fast), the
pending row; no core pin is over a limit. DRC passes with fill and seal
ring and the kit's extra rules (0 violations; 810 markers inside black
boxes where a bond pad meets its I/O cell, not counted, as in r19). rtl
passes with one of 34,261 compare points on 20,000 random cycles.
Mutants: 90.0% of the draw and 100% of the control set by the main bench
alone; survivors 9 and 15 by every bench, as in r20. Coverage 98.5% of
lines and 97.2% of branches; IR drop 0.55%; power 95.66 mW.

Timing by mode and corner (ns, sign-off's extraction; shift setup is the
worst of register and output paths)::

   mode   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
   func      0.078      3.357      4.065      0.148     0.088     0.052
   shift    13.162     16.842     17.570      0.147     0.088     0.052
   bist      0.078      3.357      4.065      0.148     0.088     0.052

The worst shift setup at slow is the output path ``tap_a_dout[63]`` to
``scan_out[3]`` (13.162 ns); between registers it is 15.79 ns
(``scan_lockup_2_0`` to the SPI shift register's first SCD pin).
``scan_clk`` skew at its port: 1.195 ns at slow against 1.2 ns.

Own checks
----------

Each passed on the design and failed on its bad input, with these lines::

   layout: PASS utilization, pads and spare cells hold their targets
     (utilization 54.2%: 1,474,093 um2 of cells over 2,721,903 um2)
   check-layout-bad: failed as expected (layout: FAIL 15 items out of their targets)
   scan shift: PASS (build/guillemot/6_final.v) 8 chains of 1290, 1290, 1290, 1290, 1290, 1290, 1290, 1289 flops, 6 lockup latches, 2580 cycles
   scan shift: FAIL (build/guillemot/checks/scan_cross.v) chains 2, 5 wrong
   four state: PASS (build/guillemot/6_final.v) 16 outputs known from cycle 0 after reset release to cycle 400, 16 reset cycles
   four state: FAIL (build/guillemot/checks/reset_cut.v) 400 unknown output samples from cycle 0 after reset release
   current density: PASS grid current density within 70% of the DC limits
     (worst VSS Metal1 29.5% of the DC limit)
   check-current-bad: failed on every bad file and passed the clean one
   check-gds-bad: failed as expected
   spares: PASS (2 used, 1860 of 1862 left)
   check-spares-bad: failed as expected (spares: FAIL 1 problems)
   eco xor: PASS every difference lies on Metal1 to Metal5, TopMetal1, TopMetal2, their vias and fill
   eco xor: FAIL differences off the wiring layers: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.pin 8/2, pSD.drawing 14/0, NWell.drawing 31/0
   check-eco-xor-bad: failed as expected

The spare and XOR checks ran by their make targets after the make was
stopped; the rest within it. The spares used are those of r23's ECO stage,
``spare_g044_xnor2_0`` and ``spare_g044_inv_0``.

The base release run
--------------------

``--release -j 12``, 14:04 to 15:23 (79 minutes; DRC 4,735 s, LVS
4,428 s)::

   PASS  lock 2 of 2, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, antenna 1 of 1, placement 3 of 3,
         crossings 16 of 16, bench 12 of 12, equiv 6 of 6, parasitics 3 of 3
   FAIL  electrical   19 of 28 items passed, 559 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_scan_out1/pad 2.812 ns (at most 1), ...
           (and the same in func, shift and bist at each corner: 2.812, 1.834, 1.298 ns)
   PASS  slack 63 of 63, corners 15 of 15, coverage 3 of 3, grid 11 of 11,
         exceptions 3 of 3, gatesim 12 of 12, constrained 26 of 26,
         clocks 27 of 27, sdc 32 of 32, macros 15 of 15, power 6 of 6,
         ir 2 of 2, mutants 2 of 2, routing 6 of 6, rtl 7 of 7, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 4735 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL guillemot (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The same as release 1.0's base release run (r20): one bar, electrical, on
the nine slew items of the 16 bond-pad pins that the pending row lists
(``--release`` does not take the pending list); every other check passes.
The record check passes 18 of 18 figures against ``runs/signoff.csv`` of
commit 7a82e8b. Mutants name survivors 4, 9 and 15 of the 30 drawn, as in
r20: mutant 4 is caught only by the extra bench's ``slots`` run, which
``--release`` does not count.


Against release 1.0
-------------------

The before-and-after table that release 1.1 asks for. r19's and r20's
figures are release 1.0's (its databases are no longer on this machine);
r21's, r23's and r24's are release 1.1's. Distances are Manhattan, from
a flop's centre to the core-side pin of its pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - chain heads from their scan-in pins, chains 0 to 7
     - 1,197, 2,203, 3,024, 2,570, 3,487, 3,466, 3,299, 3,669 um
       (r19's database, ``make scan-ends``)
     - 571, 1,324, 1,157, 338, 1,153, 1,277, 2,053, 1,543 um
       (r23's database, ``make scan-ends``)
   * - chain tails from their scan-out pins, chains 0 to 7
     - 733, 736, 386, 500, 722, 630, 418, 396 um
     - 604, 243, 295, 1,162, 714, 630, 421, 311 um
   * - scan links, sum of Manhattan lengths from each driver to its SCD
       pin, at global placement; links over 300 um; longest
     - 268.7 mm; 18; 3,704 um (r21's record, on r19's placement)
     - 254.0 mm; 19; 2,088 um (r21)
   * - scan nets buffered by the closing round
     - 3 (``scan_in4``, ``scan_in5``, ``scan_in7``, 22 repeaters) (r19)
     - none (r23). On the final database each scan-in net runs from its
       pad straight to its first SCD pin; each scan-out net keeps the
       placement stage's drive buffer after its AND gate (two for
       ``scan_out3``), as in release 1.0's flow
   * - shift setup, slow and fast (worst of register and output paths)
     - 13.215 and 18.219 ns (r18, on the database that r19 rebuilt)
     - 13.162 and 17.570 ns (r24)
   * - shift setup between registers, slow
     - 17.309 ns (r19)
     - 15.790 ns (r24)
   * - shift hold, slow and fast
     - 0.129 and 0.050 ns (r18)
     - 0.147 and 0.052 ns (r24)
   * - func and bist: worst setup (slow), worst hold (fast)
     - +0.058 ns, +0.050 ns (r20)
     - +0.078 ns, +0.052 ns (r24)
   * - routed wire
     - 5,081.6 mm (r20)
     - 5,060.1 mm (r24)
   * - utilization
     - 54.2% (r20)
     - 54.2% (r24)
   * - lockup latches
     - 3
     - 6
   * - DRC with fill, seal ring and the kit's extra rules, base
     - passes, 4,362 s (r20)
     - passes, 10,435 s on a slower machine (r24)
   * - antenna, base
     - passes (r20)
     - passes (r24)
   * - closing round
     - 16.4 minutes (r19)
     - 65.1 minutes on the slower machine (r23; 31.9 minutes in r21 on
       r19's machine under load), then the limits stage, 35.8 minutes
   * - ``scan_clk`` skew at its port, slow (limit 1.2 ns)
     - 1.161 ns (r19)
     - 1.195 ns (r24)

Why the chains do not all reach 300 um is in r21's record: the macros on
the east side keep every flop over 300 um from ``scan_in0`` to
``scan_in4`` and ``scan_out7``.

Not yet run on release 1.1's databases
--------------------------------------

The ECO's whole sign-off within ``make signoff`` (stopped, above) and its
``--release`` run. These remain before release 1.1.

The bond-pad pin, tried again
-----------------------------

With signoff 1.6d, ``IO_BOND_u_pad_fe_en_a/pad`` under
``[[timing.macro_pin]]`` in a configuration that includes the base's (not
committed), ``--only electrical -j 3``, its own ``--out``, 10:20 to
10:29::

   ERROR electrical   0 of 1 items passed, 480 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad pin (INSTANCE/PIN)
