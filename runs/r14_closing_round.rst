r14 and r15: the closing round's repairs and its single router call
====================================================================

Both runs restart the flow at the closing round from the routed database
of run r13 (``5_3_route.odb`` and its per-corner extraction), in clean
clones with r13's build copied in; every earlier stage's inputs are equal
to r13's, so make redid only the closing round, the final stage and the
GDS. Both ran with ``THREADS=8``. r14 is commit 0e09e6e, r15 commit
4c627e5.

Cause
-----

r13's final database had 19 core pins over the 1.0 ns slew limit at the
slow corner, and one memory output over its capacitance limit, on
sign-off's extraction and on the flow's. Read on r13's databases:

- three scan inputs (``scan_in4``, ``scan_in5``, ``scan_in7``) run from
  their pads on the east side to chain heads near the west edge, 2.3 mm of
  wire (0.39 to 0.45 pF) on the pad's core-side output. ``repair_design``
  neither buffers nor resizes a net that a pad or a memory drives, so no
  stage ever repaired them; ``u_hist2`` ``A_DOUT[0]`` (65.3 fF against
  64 fF) is the memory case;
- the rest sat on one net: a fan-out buffer ``sg13g2_buf_1`` that the
  closing round's own ``repair_design`` had created, driving 8 loads over
  500 um (1.17 ns). The routed database before the round did not hold it.

r14 (0e09e6e): buffer beside the driver, diodes before routing
---------------------------------------------------------------

The round now puts a buffer beside the driver pin of every core net of a
pad or a memory that has a pin over its slew or capacitance limit at a
corner, repairs design at the 20% margin of the other stages, and puts
antenna diodes on the global routes of the changed nets before the router
runs. Closing report::

   buffered u_pad_scan_in7/p2c: u_core.hist_dout[4]$_DFF_P_/SCD 1.38 (limit 1.00) at slow
   buffered u_pad_scan_in5/p2c: ...path_zero[15]$_DFF_P_/SCD 1.16 (limit 1.00) at slow
   buffered u_pad_scan_in4/p2c: u_pad_scan_in4/p2c 1.09 (limit 1.00) at slow
   buffered u_core.u_hist2.u_macro/A_DOUT[0]: ... 0.07 (limit 0.06) at slow
   repaired: setup WNS 0.065 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   nets routed again: 364
   antenna repair rounds: 1
   run time 76.1 minutes

The diodes before routing (14 on 6 nets) left one net with an antenna fault
after the router, so a second router call ran (27 minutes). The memory
output's load was cleared, but on the flow's extraction 13 core pins stayed
over 1.0 ns at slow: ``hist_dout[4]`` scan data 1.77 ns and ``path_zero[15]``
scan data 1.41 ns with their diodes, and a new ``fanout22808``
(``sg13g2_buf_1``, 8 loads) at 1.16 to 1.17 ns. The pad nets read::

   Net core_scan_in[7]   Wire capacitance: 0.64
   Driver pins  fixed_driver_buf_022794/X output (sg13g2_buf_4) (2595, 788)

So the single buffer beside the pad drove the whole 2.3 mm wire, and
``repair_design`` had not added repeaters behind it. In a separate session
on r13's routed database, right after ``insert_buffer`` on
``core_scan_in[7]``, the timer gave the chain head's scan data input 0.08 ns
of slew, and ``repair_design`` changed nothing on it: a net that the round
splits keeps the extraction of its old wire, which no longer matches its
pins, and a new net has none. A placement estimate under the extraction
(``estimate_parasitics -placement`` before ``read_spef``) was tried and
stopped at ``global_route -start_incremental`` with EST-0104.

r15 (4c627e5): repeaters by distance, no smallest buffer
--------------------------------------------------------

The round now sizes its new drivers by rule: on such a pad or memory net it
places one ``sg13g2_buf_4`` for each started 500 um of the distance from the
driver to the centre of the loads, evenly spaced and chained, and its
repairs take the flow's dont-use list (which the round had not read) with
``sg13g2_buf_1`` added::

   buffered u_pad_scan_in7/p2c with 8 repeaters over 3671 um: ...
   buffered u_pad_scan_in5/p2c with 7 repeaters over 3468 um: ...
   buffered u_pad_scan_in4/p2c with 7 repeaters over 3482 um: ...
   buffered u_core.u_hist2.u_macro/A_DOUT[0] with 1 repeaters over 231 um: ...
   repaired: setup WNS 0.065 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   nets routed again: 383
   antenna repair rounds: 0
   run time 60.5 minutes

The diodes before routing (15 on 7 nets) left no antenna fault, so the
router ran once. Its pin access took 9 minutes and its first two passes 21
minutes each, against 12 to 14 in r14: r14's sign-off run (DRC, LVS and up
to 8 jobs) shared the machine, with a load average of 16 to 18, through
the whole call.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
     - r15
   * - closing round, minutes
     - 89.9
     - 76.1
     - 60.5
   * - router calls in the round
     - 2
     - 2
     - 1
   * - nets routed again
     - 158
     - 364
     - 383
   * - final, flow's extraction, setup / hold (ns)
     - +0.063 / +0.049
     - +0.058 / +0.052
     - +0.058 / +0.050
   * - core pins over 1.0 ns at slow, flow's extraction
     - 19
     - 13
     - 0
   * - utilization
     - 54.2%
     - 54.2%
     - 54.2%

Sign-off
--------

r14 ran the whole ``signoff run signoff/guillemot.toml -j 8 --record``
beside r15's closing round, in about 3 h 48 min::

   PASS  drc          3 of 3 items passed, 13463 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          25 of 25 items passed, 5134 s
   SIGNOFF FAIL guillemot (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical failed on the 16 bond-pad pins and 13 core pins against the
pending rows of r13, one of which (capacitance) had nothing left under it.
Its figures are in ``runs/signoff.csv``.
r15 ran every check that reads the layout or the
netlists but drc and lvs, with ``-j 4``, while r14's DRC and the ECO ran;
all passed but electrical (below), and routing was stopped unfinished. Slack on
sign-off's extraction, worst over the modes (``timing/MODE/CORNER/sta.tsv``)::

   r14  setup +0.058 ns (func and bist, slow)   hold +0.052 ns (fast)
   r15  setup +0.058 ns (func and bist, slow)   hold +0.050 ns (fast)

r15's electrical check leaves only the 16 bond-pad pins of the outputs, at
every corner and in every mode::

   fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_u_pad_irq/pad 2.811 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 16 pins over; worst IO_BOND_u_pad_irq/pad 1.834 ns (at most 1)
   fail slew/func/fast_1p32V_m40C: 16 pins over; worst IO_BOND_u_pad_irq/pad 1.298 ns (at most 1)
   fail pending/capacitance/*: nothing fails under the pending row guillemot:electrical:capacitance/*: remove the row

r14 had 29 pins over at slow (those 16 and 13 core pins). The capacitance
row is removed and the slew rows are one 'tool:' row for the bond-pad pins.
The layout check's board-side item, retried with signoff 1.6d:
``[[timing.macro_pin]] IO_BOND_u_pad_fe_en_a/pad matches no macro or pad
pin`` (the bond pad's LEF class is COVER).

Own checks on r15's final database (make targets, ``THREADS=8``): layout
passes (54.2%, 1,862 spare cells in 133 groups, no group over 50 um, 165.3
um to the farthest row point) and fails on its bad input; scan shift passes
(8 chains of 1,289 and 1,290 flops, 3 lockup latches) and four-state
passes, each failing on its bad netlist; the GDS check fails on its bad
input. The current density check was not run on r15, since it reads the
sign-off run's drop analysis. A second make in the same clone, for the ECO
checks, deleted the synthesis stamp when it failed, and the own checks'
make then ran synthesis again: the new netlist is byte-identical to r13's
(same md5), so no later stage was redone.

Left open: the round still cannot judge the wire of a net that it changes,
so a repair of its own can create a new miss that only the final
extraction shows; the scan chain heads stand far from their scan-in pads,
which belongs to the chain order at placement.
