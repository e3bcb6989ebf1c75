e02: the metal-only ECO on run r15's final database
====================================================

The late change of record e01 (band B's gain step in Gray code), built by
``make eco THREADS=8`` on the final database of run r15 (commit 4c627e5)
in r15's clone, beside r15's sign-off run and r14's DRC. Its scripts, RTL
patch and bench patch are those of e01.

Spares and routing
------------------

From the ECO stage's log::

   candidate g044: 121.9 um to the three pins
   candidate g045: 357.8 um to the three pins
   candidate g038: 390.2 um to the three pins
   spares used: spare_g044_xnor2_0 spare_g044_inv_0 (group g044)
   nets routed again: core_fe_gain_b\[0\], eco_fe_gain_b0_n, core_fe_gain_b\[1\], spare_g044_lo_1, eco_fe_gain_b0

The router's pin access took 10 minutes and its first two passes 21 and 20
minutes (69 and 56 violations, all repaired in the next two passes); the
stage took 53 minutes and the GDS 13. The flow's extraction of the ECO
database gives setup WNS +0.058 ns and hold WNS +0.050 ns, as on the base;
the router and antenna reports are empty.

Checks
------

The project's checks ran with the commands of their make targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-spares``
     - ``spares: 2 used, 1860 of 1862 left``, ``spares: PASS``; group g044
       keeps 12 of 14, every other group 14 of 14; ``load moved:
       wire18718/A to spare_g044_inv_0/Y``
   * - ``check-spares-bad`` (``spare_g000_nand2_0`` input A floating)
     - ``spares: FAIL 1 problems``
   * - ``check-eco-xor``
     - 12 layers differ (Metal1 to Metal5 drawing, Via1 to Via4, fill on
       Metal2 to Metal4), ``eco xor: PASS``
   * - ``check-eco-xor-bad`` (one cell moved)
     - ``eco xor: FAIL differences off the wiring layers: Activ.drawing
       1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.pin 8/2,
       pSD.drawing 14/0, NWell.drawing 31/0``

Sign-off of the ECO configuration, ``signoff run signoff/guillemot_eco.toml
-D eco_dir=build/guillemot_eco -D base_dir=build/guillemot -j 4 --only
lock,design,bench,frozen,equiv,gatesim,routing,antenna,slack,electrical,placement``:
lock, design, equiv, placement, bench (the patched bench), antenna, frozen
and slack passed; electrical failed on the same 16 bond-pad pins as the
base (2.811 ns at slow), now under a pending row of their own; gatesim and
routing were stopped unfinished at 21:51. DRC and LVS of the ECO GDS were
not run.
