m01: first mutant runs
======================

``signoff run signoff/guillemot.toml --only mutants`` first failed before it
drew a mutant: with no mutant on, the workload run failed on the design as
Yosys reads it (no hit ever reached a tracker), while the sources passed.
The cause was a variable part-select write in ``rtl/energy.sv``, which Yosys
writes back as a select at a negative offset that Verilator reads as byte 0
only, so only one byte of each history word was written. The history words
are now filled with constant indices (commit 02de9d3).

The check then passed, on commit bd5b352 in a clean clone (``make ci``,
1,270 s at ``-j 8``)::

   PASS  mutants      2 of 2 items passed, 1270 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

The FIFO-full bench counts toward the check; by the main bench alone 25 of 30
mutants over all modules and 17 of 20 in control logic are caught. Two
survivors of the first run (92, band B's reset never reaching its clock
domain, and 107, a channelizer history bit) were answered by a band B reset
in traffic in the ``fullscale`` run. These survive and are open:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Why no run catches it yet
   * - 3
     - ``mbist.sv:132``, fail flag of ``u_tap_a`` stuck at 0
     - needs a faulty macro; the pins cannot show it
   * - 7
     - ``tracker_context.sv:191``, overrun never frees a tracker
     - the interface manual states no rule for a tracker that misses a hop's
       frame, and no case makes one miss it
   * - 9
     - ``search.sv:221``, ``stage_valid`` not reset
     - its later stages are masked while the band is not live, so the pins
       cannot tell
   * - 15
     - ``host_fifo.sv:54``, drop count while ``START`` clears the FIFO
     - needs a full FIFO and a record in the same cycle as ``START``
   * - 102
     - ``tracker.sv:182``, a band reset not freeing tracker 2
     - in the synthesized netlist that the mutant is drawn on, the stuck bit
       only keeps tracker 2's pending engine request alive across a band
       reset; state and CRC flag read the band's live signal directly. The
       extra job writes only tracker 2's own memory area, which its next
       allocation overwrites, and delays other jobs by tens of cycles
       against a frame of slack, so no pin shows it. A version that never
       frees tracker 2 fails the ``reset`` run (``STATUS`` 0x401 after both
       resets), applied by hand.
   * - 103
     - ``search_sequencer.sv:190``, group slot captured on the wrong row
     - shows only for a hit in the last group of a set followed at once by a
       queued set, which needs a packet at start bin 248 or above

Mutant 90 (``tracker_context.sv:255``, ``closing`` inverted) is caught by
the ``slots`` run of the extra bench (three frames a slot, seven trackers,
a packet starting mid-slot), which was added afterwards. Applied by hand to
the synthesized form that the mutation check uses, tracker 6 closes a hop
after every second frame and the run fails with 12 errors (``EVENTS``
0x00010808 for 0x00000907, a header CRC error, tracker 6's record missing);
``workload`` and ``fullscale`` pass with it. With two frames a slot the
mutant behaves as the design does, so the case has three. The extra bench
does not count at a release. In a CI run of commit aac7866 the mutation
check caught 90 by that run (``guillemot_tb.test=slots``): 26 of 30 over
all modules (86.7%) and 18 of 20 in control logic (90%), against 17 of 20
before.
