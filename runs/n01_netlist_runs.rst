n01: testbench and memory BIST on the r10 netlist
=================================================

The main testbench and the memory BIST were run on the final netlist of run
r10 (``6_final.v``, commit 7023d3a, written from the routed database) by
``checks/netlist_runs.py``. The simulator is Verilator 5.046. The cells are
modelled from the kit's typical Liberty (each output from its ``function``,
each flop and latch from its ``ff`` or ``latch`` group, without delays), and
the memories use the kit's ``FUNCTIONAL`` model. The bench, its cases and
``design.json`` were taken from commit 7023d3a, the commit of the netlist.
The views of the same database were written and checked as well (last
section).

.. code-block:: sh

   N=r10/6_final.v
   SRC=checkout-of-7023d3a
   python3 checks/netlist_runs.py bench --netlist $N --source $SRC --threads 4
   python3 checks/netlist_runs.py mbist --netlist $N --source $SRC --threads 3
   python3 checks/netlist_runs.py mbist --inject --netlist $N --source $SRC --threads 3
   python3 checks/netlist_runs.py mbist --inject --expect none --start ones --netlist $N --source $SRC
   python3 checks/netlist_runs.py mbist --expect u_hist2 --start ones --netlist $N --source $SRC

Each run starts once from all ones and once from random values (seed 1),
flops and memory words alike. A bench run passes when its last bench line
is ``BENCH PASS``, no ``BENCH FAIL``, ``%Error`` or failed assertion was
printed, and it reached ``$finish`` with exit status 0.

Main testbench
--------------

Every run of the main bench (``design.json``, at ``+period_ns=8.474``)
passed from both starts. The workload run gives the same search throughput as
on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - From ones
     - From random (seed 1)
   * - ``test=workload``
     - pass, 1,894 s
     - pass, 1,932 s
   * - ``test=spi``
     - pass, 104 s
     - pass, 108 s
   * - ``test=reset``
     - pass, 134 s
     - pass, 149 s
   * - ``test=fullscale``
     - pass, 497 s
     - pass, 568 s
   * - ``test=frames``
     - pass, 426 s
     - pass, 475 s

::

   test=workload from ones   pass   1894 s  BENCH PASS  (hypotheses_per_kcycle 332.3
     power_window_end_ns 6676919.5 power_window_start_ns 6637663.3)
   netlist bench: PASS (r10/6_final.v) 10 runs; 2465 s

The simulation runs at 6 to 7 us of chip time a second. The ten runs took
2,067 s on four threads, after a build of 398 s.

The bench fails on the netlist when it should. The workload run with the
stuck bit of the memory BIST section held (``--run +test=workload --start
ones --inject``) failed with four errors, all at the memory test::

   BENCH FAIL MBIST_STATUS after the test reads 0x01000003, expected 0x00000001
     under mask 0x1fff0003 at 828323.3 ns
   BENCH FAIL STATUS after a passing test reads 0x00000019, expected 0x00000009
     under mask 0x0000001f at 830873.3 ns
   netlist bench: FAIL (r10/6_final.v) 1 of 1 runs failed; 1940 s

Its packet checks and throughput (332.3) still passed: bit 17 of a history
word is bit 1 of one bin's log energy, and it moved no decision in this
workload. Only the memory test sees such a fault.

Memory BIST
-----------

``checks/mbist_tb.sv`` resets the chip, reads ``ID``, sets ``MBIST_CTRL.START``
over SPI, polls ``MBIST_STATUS`` every 5 us, and checks the done bit, the fail
bit, all thirteen flags against the expected set, ``STATUS`` bits 4 and 3,
``IRQ_STATUS`` bit 3 and ``irq``. With ``--inject`` a module bound into the
bench forces read-data bit 17 of ``u_hist2`` to 0 from time zero, and the
expected set is then ``u_hist2`` alone (flag bit 24).

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - ``MBIST_STATUS``
     - Result
   * - no fault, no flag expected
     - ones, random
     - 0x00000001
     - pass
   * - ``u_hist2`` bit 17 at 0, its flag expected
     - ones, random
     - 0x01000003
     - pass
   * - ``u_hist2`` bit 17 at 0, no flag expected
     - ones
     - 0x01000003
     - fails as it must: ``BENCH FAIL MBIST_STATUS fail bit is 1``
   * - no fault, ``u_hist2`` flag expected
     - ones
     - 0x00000001
     - fails as it must: ``BENCH FAIL MBIST_STATUS fail bit is 0``

The status read after the seventh poll showed the test done, 50.1 us after
the start was written. The memory BIST image took 620 s to build on three
threads, and each run 8 to 11 s.

``make -f flow/views.mk netlist-runs-bad BUILD_DIR=r10 THREADS=2`` ran both
failing cases through the make fragment and ended with
``netlist-runs-bad: failed as expected``. The target ``netlist-runs`` was not
run through make: its commands ran directly, as above, with the bench of
commit 7023d3a, because the working tree's bench has changed since.

A clear active from time zero
-----------------------------

The first memory BIST runs passed from all ones and failed from the random
start, before the test began::

   without stuck bit, expecting flags 0000, from random:1: FAIL 8 s
     BENCH FAIL spi_miso is 1 before edge 0 of a  read frame to 0x00 at 275.6 ns

``spi_miso`` is the top bit of the SCK-domain shifter, whose clear is
active while ``spi_cs_n`` is high. In the bench that clear is low from time
zero and SCK never toggles before the first frame. The cell models react to
the falling edge of a clear, and a clear that starts low has no such edge, so
from some random starts the shifter kept a 1 until the frame. On silicon the
clear holds the flop at 0. The check now builds with Verilator's
``--x-initial-edge``, under which a signal's first value counts as an edge,
and every run was repeated on the rebuilt images.

.. list-table::
   :header-rows: 1

   * - Run
     - Without ``--x-initial-edge``
     - With it
   * - memory BIST, no fault, from ones
     - pass
     - pass
   * - memory BIST, no fault, from random (seed 1)
     - fail (``spi_miso`` high before the first frame)
     - pass
   * - memory BIST, stuck bit, from ones and random
     - pass from ones, the same failure from random
     - pass
   * - main bench, five runs from ones
     - pass (workload 332.3 hypotheses per 1,000 cycles)
     - pass (the same figure)

Views of the same database
--------------------------

``make -f flow/views.mk views BUILD_DIR=r10 THREADS=1`` wrote every view of
the integration notes from the r10 database, and ``flow/views_check.py``
passed them: 44 signal and 4 supply ports in each timing model, 32 delay
arcs falling from slow to typical to fast, and the SPEF capacitance units at
1.12, 1 and 0.88 pF. The netlists and LEF equal those of the final stage
byte for byte, and the typical SPEF equals ``6_final.spef`` but for its date.
The timing sessions read these slacks in mode func. Setup at slow and hold
at fast agree with run r10's figures (-0.0008 and -0.005 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.001
     - 0.157
   * - typical
     - 3.303
     - 0.066
   * - fast
     - 5.157
     - -0.005

A fast model written in a session with the slow and fast corners loaded
(``write_timing_model -scene fast``) came out with the slow corner's
voltage and temperature and delays near the slow ones, so each model is now
written in a session of its own corner. With that model in place of the
fast one the views check fails: ``views: FAIL 16 delays do not fall from
slow to fast``.

.. list-table:: Clock to output at 1 pF (ns)
   :header-rows: 1

   * - Model
     - ``spi_miso`` rise
     - ``irq`` rise
   * - slow
     - 5.293
     - 7.008
   * - typical
     - 3.194
     - 4.326
   * - fast, own session
     - 2.170
     - 2.978
   * - fast, slow corner loaded too
     - 5.177
     - 6.893

Not run or not checked: the ECO variant of the views and of these runs,
since no ECO database of r10 existed (``make -n views-eco`` only); timing in
the simulations, which are zero-delay; random starts other than seed 1. No
tool read back the LEF abstract or the timing models beyond the views check.
