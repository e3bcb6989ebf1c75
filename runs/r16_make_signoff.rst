r16: make signoff on run r15's database, killed for want of memory
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
4b34c9c, started at 23:26. The build folder was copied from run r15's clone
(commit 4c627e5), whose flow, RTL, bench, constraints and ECO files equal
those of 4b34c9c; the base stages' content stamps matched, so make redid no
stage of the flow. The ECO stages had no stamps in r15's folder; after the
patched sources were compared with a fresh patch of this checkout (equal),
their stamps were written and their outputs dated after them, so make redid
no ECO stage either.

Commit 4b34c9c runs the ECO's sign-off beside the base one at 7 cores each,
because each of them spends about three hours in one DRC job on one core.

What happened
-------------

Both sign-off processes were killed by the kernel for want of memory, the
ECO's at 00:25 and the base's at 01:09::

   Out of memory: Killed process 1020 (python3) total-vm:19166968kB, anon-rss:14233028kB
   Out of memory: Killed process 1021 (python3) total-vm:17853568kB, anon-rss:12926140kB

Each sign-off process had grown to 13 to 14 GB. At 00:25 the two DRCs had
just started (two ``extra0`` jobs at 5.7 GB each and a further job at
2.7 GB), and beside them ran the hand-off views of run n02 and two Verilator
builds of the netlist runs (about 1.4 GB each). The 48 GB of the machine do
not hold two whole sign-off runs. The make target now runs them one after
the other again; the ECO's stage stamps and the spare map's rule stay.

The checks that had ended before the kill printed their results, and make
went on with the project's own checks, which ran to their end.

Base sign-off, ``signoff/guillemot.toml``, -j 7
-----------------------------------------------

Passed before the kill (seconds from the start of the run)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  placement    3 of 3 items passed, 355 s
   PASS  antenna      1 of 1 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 917 s
   PASS  parasitics   3 of 3 items passed, 2000 s
   OPEN  electrical   19 of 28 items passed, 2243 s
   PASS  slack        63 of 63 items passed, 2259 s
   PASS  corners      15 of 15 items passed, 2312 s
   PASS  crossings    16 of 16 items passed, 2512 s
   PASS  grid         11 of 11 items passed, 2512 s
   PASS  coverage     3 of 3 items passed, 2512 s
   PASS  bench        12 of 12 items passed, 2516 s
   PASS  exceptions   3 of 3 items passed, 3019 s
   PASS  constrained  26 of 26 items passed, 3021 s
   PASS  clocks       27 of 27 items passed, 3021 s
   PASS  sdc          32 of 32 items passed, 3022 s
   PASS  power        6 of 6 items passed, 3429 s
   PASS  gatesim      12 of 12 items passed, 3507 s
   PASS  macros       15 of 15 items passed, 4300 s
   PASS  ir           2 of 2 items passed, 4305 s
   PASS  lvs          25 of 25 items passed, 5351 s

Electrical is open on the pending row of the 16 bond-pad pins alone (2.811 ns
at slow, 1.834 at typical, 1.298 at fast, in every mode). Coverage: 98.5% of
lines and 97.2% of branches by the main bench alone. LVS passes on r15's GDS.
Not ended: drc, routing, mutants and rtl; no report.json and no record were
written, so ``runs/signoff.csv`` still holds r14's figures.

The pending row was tried again with signoff 1.6d on the same database: a
copy of the configuration with ``IO_BOND_u_pad_fe_en_a/pad`` added under
``[[timing.macro_pin]]`` passes ``signoff validate`` and the design check,
and ``--only electrical`` stops after 502 s with::

   ERROR electrical   0 of 1 items passed, 502 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad pin (INSTANCE/PIN)

so the row stays, with the layout check's board-side item standing in.

Worst slack read from the timing check's own tables (``timing/MODE/CORNER/
sta.tsv``, the ``slack`` rows), in ns:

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

The worst setup endpoint is ``u_core.hist_dout[133]`` (a memory read), the
worst hold pins are memory BIST address pins. The IR check's logs give a
worst drop of 0.47% on VDD and 6.6 mV (0.55%) on VSS against 1.6%.

ECO sign-off, ``signoff/guillemot_eco.toml``, -j 7
--------------------------------------------------

Passed before the kill: lock, design, size, structure, placement, antenna,
bench (the patched bench, 12 of 12), crossings, frozen (10 of 10), equiv,
parasitics, slack (63 of 63), corners, grid, coverage, exceptions,
constrained, clocks and sdc; electrical open on the ECO's pending row of the
same 16 bond-pad pins. Not ended: gatesim, mutants, rtl, macros, power, ir,
routing, drc and lvs.

Own checks
----------

Make ran each own check after the base sign-off had been killed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - ``layout: PASS``: utilization 54.2% (1,474,928 um2 over 2,721,903),
       16 pads a side, 16 output nets with only their pad and bond pad,
       1,862 spares in 133 groups (1.98%), farthest row point 165.3 um
   * - ``check-layout-bad``
     - fails as it must
   * - ``check-scan``
     - ``scan shift: PASS``, 8 chains of 1,290 (seven) and 1,289 flops,
       3 lockup latches
   * - ``check-four-state``
     - ``four state: PASS``, 16 outputs known from cycle 0 after reset
   * - ``check-sim-bad``
     - both fail as they must (two crossed chains; a cut reset)
   * - ``check-current``
     - ``current density: PASS``, worst 36.4% of the DC limit (VDD Metal1)
       and 29.1% (VSS Metal1), from this run's IR segment currents
   * - ``check-current-bad``, ``check-gds-bad``
     - fail as they must on every bad input, and the clean file passes
   * - ``check-spares``
     - ``spares: 2 used, 1860 of 1862 left``, ``spares: PASS`` (group g044)
   * - ``check-spares-bad``
     - ``spares: FAIL 1 problems``
   * - ``check-eco-xor``
     - ``eco xor: PASS every difference lies on Metal1 to Metal5, TopMetal1,
       TopMetal2, their vias and fill``
   * - ``check-eco-xor-bad``
     - ``eco xor: FAIL differences off the wiring layers`` (one cell moved)

Make ended at 01:49, after 2 h 23 min, with ``make: *** [Makefile:197:
signoff] Error 1`` from the two killed sign-off runs; every own check passed
and failed on its bad input.

What followed
-------------

The checks that had not ended were started again one configuration at a
time, without DRC, whose longest job takes over three hours and could not
end before the work stopped: the base's routing check as run r16c, and the
ECO's remaining checks as the second part of run e03 (runs/e03_eco_signoff).

r16c, ``signoff run signoff/guillemot.toml --only routing -j 4 --out
build/signoff/guillemot_r16c`` from 01:42, beside e03's second part and
the netlist runs of n02::

   PASS  routing      6 of 6 items passed, 3293 s
   figures: wire_length_um=5.0816e+06

DRC of r15's GDS and of the ECO's GDS were started at 01:21 as two runs of
``--only drc`` and stopped at 01:42, before their DRC jobs had begun, so
that the runs above could end. They, and the base's mutants and rtl checks
on this database, stay to be run. The mutants check reads only the RTL and
the bench, which are those of run r14 (90.0% and 100%); the rtl check passed
on this database in run r15.
