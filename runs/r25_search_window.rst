r25: search window fix, rebuilt from synthesis, and sign-off of both configurations
==================================================================================

Cause
-----

The search sequencer addressed each row of a hypothesis set by its ring
place in the 32-slot history and checked only the mask of slots written
since the band's reset. The write of slot ``t + 9`` replaces slot
``t - 23``, so a set that outlived eight slots summed later slots in its
last patterns. With one frame a slot this happens above about 157 patterns
at 8 lanes. The bench case ``long_set`` (run ``sets``) shows it on the RTL
of commit b462074::

   BENCH FAIL EVENTS after traffic reads 0x00000101, expected 0x00000001 under mask 0xffffffff
   BENCH FAIL SEARCH_HYPS after traffic reads 78080 (305 patterns), expected 47616 to 47616 with 8 lanes
   BENCH FAIL SEARCH_CYCLES after traffic reads 236266, expected 143360 to 143570 with 8 lanes
   BENCH FAIL IRQ_STATUS after traffic reads 0x00000002, expected 0x00000000 under mask 0x00000017
   BENCH FAIL 4 errors in run sets

The false hit is pattern 219, whose first three hops lie only in slots 32
to 34, which the old sequencer read in place of slots 0 to 2. It came long
after its second replica had started and was dropped and counted.

Fix
---

The sequencer counts the slot ends of its set's band from the set's own
and, at the eighth, ends the set with the pattern in progress. The first
write of slot ``t + 9`` comes with the bins of its last frame, at least a
frame (15,104 cycles) after slot end ``t + 8``, and a pattern takes 768
cycles at 8 lanes. A slot end of a band whose ``BAND_EN`` is clear now
removes that band's waiting set, so no set is taken after its band's next
slot end. The interface manual, section Search, states both rules and what
``SEARCH_HYPS``, ``SEARCH_CYCLES`` and ``EVENTS`` count for a cut set. The
reference model follows the manual, and ``long_set`` passes on the fixed
RTL (``SEARCH_HYPS`` 47,616, that is 186 patterns, ``SEARCH_CYCLES``
143,476 at 8 lanes).

A mutant check of the base sign-off below left the sequencer's band choice
for the count uncaught (mutant 109: every set counting band A's slot
ends). The case ``long_set_b``, played in the same run, searches a long
set on band B alone, with ``PATTERNS`` 420 and no band A samples. With the
mutant built by hand from the sign-off's mutant bench it fails::

   BENCH FAIL SEARCH_HYPS after traffic reads 49152 (192 patterns), expected 40704 to 40960 with 8 lanes
   BENCH FAIL SEARCH_CYCLES after traffic reads 148659, expected 122368 to 123157 with 8 lanes

and it passes without it (160 patterns). The base's mutant check has not
been run again with the case. The ECO's sign-off below ran with it and
caught the same mutant (numbered 110 there) by run ``sets``.

Flow
----

A new machine, with OpenROAD 26Q2 and Yosys 0.69. ``make THREADS=8 gds
eco`` in a checkout of commit 085a54c (the fix and the power window, with
the bench of the fix not yet merged), from an empty build folder, from
01:50 on. Every stage up to the closing round ran as before:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global placement
     - 2 minutes
     - 65,169 cells after synthesis (the size check's count)
   * - detailed placement, clock tree, global route
     - 16 minutes
     - after the tree's repair setup +0.023 ns, hold +0.042 ns
   * - detailed route
     - 61 minutes
     - 0 violations, two antenna rounds, 0 antenna violations
   * - closing round
     - 30.8 minutes
     - setup +0.104 ns, hold from -0.087 to +0.050 ns, 347 nets routed
       again, no violation or antenna fault

The limits stage then stopped the flow, as it should, with eight core pins
on two nets over the slew limit after its repair::

   closed: setup WNS 0.047 ns, TNS 0.000 ns, hold WNS 0.048 ns, TNS 0.000 ns
   core pins over a limit: 8
     _078953_/Y 1.10 (limit 1.00) at slow
     ...
     _079269_/Y 1.10 (limit 1.00) at slow
   repaired, extracted: setup WNS 0.041 ns, TNS 0.000 ns, hold WNS 0.043 ns, TNS 0.000 ns
   core pins over a limit: 8

Both nets had been detoured by the router: ``_029249_`` (a ``nand2_2``
driving five loads, 0.211 pF of wire) and ``_029444_`` (a ``nor2_2``
driving one load 284 um away, 0.168 pF). OpenROAD 26Q2's
``repair_design`` prints ``EST-0027 no estimated parasitics. Using wire
load models`` in this stage and did not see them. The stage now gives the
driver of each net over a limit on the extraction one ``sg13g2_buf_4``
beside its pin before ``repair_design`` (commit b2cccd2). Rerun from the
limits stage (04:21 to 04:53)::

   repaired, extracted: setup WNS 0.044 ns, TNS 0.000 ns, hold WNS 0.048 ns, TNS 0.000 ns
   core pins over a limit: 0

The stage keyed the nets that it had buffered by name, and the first
buffer renames the driver's net, so each driver got two buffers in series
(``limits_buf_1`` to ``limits_buf_4``). The worst paths through the two
drivers had 2.0 and 2.8 ns of setup slack before the buffers. This is left
as it is in the database and in the script, and listed in the release
notes. The metal-only ECO then used ``spare_g068_xnor2_0`` and
``spare_g068_inv_0`` (extracted setup +0.044 ns, hold +0.048 ns). Flow to
both GDS: 3 h 31 min with the first limits stage.

Two ``make`` calls for own checks and views were started with another
``THREADS`` than the build's, so make began to redo global placement at
that count. Both were stopped. The second had written ``4_1_global.odb``
(and its log and report); global placement was run again at 8 threads (the
same file size, the same scan chain map) and the stamps of the two
placement stages were set back, after which ``make THREADS=8 gds eco``
redid nothing. The final database is the one that the views name (SHA-256
``ac8885a8...``), written before either call. The log of the first global
placement is lost.

Base sign-off
-------------

``signoff run signoff/guillemot.toml -j 12 --record`` on commit c48364a
(the views committed), 05:28 to 07:00, with the own checks beside it::

   PASS  lock 2 of 2, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, equiv 6 of 6, bench 13 of 13, placement 3 of 3,
         antenna 1 of 1, crossings 16 of 16, coverage 3 of 3, parasitics 3 of 3
   OPEN  electrical   19 of 28 items passed, 437 s
   PASS  corners 15 of 15, slack 63 of 63, exceptions 3 of 3,
         constrained 26 of 26, clocks 27 of 27, sdc 32 of 32, grid 11 of 11,
         power 6 of 6, gatesim 14 of 14, macros 15 of 15, ir 2 of 2,
         routing 6 of 6, rtl 6 of 6, mutants 2 of 2, lvs 25 of 25
   PASS  drc          3 of 3 items passed, 5446 s
   SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

Electrical lists only the 16 bond-pad pins (2.812, 1.834 and 1.298 ns), the
pending row. rtl proves all 10,421 registers and 8 outputs, with no compare
point left to random cycles (r24: one of 34,261). Mutants: 90.0% of the
draw and 95.0% of the control set by the main bench, survivors 9 and 15 and
109. Coverage 98.5% of lines and 97.3% of branches.

Timing by mode and corner (ns, sign-off's extraction)::

   mode   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
   func      0.044      3.309      4.075      0.112     0.084     0.048
   shift    13.365     16.966     17.608      0.112     0.054     0.027
   bist      0.044      3.309      4.075      0.112     0.084     0.048

Shift setup at slow is 13.365 ns on the output path to ``fe_en_a`` and
15.852 ns between registers. ``scan_clk`` skew at its port is 0.936 ns
against 1.2 ns (r24: 1.195 ns). The worst func setup path ends in the
search sequencer's ``slot_index``.

ECO sign-off
------------

``make THREADS=8 signoff-eco SIGNOFF_FLAGS=--record`` on the same build,
with the bench of commit d92e07d (``long_set_b`` included), 07:00 to
08:16::

   PASS  lock 1 of 1, rebuilt 9 of 9, design 14 of 14, size 2 of 2,
         structure 7 of 7, frozen 10 of 10, bench 13 of 13, equiv 6 of 6,
         crossings 16 of 16, coverage 3 of 3, gatesim 14 of 14, slack 63 of 63,
         power 6 of 6, ir 2 of 2, mutants 2 of 2, rtl 7 of 7, lvs 25 of 25
   OPEN  electrical   19 of 28 items passed
   PASS  drc          3 of 3 items passed, 4504 s
   SIGNOFF OPEN guillemot_eco (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

Electrical lists the same 16 bond-pad pins alone. Setup +0.044 ns at slow,
hold +0.026 ns at fast (shift; func +0.048 ns); shift setup at slow
12.858 ns. Mutants: 90.0% of the draw and 100% of the control set by the
main bench. rtl passes with one of 34,270 compare points
(``u_chan_a.u_multiplier.lower[23]``) on 20,000 random cycles, which the
base proved. The current-density check on the ECO's IR results passes
(26.3% at worst, VDD Metal1).

Power at the sustained workload
-------------------------------

Both configurations now name the bench's window, ``power_window_start_ns``
to ``power_window_end_ns`` (6,637,663 to 6,676,920 ns of the ``workload``
run, 39.3 us inside a search set with eight trackers in use). Activity is
annotated on 100% of 297,068 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - whole run (r24, r23's database)
     - window (r25)
   * - power at typical
     - 95.66 mW
     - 107.29 mW (clock 38.2, macros 9.4, leakage 0.09), the ECO the same
   * - IR drop, VDD and VSS, against 1.6%
     - 0.55% at worst
     - 0.52% and 0.55%
   * - current density, worst of the DC limit
     - 29.5% (VSS Metal1)
     - 26.3% (VDD Metal1)

The whole-run figure was not measured on r25's database, so the two
columns differ by the database as well as by the window. Current density
comes from the project's own check on the sign-off's IR results.

Own checks
----------

Each passed and failed on its bad input::

   layout: PASS utilization, pads and spare cells hold their targets (54.2%)
   check-layout-bad: failed as expected (layout: FAIL 15 items out of their targets)
   scan shift: PASS 8 chains of 1291, 1291, 1290, 1291, 1290, 1290, 1290, 1290 flops, 5 lockup latches, 2582 cycles
   scan shift: FAIL (scan_cross.v) chains 2, 5 wrong
   four state: PASS 16 outputs known from cycle 0 after reset release to cycle 400
   four state: FAIL (reset_cut.v) 400 unknown output samples
   current density: PASS grid current density within 70% of the DC limits
   check-current-bad: failed on every bad file and passed the clean one
   check-gds-bad: failed as expected
   spares: PASS (2 used, 1860 of 1862 left)
   check-spares-bad: failed as expected
   eco xor: PASS; check-eco-xor-bad: failed as expected

Scan chain ends (``make scan-ends``): heads 318 to 2,083 um from their
scan-in pads (sum 9.6 mm; r23: 338 to 2,053, sum 9.4 mm), tails 115 to
2,108 um (r23: 243 to 1,162 um; chain 3's tail is the far one).

The bond-pad pin under ``[[timing.macro_pin]]`` was tried again with
signoff 1.6d (electrical group alone): refused, "IO_BOND_u_pad_fe_en_a/pad
matches no macro or pad pin".
