e03: sign-off of the ECO database of run e02, in two parts
==========================================================

The ECO database and GDS of run e02 (band B's gain step in Gray code on two
spares of group g044, on run r15's final database), signed off with
``signoff/guillemot_eco.toml`` from checkout 4b34c9c, whose ECO scripts and
patches equal those of e02.

First part: within run r16
--------------------------

``make signoff`` ran the ECO's sign-off beside the base one (-j 7). It was
killed for want of memory at 00:25 (runs/r16_make_signoff). Before that::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  placement    3 of 3 items passed, 342 s
   PASS  antenna      1 of 1 items passed, 630 s
   PASS  bench        12 of 12 items passed, 886 s
   PASS  crossings    16 of 16 items passed, 1095 s
   PASS  frozen       10 of 10 items passed, 1113 s
   PASS  equiv        6 of 6 items passed, 1366 s
   PASS  parasitics   3 of 3 items passed, 2483 s
   OPEN  electrical   19 of 28 items passed, 2494 s
   PASS  slack        63 of 63 items passed, 2534 s
   PASS  corners      15 of 15 items passed, 2659 s
   PASS  grid         11 of 11 items passed, 2660 s
   PASS  coverage     3 of 3 items passed, 2861 s
   PASS  exceptions   3 of 3 items passed, 2958 s
   PASS  constrained  26 of 26 items passed, 2959 s
   PASS  clocks       27 of 27 items passed, 2960 s
   PASS  sdc          32 of 32 items passed, 2960 s

The bench is the patched one, with the new pin decode of ``fe_gain_b``;
equiv proves the ECO netlist equal to the patched RTL; frozen holds the base
placement and every layer below Metal1 and above Metal5. Electrical is open
on the ECO's pending row alone: the same 16 bond-pad pins as the base (2.811
ns at slow). The ECO's own checks (spares, XOR, each with its bad input)
passed within r16.

Second part
-----------

``signoff run signoff/guillemot_eco.toml -D eco_dir=build/guillemot_eco -D
base_dir=build/guillemot --only gatesim,macros,power,ir,lvs,routing -j 7``,
started at 01:42 beside the base's routing check (r16c) and the netlist runs
of n02::

   PASS  macros       15 of 15 items passed, 2394 s
   PASS  power        6 of 6 items passed, 2720 s
   PASS  gatesim      12 of 12 items passed, 2761 s
   PASS  ir           2 of 2 items passed, 3311 s
   PASS  routing      6 of 6 items passed, 4231 s
   PASS  lvs          25 of 25 items passed, 4632 s
   figures: wire_length_um=5.0818e+06 power_mw=95.705
   SIGNOFF PARTIAL guillemot_eco (not signed off): 6 passed; ...

LVS passes on the ECO's GDS, and gatesim passes the patched bench on the
ECO's synthesized and final netlists. The routing check counts 5.0818 m of wire
against the base's 5.0816 m (run r16c).

Not run on the ECO: drc, whose longest job takes over three hours (a run of
``--only drc`` was started at 01:21 and stopped at 01:42, before its DRC jobs
had begun), mutants (on the patched RTL) and rtl. The ECO bench is seen to
fail on the base netlist (run n02), so its runs on the ECO netlist judge the
change.
