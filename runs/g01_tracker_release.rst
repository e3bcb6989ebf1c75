g01: trackers that dropped their hit
====================================

In run r11 the gate-level bench failed ``frames`` from every start and
``fullscale`` from some, while the RTL passed both::

   BENCH FAIL STATUS with trackers 0 to 6 on the hits of slot 0 reads 0x00001f01,
   expected 0x00007f00 under mask 0x0000ff00 at 4859049.3 ns
   BENCH FAIL STATUS in hop 18 of the second replica, slots of three frames reads
   0x00001f03, expected 0x00007f00 under mask 0x0000ff00 at 12406349.3 ns

Cause
-----

A tracker's ``band`` register has no reset and is loaded only when a hit
is allocated to the tracker. The release from a band's reset or enable,
``!band_live[band]``, took priority over the allocation in the tracker's
state register. When a hit went to a free tracker whose ``band`` still
named a band that was off, the release won in the same cycle. ``band``
took the new band but the state stayed ``FREE``, and the hit queue had
already counted the hit as accepted, so no tracker followed the packet.

``band`` holds either its power-up value or the band of the tracker's last
packet. The sign-off bench on RTL starts from zeros, where every ``band``
is A and the ``frames`` run enables band A alone first. The netlists start
from random values and from all ones, so some or all of the first hits were
lost. The same loss follows a clean reset in silicon: a tracker that last
served band B drops the next band A hit after ``BAND_EN_B`` is cleared.

Evidence
--------

The final netlist of r11 and the RTL were simulated with Verilator and the
sign-off tool's options, with probes on each tracker's ``band`` and state
flops and on the hit queue. The hits reach the trackers in the same cycles
in both, so no crossing shifts them. From seed 1 on the netlist (bits for
trackers 7 to 0)::

   cycle 555810  band 00111000  hit 3 -> tracker 3 (band 1)  band 00110000, state unchanged
   cycle 556506                 hit 4 -> tracker 3           state 00001111
   cycle 557874  hit 5 -> tracker 4 (band 1)  band 00100000, state unchanged
   cycle 558138  hit 6 -> tracker 4           state 00011111, STATUS 0x1f01

From all ones every ``band`` is B, three hits are lost and ``STATUS`` reads
0x0f01, as in r11. The RTL fails ``frames`` in the same way from all ones
and seeds 1 to 6.

Fix
---

Only a busy tracker is released. A free tracker always takes its
allocation, and if the hit's band is off it is freed one cycle later. The
condition uses the tracker's own state, so no path from the allocator is
added. The bench's ``fullscale`` run now ends with a band B hit on tracker
0, clears ``BAND_EN_B``, and requires a band A hit to keep tracker 0. On
the old RTL both ``STATUS`` checks of that step fail from the zero start,
and on the new one they pass. This is a logic change after the RTL freeze,
and the design was rebuilt from synthesis in run r12.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Old RTL
     - New RTL
   * - ``frames``, all ones and seeds 1 to 6
     - fail (0x0f01, 0x1f01)
     - pass (all ones, seeds 1, 2, 4, 5; seeds 3 and 6 stop at the
       first SPI read, below)
   * - ``fullscale`` with the new step, zero start
     - fail (2 ``STATUS`` checks)
     - pass
   * - main bench runs, zero start
     - ``frames`` passes
     - all pass

Run m03 is ``signoff run signoff/guillemot.toml --only
lock,design,bench,coverage,mutants -j 6`` on a clean checkout of bb5ba24.
It passed in 40 minutes: the bench runs took 54 s in all (42 s before),
98.4% of lines and 97.1% of branches by the main bench alone, mutants
86.7% of the draw and 100% of the control set by the main bench alone, with
survivors 3, 9 and 15.

Left open
---------

From seeds 3 and 6 the RTL bench also fails the first SPI read, with or
without the fix. The SPI shifter's reset is low from time zero, so
the simulator sees no falling edge and the flops keep their random values.
In silicon the reset clears them, and the netlist models apply it at power
on, so the netlist ``spi`` runs pass. The RTL's own assertions also stop a
random start at 4 ns, before the reset has acted
(``channelizer_filter.sv`` and the memory model). These are simulation
effects of random starts on RTL, which the sign-off bench does not run.
