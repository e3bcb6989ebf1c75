r21: scan chains ordered out and back from their pads
=====================================================

``flow/scan_stitch.tcl`` now orders each band of the core clock's flops out
and back: the lower half of the band in 40 um columns from east to west, then
the upper half from west to east, so that both ends of the band stand at the
east side, where all 16 scan pads are. Each band goes to the chain whose
pads its two ends reach with the least wire, over all assignments of bands
to chains. The flops of another clock go into their band's chain where they
add the least wire, the pads counted at the ends, with a lockup latch at
each change of clock. Chains stay balanced within one flop. The flow files
that opened with a summary now open with a short label or nothing.

Run in a checkout of this change, at
``THREADS=8``, from synthesis (the flow files' labels changed every stage's
inputs) through the closing round, the final database, the GDS and the ECO
stage, beside the sign-off run r20 on the same machine, so its times are
under load.

Why no chain reaches 300 um at both ends
----------------------------------------

``make scan-ends`` on r19's database gives the least distance that any
order can reach: the nearest flop of any chain to each pad's core-side
pin. The macros ``u_tap_a``, ``u_coef``, ``u_soft0``, ``u_soft1``,
``u_hist3`` and ``u_hist1`` fill the east side of the core except in three
logic channels, and the eight scan-in pads stand at the south-east corner,
behind ``u_tap_a``::

   pin         nearest flop (um)
   scan_in0-4  310 to 329
   scan_in5-7  165 to 186
   scan_out0-3 104 to 150
   scan_out4   251
   scan_out5-6 110 and 168
   scan_out7   311

So scan_in0 to scan_in4 and scan_out7 cannot reach 300 um with this
floorplan. The other ends could only reach it if every chain started at the
south-east corner: the eight scan-in pads stand within 600 um of one
another, while each chain of 1,290 flops covers about one eighth of the
core, and the scan-out pads spread 1.3 mm up the east side. Chains that end
high on the east side (scan_out4 to scan_out7) therefore start far from the
corner. A study of other orders on the global placement of r19 (orders by
rings around the east side, by nested C-shaped regions, and by balanced
assignment to C-shaped skeletons, not committed) brought some ends nearer
but left long links between flops inside the chains, which cost the same
wire and the same repair as a long scan-in net.

At global placement
-------------------

The same global placement (the stitch runs after it), against r19:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r21
   * - scan links, sum of Manhattan lengths from each driver to its SCD pin
     - 268.7 mm
     - 254.0 mm
   * - scan links over 300 um; longest
     - 18; 3,704 um
     - 19; 2,088 um
   * - chain heads from their scan-in pins
     - 1,197 to 3,669 um (sum 22.9 mm)
     - 338 to 2,053 um (sum 9.4 mm)
   * - chain tails from their scan-out pins
     - 386 to 736 um (sum 4.5 mm)
     - 243 to 1,162 um (sum 4.4 mm)
   * - lockup latches
     - 3
     - 6 (each clock's flops sit inside a chain)
   * - after detailed placement: cell area, placement global route
     - 1,321,277 um2; 6,206 mm, no overflow
     - 1,321,097 um2; 6,182 mm, no overflow
   * - shift at placement, ideal clocks: setup slow, hold fast
     - +15.051 ns; -0.251 ns (TNS -78.96)
     - +15.053 ns; -0.251 ns (TNS -79.09)

Hold in shift before the clock tree is the same in both and is repaired in
the tree stage, as before.

Through the closing round
-------------------------

::

   global route: setup WNS -0.085 ns, TNS -0.500 ns, hold WNS 0.029 ns, TNS 0.000 ns
   5_3_route: 0 violations, one antenna round, 19 diodes
   closing: routed setup -0.055, repaired +0.080 ns; hold +0.052 ns
   nets of pads and memories buffered at their driver: 0
   nets routed again: 238, one antenna round, 0 violations, run time 31.9 minutes
   extracted: setup WNS 0.078 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   cell area 1474089 um2, free core area 2721903 um2, utilization 54.2%

.. list-table:: Against r19, the flow's own extraction
   :header-rows: 1

   * - Figure
     - r19
     - r21
   * - global route: setup, hold; wire
     - -0.110 ns, +0.041 ns; 6,722 mm
     - -0.085 ns, +0.029 ns; 6,700 mm
   * - routed wire after the closing round
     - 5,081.6 mm
     - 5,059.1 mm
   * - scan nets buffered by the closing round
     - 3 (``scan_in4``, ``scan_in5``, ``scan_in7``, 22 repeaters over
       3.5 to 3.7 mm), and one memory output
     - none
   * - nets routed again by the closing round
     - 383
     - 238
   * - final setup (slow), hold (fast)
     - +0.058 ns, +0.050 ns
     - +0.078 ns, +0.052 ns
   * - utilization
     - 54.2%
     - 54.2%
   * - closing round
     - 15.5 minutes (its report), idle machine
     - 31.9 minutes, beside sign-off run r20

The ECO stage on the new base took the same spare cells as in r19,
``spare_g044_xnor2_0`` and ``spare_g044_inv_0``, with no router violation
or antenna fault. The whole make took 1 h 57 min.

Own checks on the final netlist: the scan shift simulation passes (8 chains
of 1,289 to 1,290 flops, 6 lockup latches, 2,580 cycles), and fails on the
netlist with its first lockup latch bypassed ("5 of 6 lockup latches"). The
floor-plan check passes on the globally placed database.

Not yet run on this database: sign-off of either configuration, DRC and
LVS, the hand-off views, the ECO's checks, the bench on the final netlist
and the release runs.
