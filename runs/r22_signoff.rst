r22: sign-off of the new scan order, and the net that it found over its slew limit
================================================================================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a checkout of commit
aba7cc6 (the r21 databases and their views), 02:34 to 04:06 for the base.
No stage was redone; the views were written again.

Base sign-off
-------------

``SIGNOFF OPEN guillemot (not signed off): 29 passed; open: electrical``,
the same verdict as r19 and r20: rebuilt 9 of 9, DRC passes (4,212 s, r19
4,362 s), LVS 25 of 25, antenna and routing pass, rtl passes with one
compare point of 34,261 on random cycles, mutants pass.

.. list-table:: Against r19 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - r19
     - r22
   * - func and bist setup, slow
     - +0.058 ns
     - +0.078 ns (``u_hist2`` A_DOUT[6] to ``hist_dout[134]``)
   * - hold, fast
     - +0.050 ns
     - +0.052 ns
   * - shift setup, slow and fast
     - 17.309 and 18.219 ns
     - 15.790 and 17.571 ns (``scan_lockup_2_0`` to the SPI shift
       register's first SCD pin)
   * - ``scan_clk`` skew at its port, slow
     - 1.161 ns
     - 1.196 ns (limit 1.2 ns)
   * - routed wire; cell area
     - 5,081.6 mm; 1.4749 mm2
     - 5,059.1 mm; 1.4741 mm2
   * - power
     -
     - 95.66 mW
   * - electrical, slow corner: pins over the slew limit
     - 16 (the bond-pad pins)
     - 21: the 16 bond-pad pins and 5 core pins

Own checks, each passing and each failing on its bad input: scan shift
(8 chains of 1,289 to 1,290 flops, 6 lockup latches; the bad netlist fails
on chains 2 and 5), four-state reset, layout, current density, GDS, spare
cells (2 used, 1,860 left) and the ECO's XOR.

The ECO's sign-off started at 03:56 and was stopped at about 04:20 to free
the machine for the repair below; it has no verdict. The bond-pad pin
``IO_BOND_u_pad_fe_en_a/pad`` under ``[[timing.macro_pin]]`` was tried
again (``--only electrical``, its own configuration and folder) and refused
again by signoff 1.6d: "matches no macro or pad pin".

The five core pins
------------------

All five are on one net, ``u_core.hist_dout[48]``, at 1.017 to 1.020 ns
against 1.0 ns at slow: its driver, a flop of the smallest drive
(``sdfrbpq_1``) at (1043, 2362) um, drives three gates about 550 um east
and the SCD pin of ``hist_dout[38]``. Read from the routed and the closed
databases: the closing round's setup repair sized ``hist_dout[38]`` up
(``_1`` to ``_2``), and legalization, with every unchanged cell locked, moved
it 113 um west, which lengthened the scan link into it. The round judges
a net that it changes by the extraction of its old wire, and no later
stage looked at the limits. The flow's own extraction gives the same five
pins, and a few more between 0.9 and 1.0 ns, among them ``hold21145/X``,
``load_slew18410/A`` and ``wire18409/A`` at 0.91 ns.

The fault is the flow's, not the scan order's, but the new order exposed
it; the release waits for the fix. The fix is the limits stage
(``flow/limits.tcl``, run r23): after the closing round it extracts the
closed layout, repairs the nets within 10% of a slew or capacitance limit,
routes the changed nets, extracts again, and stops the flow on any core pin
still over a limit.

r22's ``runs/signoff.csv`` was not committed: its databases are replaced by
r23's.
