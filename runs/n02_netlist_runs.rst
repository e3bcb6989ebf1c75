n02: hand-off views and runs on the final netlists of r15 and its ECO
======================================================================

The views and the runs on the final netlist of the base (run r15's final
database, flow of commit 4c627e5) and of its metal-only ECO (run e02), each
in a clean clone with r15's build folder copied in. The views and the first
bench run come from checkout 4b34c9c, the runs after the harness fix from
checkout 598254e; the RTL, bench and flow of both equal those of 4c627e5.
The simulator is Verilator 5.046 on cell models built from the kit's typical
Liberty, without delays.

Views
-----

.. code-block:: sh

   make -f flow/views.mk views BUILD_DIR=build/guillemot THREADS=2
   make -f flow/views.mk views-eco BUILD_DIR=build/guillemot THREADS=2

Each took 7 to 8 minutes and wrote every view of the integration notes. The
views check passed on both::

   views: PASS 44 signal and 4 supply ports in every timing model, 32 delay arcs
     falling from slow to fast, parasitics at 1.12 / 1 / 0.88 times nominal capacitance

The final netlists equal ``6_final.v`` of their databases byte for byte. The
ECO's spare map shows ``spare_g044_inv_0`` and ``spare_g044_xnor2_0`` as
``used``, the base's none. Each timing model is written in a session of its
own corner; those sessions read these slacks in mode func, equal on base
and ECO but for 1 ps of hold at typical:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - 0.058
     - 0.129
   * - typical
     - 3.340
     - 0.084 (ECO 0.083)
   * - fast
     - 5.187
     - 0.050

They agree with the sign-off timing of run r16 on the same database.

Main testbench, first run
-------------------------

``make -f flow/views.mk netlist-runs BUILD_DIR=build/guillemot
NETLIST_INPUTS= THREADS=3`` on the base netlist (checkout 4b34c9c)::

   test=workload from ones                  pass   2447 s  BENCH PASS  (hypotheses_per_kcycle 332.3 ...)
   test=spi from ones                       pass    150 s  BENCH PASS
   test=reset from ones                     pass    140 s  BENCH PASS
   test=fullscale from ones                 pass    956 s  BENCH PASS
   test=frames from ones                    pass   1787 s  BENCH PASS
   test=memory_fault,stuck_memory=u_tap_a,stuck_bit=37 from ones FAIL     37 s
     BENCH FAIL MBIST_STATUS with u_tap_a stuck reads 0x01000003, expected 0x00010003
     under mask 0x1fff0003 at 61803.3 ns
   test=workload from random:1              pass   3140 s  BENCH PASS  (hypotheses_per_kcycle 332.3 ...)
   test=spi from random:1                   pass    147 s  BENCH PASS
   test=reset from random:1                 pass    189 s  BENCH PASS
   test=fullscale from random:1             pass   1094 s  BENCH PASS
   test=frames from random:1                pass   2101 s  BENCH PASS
   test=memory_fault,stuck_memory=u_tap_a,stuck_bit=37 from random:1 FAIL     35 s  (the same)
   netlist bench: FAIL (.../build/guillemot/6_final.v) 2 of 12 runs failed; 5381 s

The memory BIST runs of the same make target passed (``MBIST_STATUS
0x00000001`` without the stuck bit, ``0x01000003`` with ``u_hist2``
A_DOUT[17] held at 0, from ones and from random, 12 to 13 s each).

Cause of the two failures: the bench's memory fault test (added to the main
bench since run n01) passes ``+stuck_memory=u_tap_a +stuck_bit=37`` to its
memory models in ``tb/sram_models.sv``. The netlist runs built the macros
from the kit's own wrappers, which have no fault hook, so ``u_tap_a`` read
clean; and their own stuck bit of ``u_hist2`` was switched on by
``$test$plusargs("stuck_bit")``, which matches the prefix of the bench's
``+stuck_bit=37``. Hence ``u_hist2``'s flag (bit 24) and not ``u_tap_a``'s
(bit 16). The design is not in question: sign-off's gatesim, which builds
the macros from ``tb/sram_models.sv``, passes the same test on this netlist
(run r16). Commit 598254e builds the netlist runs on the bench's memory
models and the kit's core model, as sign-off does, and names their own stuck
bit ``+netlist_stuck_bit``.

Main testbench and memory BIST, after the fix
---------------------------------------------

.. code-block:: sh

   make -f flow/views.mk netlist-runs BUILD_DIR=build/guillemot NETLIST_INPUTS= THREADS=3
   make -f flow/views.mk netlist-runs BUILD_DIR=build/guillemot_eco \
     NETLIST_DESIGN=build/guillemot_eco/design.json NETLIST_INPUTS= THREADS=3
   make -f flow/views.mk netlist-runs-bad BUILD_DIR=build/guillemot NETLIST_INPUTS= THREADS=2
   make -f flow/views.mk netlist-runs-bad BUILD_DIR=build/guillemot_eco \
     NETLIST_DESIGN=build/guillemot_eco/design.json NETLIST_INPUTS= THREADS=2

from checkout 598254e, the two ``netlist-runs`` side by side. The ECO's runs
take the patched bench, which expects the Gray-coded ``fe_gain_b`` pins.
Every run passed on both netlists, the memory fault test included:

.. list-table::
   :header-rows: 1

   * - Run
     - Base, from ones
     - Base, from random (seed 1)
     - ECO, from ones
     - ECO, from random (seed 1)
   * - ``test=workload``
     - pass, 2,505 s
     - pass, 3,118 s
     - pass, 2,524 s
     - pass, 3,107 s
   * - ``test=spi``
     - pass, 143 s
     - pass, 254 s
     - pass, 145 s
     - pass, 263 s
   * - ``test=reset``
     - pass, 181 s
     - pass, 200 s
     - pass, 177 s
     - pass, 199 s
   * - ``test=fullscale``
     - pass, 1,073 s
     - pass, 1,026 s
     - pass, 1,094 s
     - pass, 1,047 s
   * - ``test=frames``
     - pass, 2,155 s
     - pass, 1,987 s
     - pass, 2,161 s
     - pass, 1,900 s
   * - ``test=memory_fault`` (``u_tap_a`` bit 37)
     - pass, 30 s
     - pass, 23 s
     - pass, 32 s
     - pass, 26 s

::

   netlist bench: PASS (.../build/guillemot/6_final.v) 12 runs; 5790 s
   netlist bench: PASS (.../build/guillemot_eco/6_final.v) 12 runs; 5704 s

The workload gives 332.3 hypotheses per 1,000 cycles on both netlists, as
on the RTL. The bench images took 1,094 and 1,078 s to build on three
threads.

The memory BIST passed on both netlists from both starts: ``MBIST_STATUS
0x00000001`` without a fault, and ``0x01000003`` (the ``u_hist2`` flag
alone) with ``u_hist2`` A_DOUT[17] held at 0, done within 50.1 us. Both
``netlist-runs-bad`` runs ended with ``netlist-runs-bad: failed as
expected``: the stuck bit with no flag expected gave ``BENCH FAIL
MBIST_STATUS fail bit is 1``, and the expected flag without the stuck bit
``BENCH FAIL MBIST_STATUS fail bit is 0``.

The patched bench judges the changed pins: run on the base netlist, which
still drives the binary code, it fails where ``FE_CTRL`` sets bit 4::

   python3 checks/netlist_runs.py bench --netlist build/guillemot/6_final.v \
     --design build/guillemot_eco/design.json --work-dir build/guillemot/checks/eco_bench_on_base \
     --threads 4 --run "+test=spi" --run "+test=reset" --start ones

   test=spi from ones     FAIL     98 s  BENCH FAIL front-end pins 111111, expected 101111 from FE_CTRL at 403951.3 ns
   test=reset from ones   pass    136 s  BENCH PASS
   netlist bench: FAIL (.../build/guillemot/6_final.v) 1 of 2 runs failed; 648 s

Not run or not checked: timing in the simulations, which are zero-delay;
random starts other than seed 1. No tool read back the LEF abstract or the
timing models beyond the views check.
