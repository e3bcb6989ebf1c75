r23: the limits stage, rebuilt from an empty build folder
=========================================================

In a checkout of commit 53ae292 (the limits stage of ``flow/limits.tcl``
after the closing round, and the closing round's bookkeeping, router and
antenna rounds moved to ``flow/incremental.tcl``), on a machine whose build
folder was empty, at ``THREADS=8``:

1. ``make THREADS=8 closing``, 04:18 to 07:40;
2. ``make THREADS=8 limits``, 07:40 to 08:19;
3. ``make -j3 THREADS=8 build/guillemot/6_final.gds
   build/guillemot_eco/6_final.gds build/guillemot_eco/1_synth.v``, from
   08:19.

This machine is slower than that of r19 to r22: detailed routing took
1 h 41 min (r19: 42 minutes) and the closing round 65.1 minutes (r19:
16.4; r21, beside a sign-off run: 31.9).

The closing round's source changed in its layout only (the same commands
in the same order, some now in procedures of ``flow/incremental.tcl``). The
make of step 1 had read the Makefile before ``flow/incremental.tcl`` was
listed as an input of the closing stage, so the stage's stamp was written
again once after its run, from the same files that it ran with.

Through the closing round
-------------------------

Every figure equals r21's::

   global route: setup WNS -0.085 ns, TNS -0.500 ns, hold WNS 0.029 ns, TNS 0.000 ns
   routed: setup WNS -0.055 ns, TNS -0.055 ns, hold WNS 0.031 ns, TNS 0.000 ns
   repaired: setup WNS 0.080 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   nets routed again: 238, antenna repair rounds: 1
   cell area 1474089 um2, free core area 2721903 um2, utilization 54.2%

The limits stage
----------------

``build/guillemot/reports/5_5_limits.rpt``::

   closed: setup WNS 0.078 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   core pins over a limit: 5
     _082336_/A 1.02 (limit 1.00) at slow
     _082927_/A2 1.02 (limit 1.00) at slow
     _092407_/A 1.02 (limit 1.00) at slow
     u_core.hist_dout[38]$_DFF_P_/SCD 1.02 (limit 1.00) at slow
     u_core.hist_dout[48]$_DFF_P_/Q 1.02 (limit 1.00) at slow
   repaired: setup WNS 0.078 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   changed cell u_core.hist_dout\[48\]$_DFF_P_: sg13g2_sdfrbpq_1 1043040 2362500 MX -> sg13g2_sdfrbpq_2 944160 2317140 MX
   changed cell hold21145: sg13g2_dlygate4sd3_1 1122720 2354940 MX -> sg13g2_buf_2 1122720 2354940 MX
   new cell fanout22811: sg13g2_buf_2 891840 1527120 R0
   nets routed again: 10
   antenna repair rounds: 0
   run time 35.8 minutes
   repaired, extracted: setup WNS 0.078 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   core pins over a limit: 0

The stage found the five pins that sign-off run r22 found, sized up the
flop that drives them and routed ten nets again; on its own extraction no
core pin is over a limit and setup and hold are unchanged. The final
database reports the same (``6_final.rpt``: setup +0.078 ns, hold
+0.052 ns, cell area 1,474,093 um2, utilization 54.2%).

Weakness left: with every unchanged cell locked, legalization moved the
resized flop 144 um (99 um west, 45 um south) from its place, which
lengthens its other nets (data, scan and clock) as the closing round's move
of ``hist_dout[38]`` did in r21. The re-extraction judges the result, and
the stage stops the flow if a pin is left over a limit, but it does not
keep a resized cell near its place. The delay gate ``hold21145`` became a
buffer; hold stays +0.052 ns at its worst.

Sign-off's timing groups on the new base
----------------------------------------

``signoff run signoff/guillemot.toml --only electrical,slack,clocks -j 3``
on the final database, beside the ECO stage: ``SIGNOFF PARTIAL guillemot
(not signed off): 2 passed; open: electrical``. Electrical lists the 16
bond-pad pins alone in every mode and corner (2.812 ns at slow, 1.834 ns at
typical, 1.298 ns at fast), the pending row; r22 listed 21 at slow. Slack
passes 63 of 63 (setup +0.078354 ns, hold +0.052116 ns; shift setup
15.79 ns at slow and 17.57 ns at fast, as in r22) and clocks 27 of 27
(``scan_clk`` skew at its port 1.195 ns at slow against 1.2 ns; r22
1.196 ns, r19 1.161 ns).

Not yet run on these databases: the rest of sign-off in both
configurations (DRC and LVS among it), the own checks, the ECO's checks and
the release runs.
