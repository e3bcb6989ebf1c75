e04: the ECO's rtl, mutants and DRC
===================================

The checks of the ECO's sign-off that run e03 had not run, on the same ECO
database and GDS (band B's gain step in Gray code on two spares of group
g044, on run r15's final database; runs/e02), from checkout 7fe0e22, whose
ECO scripts, patches and configuration equal those of e02 and e03. Each ran
in the clone of run r18, beside it, with its own output folder.

rtl and mutants
---------------

``signoff run signoff/guillemot_eco.toml -D eco_dir=build/guillemot_eco -D
base_dir=build/guillemot --only mutants,rtl -j 6``, 06:14 to 06:40::

   PASS  rtl          7 of 7 items passed, 1290 s
           note: not a full proof: 1 of 34258 compare points rest on 20000 random cycles (u_core.u_chan_a.u_multiplier.lower[23])
   PASS  mutants      2 of 2 items passed, 1516 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): ../build/guillemot_eco/src/rtl/search.sv:221: u_core.u_search.stage_valid is never reset
           note: survivor 15 (all): ../build/guillemot_eco/src/rtl/host_fifo.sv:54: u_core.u_host.u_fifo.clear stuck at 0 in '!clear', in the logic of u_core.u_host.u_fifo.drop
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

The mutants are drawn from the patched RTL and caught by the patched main
bench; the survivors are the base's two (runs/m04 gives their reasons).

DRC
---

``signoff run signoff/guillemot_eco.toml -D eco_dir=build/guillemot_eco -D
base_dir=build/guillemot --only drc -j 3``.

The first two attempts, at 04:18 and 05:36, ran beside the whole base
sign-off of r18 and were stopped by a watchdog script when free memory fell
to 1 GB (05:03 and 06:05); the base sign-off process then held 13.7 GB and
its DRC jobs up to about 13 GB more, and the ECO's three DRC jobs and its
sign-off process about 13 GB. The third, started at 06:31 once the base
run's DRC had few jobs left, had written the result files of every DRC job
but one (the tiled deck was still running) at 08:57. The machine was then
shut down and replaced; the run printed no verdict, and its output folder
and the build folder were lost with the machine, so no marker count of it
is on record. DRC of the ECO's GDS has not run to its end.

To run it again, both databases must first be rebuilt (``make THREADS=8
build/guillemot/6_final.gds build/guillemot_eco/6_final.gds``, the whole
flow and the ECO stage), and the DRC must not share the machine with
another sign-off run's DRC (about 27 GB together, see above); it took about
2 h 40 min with three jobs.
