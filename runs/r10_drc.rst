r10: DRC of the mended grid
===========================

The kit's DRC ran on the filled GDS of run r10 (commit 7023d3a, the final
database written from the routed one, with seal ring and fill), the first
layout with the pad-strap TopVia2 arrays kept clear of pdngen's cuts and the
core of 2,207.52 um. Command, from a checkout of 7023d3a::

   signoff run signoff/guillemot.toml --only drc -j 5 --out <folder>

It took 12,336 s on a machine shared with two flow runs and three other
jobs. The tool's lines::

   FAIL  drc          3 of 4 items passed, 12336 s
           fail pending/*: nothing fails under the pending row guillemot:drc:*: remove the row
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules and the density table with no violation, so the
only failing item is the pending row, which is removed. The 810 markers
are the kit's recommended exit length where each bond pad meets its I/O
cell, inside the kit's own cells, and the check does not count them.

.. list-table::
   :header-rows: 1

   * - Layout
     - TopVia2 (TV2.a, TV2.b)
     - Other rules
     - Fill density
   * - r09
     - 42, 150
     - none
     - passes
   * - r10
     - none
     - none
     - passes

The layouts of later runs differ in placement and routing but not in the
grid, pads or fill scripts, so this result stands for the grid and fill of
those runs only until their own DRC has run.
