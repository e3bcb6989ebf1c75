r13: memory clocks ahead of their capture registers
===================================================

Run r13 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone, started on 9fab5f8. Its tree stage first ran with a memory clock
lead of 0.3 ns (3ac6798) and was stopped after the tree was built, and the
run went on from that stage on 3ccb049 with a lead of 0.5 ns. The clone was
brought to 4381852 before the closing round; those later commits change
only the bench, its memory models, the sign-off configurations and the
documents, none of which a flow stage reads, so every stage ran on the same
inputs as a clean checkout of 4381852.

Cause and fix
-------------

In r12 every negative setup path after routing was a memory read: 6.8 ns of
clock to output at the slow corner, and the memory's clock 0.6 ns after the
clock of the register that captures the data. The tree stage hung each
memory's clock buffer on the net that feeds the nearest leaf buffer, which
put it level with the registers at the placement estimate, but the routed
wire from that branch net to the buffer beside the memory made it late.

The tree stage now moves each memory's clock buffer up its branch, one
level at a time, to the deepest net from which the memory's clock is
estimated to arrive 0.5 ns before the mean clock of the registers that
capture its read data (found by tracing each ``A_DOUT`` pin to the first
registers). A memory's address and data inputs give that time up in setup
and gain it in hold. The stopped first try with 0.3 ns gave leads of 0.30
to 0.46 ns, which was judged too little against the 0.55 ns that routing had
taken in r12. With 0.5 ns, from the tree stage's report:

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock before (ns)
     - Clock after (ns)
     - Capture registers (ns)
     - Levels up
   * - ``u_hist0``
     - 3.792
     - 3.426
     - 3.879
     - 3
   * - ``u_hist2``
     - 3.804
     - 3.426
     - 3.854
     - 3
   * - ``u_tap_b``
     - 3.807
     - 3.492
     - 3.873
     - 3
   * - ``u_hist3``
     - 3.833
     - 3.137
     - 3.758
     - 5
   * - all 13
     - 3.733 to 3.878
     - 3.137 to 3.492
     - 3.747 to 3.879
     - 3 to 5

The leads came out between 0.38 and 0.64 ns. At global routing the read of
``u_hist2`` into ``hist_dout[130]`` had 0.164 ns of slack on the flow's
estimate, with the memory's clock at 3.634 ns (0.344 ns of it in the
memory's own clock buffer and its input wire), and the worst paths were in
the tracker's bin registers, the FIFO level and the Viterbi decoder
(-0.10 ns).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r12 (bb5ba24)
     - r13
   * - synthesis
     - 65,347 cells
     - 65,347 cells
   * - placement
     - 48.5%
     - 48.5%
   * - clock tree, after repair
     - setup -0.055 ns, hold +0.039 ns, 954 hold buffers, 348 in shift,
       53.5%
     - setup -0.008 ns, hold +0.040 ns, 525 hold buffers, 357 in shift,
       53.1%
   * - global route
     - setup -0.118 ns, hold +0.030 ns, no overflow
     - setup -0.110 ns, hold +0.041 ns, no overflow
   * - detailed route
     - 0 violations, one antenna round (21 nets), 2 h 10 min with other
       runs on the machine
     - 0 violations after 19,914 in the first pass (57 minutes), one
       antenna round (16 nets, 41 minutes), 1 h 46 min for the stage
   * - closing round, routed
     - not finished
     - setup -0.053 ns, hold -0.008 ns on the flow's extraction
   * - closing round
     - not finished
     - repaired to setup +0.040 ns and hold +0.051 ns (10 buffers in 22
       nets, 25 cells resized, 6 hold buffers), 158 nets routed again
       (712 violations after the first pass, then none), one antenna round
       (3 nets), 89.9 minutes, 54.2% utilization
   * - final, flow's extraction
     - none
     - setup +0.063 ns, hold +0.049 ns

Closing round time
------------------

The closing round took 89.9 minutes for 158 nets, against well under an
hour. Its log shows where: each ``detailed_route`` call spends about 8
minutes on pin access over every cell and then about 15 minutes on each of
its first two passes over the whole die, however few nets changed (the
router call after repair took 42 minutes, the antenna round's call for 3
nets 43). A CI trial of 7 threads ran beside both calls for about 35
minutes, so the stage alone would take somewhat less, but not half. The
routing stage's own antenna round, for 16 nets, cost 41 minutes. Fewer router calls would help most: antenna diodes on the
changed nets before the single router call, so that the antenna round is
not needed. That change is not made yet.

Sign-off of the final database
------------------------------

The sign-off run of ``make signoff`` (``-j 12``) had reported these checks
when this record was written; drc, lvs and the checks after them were
still running::

   PASS  lock, design, size, structure, bench, equiv, antenna, crossings,
         placement, coverage, parasitics, corners, grid, exceptions,
         constrained, clocks, sdc, power, macros, ir, routing, mutants, rtl
   PASS  ir           2 of 2 items passed, 2926 s
   PASS  mutants      2 of 2 items passed, 3832 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 3881 s
           note: not a full proof: 1 of 34261 compare points rest on 20000 random cycles (u_core.u_chan_a.u_multiplier.lower[23])
   FAIL  electrical   16 of 29 items passed, 1125 s
           fail pending/fanout/*: nothing fails under the pending row guillemot:electrical:fanout/*: remove the row
           fail slew/func/slow_1p08V_125C: 35 pins over; worst IO_BOND_u_pad_irq/pad 2.811 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_hist2.u_macro/A_DOUT[0] 65.31 fF (at most 64)
           fail slew/func/typ_1p20V_25C: 18 pins over; worst IO_BOND_u_pad_irq/pad 1.834 ns (at most 1)
           fail slew/func/fast_1p32V_m40C: 16 pins over; worst IO_BOND_u_pad_irq/pad 1.298 ns (at most 1)
   FAIL  slack        63 of 64 items passed, 1133 s
           fail pending/hold/*: nothing fails under the pending row guillemot:slack:hold/*: remove the row
   FAIL  gatesim      12 of 13 items passed, 1674 s
           fail pending/*: nothing fails under the pending row guillemot:gatesim:*: remove the row

The three failures on pending rows mean that the hold, fanout and
gate-level misses of r11 are gone; those rows are removed. The electrical
lines are the same in shift and bist. Setup is +0.063 ns at the slow corner
in func and bist, on ``u_hist2`` ``A_DOUT[5]`` into ``hist_dout[133]``, with
the memory's clock at 3.306 ns against 3.70 ns in r12. Hold is +0.049 ns at
the fast corner, on a memory BIST address input of ``u_hist1``, in every
mode.

The slew misses at the fast corner are the output ports and their bond-pad
pins alone (see the README's sign-off section). At the slow corner 19 core
pins miss as well, from 1.04 to 1.38 ns, and a timing session on the flow's
own extraction of the final database reports the same pins: the
``scan_in4``, ``scan_in5`` and ``scan_in7`` pad outputs, the scan data inputs
of ``hist_dout[4]`` and two Viterbi path registers, and gates, a buffer and
6 antenna diodes on long nets. The closing round's design repair did not
clear them, and the cause is not yet read.

Own checks
----------

Run by hand in the clone on the final database while sign-off ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - PASS: 54.2% utilization, pads, board-side nets, 1,862 spares in 133
       groups, none spread over 50 um, 165.3 um at most from a row segment
   * - ``check-layout-bad``
     - fails as expected (15 items), after its script was mended: it moved
       a spare gate that the tree stage now leaves FIRM (ODB-0359)
   * - ``check-scan``
     - PASS: 8 chains of 1,289 to 1,290 flops, 3 lockup latches, 2,580
       cycles
   * - ``check-four-state``
     - PASS: 16 outputs known from the first cycle after reset
   * - ``check-sim-bad``
     - both checks fail on their broken netlists
   * - ``check-current-bad``
     - fails on every bad file and passes the clean one
   * - ``check-current``
     - PASS on the currents of sign-off's IR drop (0.47% worst static drop
       on VDD): 36.4% of the DC limit at worst

A second sign-off run of electrical alone, on the same database with the
new pending rows, ended ``SIGNOFF PARTIAL`` with electrical open: every
miss lies under a row.
