m04: the memory BIST fail path
==============================

Mutant 3 (``rtl/mbist.sv:132``) holds bit 0 of the BIST fail flags low
when the sequencer leaves its drain state, so ``u_tap_a``'s fail flag is
lost. It survived every run before m04 because the kit's SRAM model never
fails a march, and the bench may not reach inside the chip. No run checked
the fail path at all: ``MBIST_STATUS`` bits 1 and 16 to 28, ``STATUS`` bit 4
and the order of the memory table were never seen set.

Fix
---

The sign-off simulations now take the memories from ``tb/sram_models.sv``,
named under ``[[macro]]`` in both sign-off configurations. Each model wraps
the kit's functional core model unchanged and can hold one read bit of one
named macro at 1 (``+stuck_memory=u_tap_a +stuck_bit=37``). Without those
arguments the read data pass through unchanged. The main bench has a sixth
run, ``memory_fault``, which starts a memory test with that fault and checks
over SPI that ``MBIST_STATUS`` reads 0 while the test runs and then exactly
0x00010003 (done, fail, and the flag of the first macro in the table),
that ``STATUS`` reads bits 3 and 4, and that ``IRQ_STATUS`` bit 3 and the
``irq`` pin are set and clear when written. The run takes under half a
second of simulation.

Mutant 3's last run (``fifo``) was rebuilt with the new models and bench.
The new run fails on the mutant and passes without it::

   BENCH FAIL MBIST_STATUS with u_tap_a stuck reads 0x00000001, expected
   0x00010003 under mask 0x1fff0003 at 61803.3 ns
   BENCH FAIL 8 errors in run memory_fault

The ``fifo`` run alone still passes the mutant.

Mutation check
--------------

``signoff run signoff/guillemot.toml --only
lock,design,bench,coverage,mutants -j 6`` on a clean checkout of 945fcbf,
beside the 8-thread routing of r13, took 34 minutes::

   PASS  bench        12 of 12 items passed, 412 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 446 s
           note: lines: 98.5% by the design's own bench alone, which is what binds at a release
           note: branches: 97.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1975 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - m03 (bb5ba24)
     - m04 (945fcbf)
   * - bench runs, time
     - 5, 54 s
     - 6, 43 s
   * - lines, branches
     - 98.4%, 97.1%
     - 98.5%, 97.2%
   * - mutants, all and control
     - 86.7%, 100%
     - 90.0%, 100%
   * - survivors
     - 3, 9, 15
     - 9, 15

Survivors left
--------------

Mutant 15 (``host_fifo.sv:54``) drops the ``!clear`` term from the FIFO's
drop condition. ``clear`` is the memory test's start, which also takes
``CTRL.RUN``'s datapath reset, and that reset holds the decoder idle, so no
record is offered in a cycle where ``clear`` is high. A one-step SAT proof
in Yosys on the flattened core (macros cut out, free register state) found
no input that offers a record with ``clear`` high while ``test_mode`` is
low, and found one with ``test_mode`` high, where the bypassed reset
synchronizers leave the datapath running. The term is redundant in
functional use, and the interface manual gives the FIFO no behaviour in
test mode, so no bench run can tell the mutant apart.

Mutant 9 (``search.sv:221``) loses the reset of the search's stage valid
bits. The datapath reset also clears the band enables, and the first clock
after it clears every stage, so the mutant shows for one cycle only, as one
extra count in ``SEARCH_CYCLES`` or one cycle of ``STATUS`` bit 1. The
specification gives ``SEARCH_CYCLES`` only for whole sets, and a register
write takes effect within 100 ns, so the bench cannot place a reset on that
cycle.

Left unchecked
--------------

Only ``u_tap_a`` is faulted, so the position of the other twelve flags in
``MBIST_STATUS`` is not checked; one run a macro would exceed the bench's
twelve runs. The memory BIST run on the final netlist (``make
netlist-runs``) holds a read bit of ``u_hist2`` low with its own harness,
which checks that macro's flag.
