r18: make signoff on run r15's database, base sign-off whole
============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
7fe0e22, started at 04:18. The build folders of the base and the ECO were
copied from run r16's clone, which holds run r15's database and the ECO
built on it (runs/r16_make_signoff); the stages' content stamps matched, and
``make build/guillemot/6_final.gds build/guillemot_eco/6_final.gds
build/guillemot_eco/1_synth.v`` redid no stage before the run.

The base sign-off, ``signoff run signoff/guillemot.toml -j 12 --record``,
ran to its end alone, and every own check with its bad input followed.
The ECO's whole sign-off, which make starts next, was stopped at its start
(07:30), because the ECO's one missing check, DRC, was already running in a
run of its own (runs/e04) and the two would not have fitted in memory
beside each other (run r16); make then ran the ECO's own checks. So make
ended with ``signoff-eco: FAIL`` for that stop, and no ECO figures were
recorded.

Base sign-off: its verdict
--------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  bench        12 of 12 items passed, 236 s
   PASS  placement    3 of 3 items passed, 236 s
   PASS  antenna      1 of 1 items passed, 339 s
   PASS  crossings    16 of 16 items passed, 350 s
   PASS  parasitics   3 of 3 items passed, 607 s
   OPEN  electrical   19 of 28 items passed, 610 s
   PASS  slack        63 of 63 items passed, 616 s
   PASS  corners      15 of 15 items passed, 617 s
   PASS  equiv        6 of 6 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  grid         11 of 11 items passed, 895 s
   PASS  exceptions   3 of 3 items passed, 979 s
   PASS  clocks       27 of 27 items passed, 1059 s
   PASS  constrained  26 of 26 items passed, 1060 s
   PASS  sdc          32 of 32 items passed, 1081 s
   PASS  gatesim      12 of 12 items passed, 1600 s
   PASS  macros       15 of 15 items passed, 2036 s
   PASS  power        6 of 6 items passed, 2221 s
   PASS  ir           2 of 2 items passed, 2803 s
   PASS  routing      6 of 6 items passed, 3667 s
   PASS  mutants      2 of 2 items passed, 3958 s
   PASS  rtl          7 of 7 items passed, 4110 s
   PASS  lvs          25 of 25 items passed, 4194 s
   PASS  drc          3 of 3 items passed, 10095 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=65314 die_area_um2=8.964e+06 core_area_um2=4.8731e+06 cell_area_um2=1.4749e+06 wire_length_um=5.0816e+06 power_mw=95.705 period_ns=8.474 setup_slack_ns=0.057915 hold_slack_ns=0.050326 ...
   SIGNOFF OPEN guillemot (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took 2 h 48 min (04:18 to 07:06). DRC, with fill and seal ring and
no waiver, passes on r15's GDS; it was the last check, 2 h 48 min after
the start, its longest job (``extra0``) about 2 h 10 min of that. Electrical
is open on the base's pending row alone: the 16 bond-pad pins of the output
nets, 2.811 ns at slow, 1.834 at typical and 1.298 at fast against 1.0, in
every mode. No core pin is over a limit. ``runs/signoff.csv`` now holds this
run's figures (the base configuration's, from this one run).

Mutants: 90.0% of the draw and 100% of the control set by the main bench
alone; the survivors are mutants 9 and 15 (runs/m04 gives their reasons).
Coverage: 98.5% of lines and 97.2% of branches by the main bench alone. The
rtl check passes; one of its 34,261 compare points (a multiplier bit) rests
on 20,000 random cycles, not on a proof.

Worst slack in ns, read from the timing check's own tables
(``timing/MODE/CORNER/sta.tsv``, every ``slack`` row, so port paths count),
equal to run r16's on the same database:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Setup at typical
     - Setup at fast
     - Hold at slow
     - Hold at typical
     - Hold at fast
   * - func
     - 0.058
     - 3.340
     - 5.187
     - 0.129
     - 0.084
     - 0.050
   * - shift
     - 13.215
     - 16.845
     - 18.219
     - 0.129
     - 0.084
     - 0.050
   * - bist
     - 0.058
     - 3.340
     - 5.187
     - 0.129
     - 0.084
     - 0.050

Own checks, within make signoff
-------------------------------

Each passed on the design, and each failed on its bad input::

   layout: PASS utilization, pads and spare cells hold their targets
     (utilization 54.2%: 1,474,928 um2 of cells over 2,721,903 um2;
      1,862 spare cells in 133 groups, 1.98%; farthest free row point 165.3 um)
   check-layout-bad: failed as expected (15 items out of their targets)
   scan shift: PASS 8 chains of 1290, 1290, 1290, 1290, 1290, 1290, 1290, 1289 flops, 3 lockup latches
   four state: PASS 16 outputs known from cycle 0 after reset release
   check-sim-bad: both checks failed as expected
   current density: PASS (worst 36.4% of the DC limit, VDD Metal1)
   check-current-bad: failed on every bad file and passed the clean one
   check-gds-bad: failed as expected
   spares: 2 used, 1860 of 1862 left; spares: PASS
   eco xor: PASS every difference lies on Metal1 to Metal5, TopMetal1, TopMetal2, their vias and fill
   check-spares-bad and check-eco-xor-bad: failed as expected

The sign-off limitation, tried again
------------------------------------

With signoff 1.6d, the version of the earlier tries, a copy of the base
configuration with ``IO_BOND_u_pad_fe_en_a/pad`` added under
``[[timing.macro_pin]]`` was run with ``--only electrical -j 4`` on the same
database after the base run::

   ERROR electrical   0 of 1 items passed, 452 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad pin (INSTANCE/PIN)

The two pending rows stay, and the layout check's board-side item stands in
(every output net holds only its pad's outside pin and one bond pad).

Memory
------

Two attempts to run the ECO's DRC beside this run (runs/e04) were stopped
by a watchdog at 1 GB of free memory, at 05:03 and 06:05, with the base
sign-off process at 13.7 GB and its DRC jobs beside it. The base run lost
nothing. The third attempt, started once the base run's DRC had fewer jobs
left, ran on.
