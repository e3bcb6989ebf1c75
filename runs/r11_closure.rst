r11: closure flow on the rebuilt netlist
========================================

Run r11 is the flow of commit 3a76287 from synthesis to the filled GDS, at
``THREADS=8`` in the working build folder. Each stage's stamp holds the
hashes of its inputs, and every input was the committed file of 3a76287 when
its stage ran. It is not a run from a clean checkout: the tree stage ran
``cts_shift.tcl`` twice (below), and sign-off was run in parts, not as one
``make signoff``.

Causes and fixes
----------------

* The rtl check of r09 found eight ``hit_start`` registers that differ from
  the RTL from a random start, because ``pending_start`` kept three constant
  low bits. The hit stage now holds only the group number of a pending
  start, and the design was rebuilt from synthesis.
* 910 pins over slew at the slow corner in r10 were the memory BIST pins:
  synthesis had merged the collars' equal operation registers into one set
  whose nets ran to all 13 macros. Each collar keeps its own registers
  (``keep``), and design repair at placement and after the tree keeps 20%
  of slew and load in hand, since placement estimates came out under the
  routed wires.
* Clock slew of 288 ps on three ``hw_addr`` registers in r10: the tree
  builder had left them on a branch net between its buffers, whose wire ran
  590 um. Every register left on a branch net now joins the nearest leaf net
  of its tree that has room under the fanout limit of 8 (56 registers in
  this tree).
* Shift-mode hold: the SPI command and radio sample capture registers have
  hold paths only in shift mode. Their clock pins get 0.2 ns of hold
  uncertainty in the shift-mode repair. The first version gave every scan
  path that margin and stopped on the buffer limit (``RSZ-0060`` after 4,702
  buffers), so the stage's second script was rerun with the targeted
  version; the functional part of the stage was kept, since none of its
  inputs had changed.
* The closing round read the wires back with 157,000 router violations in
  an earlier trial. Extraction in the same session reorders the routed
  wires and drops the router's patches. The routing stage now writes
  per-corner SPEF after its database, and the closing round reads it and
  routes again only the nets that its repair changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own estimates)
   * - synthesis
     - 64,995 cells, 984,889 um2; the frozen core of 2,207.52 um is kept
       (the sizing asks for 2,201.40 um before rounding)
   * - placement
     - repair found 2,057 slew, 1,215 fanout and 138 load violations and
       inserted 10,512 buffers; utilization 48.3%
   * - clock tree
     - 56 registers moved to leaf nets; setup -0.359 ns after the tree and
       -0.017 ns after repair, hold +0.039 ns with 919 hold buffers; shift
       mode at fast -0.312 ns to +0.045 ns with 307 buffers; utilization
       53.4%
   * - global route
     - no overflow, 6.66 m; setup -0.226 ns, hold -0.026 ns on global-route
       parasitics
   * - detailed route
     - 0 violations after 20,042 in the first pass, 5.01 m of wire, 622,296
       vias; one antenna round (22 nets); 2 h 11 min on a shared machine

Sign-off of the routed database
-------------------------------

A final database was written from the routed one in a scratch checkout of
e143ec1 (``final.tcl`` reading ``5_3_route.odb``), and sign-off ran its
placement, antenna, parasitics, slack, clocks, electrical, corners, rtl,
equiv and size checks on it::

   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 307 s
   FAIL  electrical   7 of 28 items passed, 309 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_8_154_0_core_clk_regs/X 9 (at most 8)
           fail slew/func/slow_1p08V_125C: 293 pins over; worst IO_BOND_u_pad_scan_out0/pad 2.812 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_soft0.u_macro/A_DOUT[2] 66.93 fF (at most 64)
   FAIL  slack        58 of 64 items passed, 313 s
           fail pending/setup/*: nothing fails under the pending row guillemot:slack:setup/*: remove the row
           fail hold/func/fast_1p32V_m40C: -0.005097 ns (at least 0), u_core.hist_addr[5]$_DFFE_PP_/Q to u_core.hist_addr[2]$_DFFE_PP_/SCD; 2 of 22262 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.027678 ns (at least 0), u_core.u_rx_b.rf_toggle$_DFFE_PN0P_/Q to u_core.u_rx_b.u_toggle_sync.stage$_DFF_PN0_/D; 3 of 32598 endpoints miss
   PASS  corners      15 of 15 items passed, 314 s
   FAIL  clocks       27 of 28 items passed, 600 s
           fail pending/slew/*: nothing fails under the pending row guillemot:clocks:slew/*: remove the row
   FAIL  rtl          6 of 7 items passed, 793 s
           fail pending/registers: nothing fails under the pending row guillemot:rtl:registers: remove the row
   figures: ... setup_slack_ns=0.03303 hold_slack_ns=-0.027678

So the rtl check, clock slew and setup at the slow corner pass on the
routed database, and their pending rows are removed. The slew list at the
slow corner breaks down as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Cause
   * - output ports and their bond pads
     - 32
     - the board's 10 pF on every output against the constraints' 1.0 ns
       limit; the pads' outside pins are listed and not judged, but the
       ports and the bond-pad pins on the same nets are
   * - memory ``A_BIST_DIN`` and the diodes beside them
     - 180
     - the diodes that the global-route stage adds at every memory pin come
       after the last design repair before routing
   * - ``test_mode`` and scan pad nets, clock mux selects
     - about 20
     - the flow holds ``test_mode`` at 0 by case analysis, and design repair
       skips the constant net (135 pins, 2.67 ns)
   * - other cells
     - the rest
     - left for the closing round's repair on extracted wires

Closing round
-------------

The closing round (``flow/closing.tcl``) read the routing stage's SPEF at
the slow and fast corners, repaired design rules, setup and hold in the
functional constraints, legalized only new and resized cells, and routed
again the 401 nets whose pins, cells or places changed. The router started
from the read-back wires with 1,302 violations after its first pass and
ended with none; one antenna round followed (5 nets). The stage took 77.5
minutes on 8 threads beside a 6-thread trial run. From its report::

   routed: setup WNS 0.033 ns, TNS 0.000 ns, hold WNS -0.005 ns, TNS -0.009 ns
   repaired: setup WNS 0.066 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
   nets routed again: 401
   antenna repair rounds: 1
   run time 77.5 minutes
   cell area 1481129 um2, free core area 2721903 um2, utilization 54.4%

An earlier trial of the same script on r10's routed database (commit
7023d3a, 6 threads, with three other jobs on the machine) inserted 508
design-repair and 24 hold buffers; its router ended with no violation after
74 minutes, and the trial was stopped in its antenna round (56 nets), so it
gave no database.

Sign-off of the final database
------------------------------

Sign-off ran every check but bench, coverage, mutants, lvs and drc on the
final database, with the configuration and pending rows of the commit
that adds this record (the bench, coverage and mutants of this RTL are in
m02)::

   PASS  placement, antenna, equiv, crossings, structure, grid, parasitics, corners, size, lock, design
   OPEN  electrical   7 of 28 items passed, 410 s
           fail slew/func/slow_1p08V_125C: 169 pins over; worst IO_BOND_u_pad_scan_out5/pad 2.812 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_soft0.u_macro/A_DOUT[2] 66.94 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_8_154_0_core_clk_regs/X 9 (at most 8)
   OPEN  slack        60 of 63 items passed, 414 s
           fail hold/shift/fast_1p32V_m40C: -0.031121 ns (at least 0), u_core.u_rx_b.rf_toggle$_DFFE_PN0P_/Q to u_core.u_rx_b.u_toggle_sync.stage$_DFF_PN0_/D; 1 of 32598 endpoints miss

.. list-table::
   :header-rows: 1

   * - Class
     - r10, routed
     - r11, routed
     - r11, final
   * - rtl registers
     - 8 (r09)
     - pass
     - pass
   * - setup, func and bist at slow
     - -0.0008 ns
     - +0.033 ns
     - pass
   * - hold, func and bist
     - -0.005 ns at fast
     - -0.005 ns at fast
     - pass
   * - hold, shift
     - -0.037 ns at fast, 8 endpoints
     - -0.028 ns at fast, 3 endpoints
     - -0.031 ns at fast, 1 endpoint
   * - clock slew at typical
     - 288 ps, 3 pins
     - pass
     - pass
   * - slew at slow
     - 910 pins
     - 293 pins
     - 169 pins
   * - capacitance at slow
     - 31 pins
     - 2 pins
     - 3 pins
   * - fanout
     - pass
     - 1 clock pin
     - 1 clock pin
   * - antenna
     - pass
     - pass
     - pass
   * - utilization (own check)
     - 53.0%
     -
     - 54.4%

Gate-level simulation fails in part::

   FAIL  gatesim      6 of 10 items passed, 1235 s
           fail synth/test=fullscale: fails from seed2, seed3, ones: BENCH FAIL STATUS with tracker 0 on the hit of slot 0 reads 0x00000001, expected 0x00000100 under mask 0x0000ff00
           fail final/test=frames: fails from seed1, seed2, seed3, ones: BENCH FAIL STATUS with trackers 0 to 6 on the hits of slot 0 reads 0x00001f01, expected 0x00007f00 under mask 0x0000ff00

Every failing check is one of those that m02 added to the main bench for
mutants 7, 90 and 103, and each concerns hits in the first slots after
reset. The same runs pass on the RTL. The cause was not found in this run;
the netlists start from random register and memory contents, which the RTL
bench does not reproduce for the memories. The failing checks stay in the
bench.

The remaining checks of that run: rtl (6 of 6), routing (6 of 6), ir,
power, macros, sdc, constrained and clocks pass; goals errs on the bench
throughput figure, since the bench was not part of the run (the die-area
goal passes). Its verdict and figures::

   SIGNOFF FAIL guillemot (not signed off): 20 passed; failed: gatesim, goals; open: slack, electrical; not run: bench, coverage, mutants, frozen, drc, lvs, rebuilt, levels, faults, record
   figures: synth_cells=64995 die_area_um2=8.964e+06 core_area_um2=4.8731e+06 cell_area_um2=1.4811e+06 wire_length_um=5.0212e+06 power_mw=95.493 period_ns=8.474 setup_slack_ns=0.006361 hold_slack_ns=-0.031121

The grid current density check on that run's IR results passes (30.7% of
the DC limit at most).

The own checks on the final database: scan shift and four-state pass, and
the layout check fails one item: spare group g014, beside the macros at
x = 2,240 um, has one NAND2 legalized 57 um from the group's centre in the
tree stage, over the 50 um of the check. LVS and DRC were started on the
final GDS and had not finished when this record was written.

Left for the next run
---------------------

Each is a change at its cause. They were tried from r11's global placement
through global routing (6 threads, not through routing or sign-off):

* The memory clock buffer joins the nearest leaf's branch net only where
  that net has room under the fanout limit.
* The shift-mode hold repair also gives the radio and SPI toggles'
  synchronizer first stages 0.2 ns (106 capture registers in the trial).
* Placement repairs ``test_mode`` free of its case analysis (2,069 slew
  violations found in the trial, against 2,057).
* The global-route stage repairs slew and load again after it adds the
  memory pin diodes (57 slew, 84 fanout and 19 load violations repaired
  with 218 buffers in the trial).

The 32 board-side pins (output ports and their bond pads) stay over the
constraints' 1.0 ns under the board's 10 pF. A ``[[timing.macro_pin]]``
entry for the bond-pad pins was tried and refused (``matches no macro or
pad pin``), and the limit is not relaxed.
