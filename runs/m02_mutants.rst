m02: mutants caught by the main bench
=====================================

Three tests were added to the main bench to answer survivors of m01 that
only the extra bench, or no run, caught. Each builds its own stimulus in the
bench from a tone that lasts one frame (``add_burst`` of the radio source),
so no reference-model case is needed, and each checks ``STATUS`` and
``EVENTS`` against the behaviour stated in the interface manual.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Aimed at
   * - ``fullscale``
     - ``SLOT_FRAMES`` lowered from 2 to 1 between the two frames of a slot
       in which tracker 0 reads hop 1 of the second replica. The tracker
       must be free one slot later (manual, Trackers).
     - 7, ``tracker_context.sv:191``
   * - ``frames``
     - Band B starts four frames and two samples after band A, so its slots
       end during band A's sets. A hit at start bin 254 (last group of the
       set) is followed at once by band B's queued set, and its tracker must
       still be busy a slot later.
     - 103, ``search_sequencer.sv:190``
   * - ``frames``
     - Slots of three frames, seven patterns each hit once, so trackers 0
       to 6 read the second replica. All seven must still be busy, with no
       header error, in hop 18.
     - 90, ``tracker_context.sv:255``

Before the full check, each mutant was applied by hand to a copy of the RTL
and simulated with the same Verilator options. The design passed every run.
Mutant 7 failed ``fullscale`` (``STATUS`` 0x101 for 0x001 a slot after the
missed frame). Mutant 103 failed ``frames``: the hit took band B's slot 1
for band A's slot 5 and was counted as dropped (``EVENTS`` 0x100 for
0x001). Mutant 90 failed ``frames``: tracker 6 finished its header at hop 23
early and was freed with a header error (``STATUS`` 0x3F03, ``EVENTS``
0x00010007). In that hand-applied form tracker 6 closes a hop at every
frame after the first and is freed at 8.79 ms. If it closed a hop only
every second frame, as recorded in m01 for the synthesized form, it would
be freed near frame 58 of the test, which is before the check at frame 63,
while the design's trackers close hop 23 at frame 80.

Mutant 15 (``host_fifo.sv:54``) was not attempted. It needs a FIFO within
a record of full, and filling 256 words takes about 384 frames of packets
(``fifo`` run of the extra bench, 66 s), which the main bench's 40 s cannot
hold. Mutant 3 (``mbist.sv:132``) was not attempted either: a fail flag can
only be set by a macro that reads back wrong, which the pins cannot cause,
and the bench rules forbid reaching inside the design to force a macro's
read data. Mutants 9 and 102 stay open for the reasons given in m01.

Run time
--------

``signoff run signoff/guillemot.toml --only lock,design,bench`` before the
change and ``--only lock,design,bench,coverage,mutants -j 4`` after it, on
the same sources apart from ``tb/`` and the manual. The machine was heavily
loaded during the second run, so wall times are not comparable and the
table gives Verilator's CPU time of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - CPU before (s)
     - Simulated after
     - CPU after (s)
   * - ``workload``
     - 11 ms
     - 13.9
     - 11 ms
     - 14.5
   * - ``spi``
     - 0.67 ms
     - 0.8
     - 0.67 ms
     - 0.9
   * - ``reset``
     - 0.91 ms
     - 1.2
     - 0.91 ms
     - 1.1
   * - ``fullscale``
     - 3 ms
     - 5.0
     - 5 ms
     - 6.0
   * - ``frames``
     - 3 ms
     - 4.8
     - 12 ms
     - 13.3
   * - Total
     -
     - 25.6
     -
     - 35.8

The total stays under the 40 s of the bench budget on this machine. A CI
run of m01 measured 29.1 s for what took 25.6 s here, so on that machine
the main bench would come to about 40 s.

Coverage by the main bench alone rose from 97.8% to 98.4% of lines and from
96.3% to 97.1% of branches.

Mutation check
--------------

``signoff run signoff/guillemot.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 3a76287 (the RTL with the two changes after the freeze; the
survivors below carry the same source lines as in m01) passed, 4,209 s on a loaded
machine::

   PASS  bench        11 of 11 items passed, 218 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 4209 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Verdict
     - Run
   * - 7
     - all
     - caught
     - ``fullscale``
   * - 90
     - control
     - caught
     - ``frames``
   * - 103
     - control
     - caught
     - ``frames``
   * - 3
     - all
     - survived
     - reads back wrong only with a faulty macro
   * - 9
     - all
     - survived
     - as in m01
   * - 15
     - all
     - survived
     - needs a full FIFO, which the main bench's budget cannot reach
   * - 102
     - control
     - survived
     - as in m01

The main bench alone now meets both limits (85% and 70%). Its 42 s of wall
time on the loaded machine is over the 40 s that the check names as its
budget for fast gatesim and mutant runs, which is a note and not a miss.
